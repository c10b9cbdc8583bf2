module ulfe_reorder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [14:0]  in_i,
  input  logic [14:0]  in_q,
  input  logic         in_first,
  input  logic         in_last,
  output logic         sym_ready,
  output logic [1:0]   sym_due,
  input  logic         sym_release,
  output logic         overrun,
  input  logic         rd_req,
  input  logic [1:0]   rd_src,
  input  logic         rd_buf,
  input  logic [8:0]   rd_prb,
  output logic         rd_ack,
  output logic         rd_valid,
  output logic [223:0] rd_data,
  input  logic         pr_wr_req,
  input  logic         pr_wr_branch,
  input  logic         pr_wr_buf,
  input  logic [3:0]   pr_wr_prb,
  input  logic [223:0] pr_wr_data,
  output logic         pr_wr_ack,
  output logic         ev_overrun
);

  // steps 0 to 255 read word pairs, steps 256 to 259 feed the kept tails, and the last
  // five let the lanes finish their mantissas
  localparam logic [8:0] LAST_READ_STEP = 9'd255;
  localparam logic [8:0] STEP_COUNT     = 9'd265;

  // lane 3 forms the PRBs of region 3 (260 to 263) and then those of region 4 (0 to 3),
  // which never overlap in the sweep
  localparam int LANES = 7;

  localparam int         LANE_REGION [LANES] = '{0, 1, 2, 3, 5, 6, 7};
  localparam logic [8:0] LANE_BASE [LANES]   = '{9'd132, 9'd175, 9'd218, 9'd260,
                                                 9'd4,   9'd47,  9'd90};

  // sweep phase (step mod 6) in which a lane's PRB takes its last pair
  localparam logic [2:0] LAST_PAIR_PHASE [LANES] = '{3'd5, 3'd1, 3'd3, 3'd5, 3'd5, 3'd1, 3'd3};

  // complemented pairs of a hold register, the oldest on top
  localparam logic [215:0] STREAM_POLARITY = {3{{36{1'b1}}, 36'd0}};

  // input register and bin index
  logic        bin_valid;
  logic        bin_first;
  logic        bin_last;
  logic [29:0] bin_data;
  logic [11:0] bin_index;
  logic [11:0] next_index;

  // writer
  logic         gather_clk;
  logic [29:0]  gather [7];
  logic         write_map;
  logic         writer_req;
  logic [8:0]   writer_location;
  logic [255:0] writer_word;

  // frame and store state
  logic frame_done;
  logic store_free;
  logic sweep_active;
  logic sweep_map;
  logic sweep_start;
  logic sweep_done;

  // sweep issue
  logic [8:0]       step;
  logic [2:0]       step_mod6;
  logic [LANES-1:0] holds;
  logic             step_group;
  logic             step_flush;
  logic             sweep_issue;
  logic [7:0]       even_addr;
  logic [7:0]       odd_addr;

  // read pipeline: SRAM output in B, bank registers in C, lane buffers in D
  logic             step_b;
  logic             step_c;
  logic             step_d;
  logic             section_b;
  logic             section_c;
  logic [1:0]       even_bank_b;
  logic [3:0]       even_select;
  logic [3:0]       odd_select;
  logic [2:0]       phase_b;
  logic [2:0]       phase_c;
  logic             upper_b;
  logic             upper_c;
  logic [LANES-1:0] holds_b;
  logic [LANES-1:0] holds_c;
  logic [LANES-1:0] holds_d;
  logic             flush_b;
  logic             flush_c;
  logic             capture_short_b;
  logic             capture_short_c;
  logic             capture_long_b;
  logic             capture_long_c;

  logic [255:0] bank_data [4];
  logic [255:0] even_word;
  logic [255:0] odd_word;
  logic [59:0]  pair_next [LANES];

  // tails of PRBs 174, 217, 46 and 89
  logic        tail_short_clk;
  logic        tail_long_clk;
  logic [59:0] tail_174 [2];
  logic [59:0] tail_46  [2];
  logic [59:0] tail_217 [4];
  logic [59:0] tail_89  [4];

  // lanes
  logic [LANES-1:0] buffer_clk;
  logic [LANES-1:0] exponent_clk;
  logic [LANES-1:0] mantissa_clk;
  logic [LANES-1:0] hold_clk;
  logic [LANES-1:0] last_pair;
  logic [LANES-1:0] first_pair;
  logic [215:0]     hold_stream [LANES];
  logic [2:0]       hold_exponent [LANES];
  logic [LANES-1:0] busy;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] pending_next;
  logic [8:0]       lane_prb [LANES];
  logic [LANES-1:0] comp_select;
  logic [LANES-1:1] comp_select_upper;
  logic [LANES-1:0] select_next;
  logic [LANES-1:0] comp_grant;
  logic             comp_req;
  logic [215:0]     comp_stream;
  logic [2:0]       comp_exponent;
  logic [223:0]     comp_data;
  logic [8:0]       comp_prb;

  // shared write port
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_addr;
  logic [255:0] write_data;
  logic [255:0] write_data_n;
  logic [223:0] rd_data_n;

  // section reads
  logic       read_pending;
  logic [1:0] read_bank;
  logic [7:0] read_addr;
  logic [6:0] read_row;
  logic       read_issue;

  // banks
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr [4];
  logic [255:0] bank_rdata [4];

  function automatic logic [31:0] slot(input logic [29:0] element);
    return {1'b0, element[29:15], 1'b0, element[14:0]};
  endfunction

  function automatic logic [29:0] lane_of(input logic [255:0] word, input int region);
    return {word[32*region+16 +: 15], word[32*region +: 15]};
  endfunction

  // PRBs 132 to 263 have their bank group inverted, so that the two lanes that finish a PRB
  // in the same step write to different groups
  function automatic logic [1:0] prb_bank(input logic [8:0] prb);
    return {prb[1] ^ (prb >= 9'd132), prb[0]};
  endfunction

  function automatic logic [8:0] bitrev9(input logic [8:0] value);
    for (int b = 0; b < 9; b++) begin
      bitrev9[b] = value[8-b];
    end
  endfunction

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_first <= in_first;
    bin_last  <= in_last;
    bin_data  <= {in_q, in_i};
    bin_index <= in_first ? 12'd0 : next_index;
    if (in_valid) begin
      next_index <= (in_first ? 12'd0 : next_index) + 12'd1;
    end
  end

  // writer: eight bins that differ in bits 11 to 9 make one word, the first seven wait in
  // a shift register
  // the kit's flops have only an inverted output, so the shift registers of this unit hold
  // the complement in alternate stages and need no inverter between stages
  ulfe_clock_gate u_gather_gate (
    .clk     (clk),
    .enable  (bin_valid),
    .scan_en (scan_en),
    .gclk    (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    for (int s = 0; s < 6; s++) begin
      gather[s] <= ~gather[s+1];
    end
    gather[6] <= ~bin_data;
  end

  assign writer_word = {slot(bin_data),   slot(gather[3]),  slot(gather[5]),  slot(gather[1]),
                        slot(~gather[6]), slot(~gather[2]), slot(~gather[4]), slot(~gather[0])};

  assign writer_req      = bin_valid && bin_index[2:0] == 3'd7;
  assign writer_location = write_map ? bin_index[11:3] : bitrev9(bin_index[11:3]);

  // a sweep reads as soon as its frame is written, but its compressed writes wait for the
  // release, and until then the lanes stop at their first PRBs and the sweep with them
  assign sweep_start = frame_done && !sweep_active;
  assign sweep_done  = sweep_active && step == STEP_COUNT && busy == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_map    <= 1'b0;
      frame_done   <= 1'b0;
      store_free   <= 1'b1;
      sweep_active <= 1'b0;
      sym_ready    <= 1'b0;
      overrun      <= 1'b0;
    end else begin
      if (bin_valid && bin_last) begin
        write_map <= !write_map;
      end
      frame_done <= (frame_done && !sweep_start) || (bin_valid && bin_last);
      sym_ready  <= sweep_done;
      if (sweep_done) begin
        sweep_active <= 1'b0;
      end else if (sweep_start) begin
        sweep_active <= 1'b1;
      end
      if (sym_release) begin
        store_free <= 1'b1;
      end else if (sweep_done) begin
        store_free <= 1'b0;
      end
      overrun <= bin_valid && bin_first && (frame_done || sweep_active) && !store_free;
    end
  end

  assign ev_overrun = overrun;

  // frames that will still give a sym_ready after this cycle; a frame written while another
  // waits for its sweep takes that one's place
  assign sym_due = 2'(sweep_active) + 2'(frame_done)
                 + 2'(bin_valid && bin_last && !(frame_done && sweep_active));

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_map <= !write_map;
    end
  end

  // lanes whose finished PRB goes to its hold register with the pair of this step, five
  // steps after the PRB's last pair
  always_comb begin
    holds    = '0;
    holds[0] = step_mod6 == 3'd4 && step >= 9'd10;
    holds[4] = step_mod6 == 3'd4 && step >= 9'd10;
    holds[1] = step_mod6 == 3'd0 && step >= 9'd12;
    holds[5] = step_mod6 == 3'd0 && step >= 9'd12;
    holds[2] = step_mod6 == 3'd2 && step >= 9'd14;
    holds[6] = step_mod6 == 3'd2 && step >= 9'd14;
    holds[3] = (step_mod6 == 3'd4 && step >= 9'd10 && step <= 9'd28) ||
               (step_mod6 == 3'd2 && step >= 9'd242);
  end

  // a pair uses banks {group, 0} and {group, 1}
  assign step_group = step[0] ^ step[6];
  assign step_flush = step > LAST_READ_STEP;

  assign sweep_issue = sweep_active && step != STEP_COUNT && (holds & busy) == '0 &&
                       (step_flush || !write_valid || write_bank[1] != step_group);

  assign even_addr = sweep_map ? {2'b00, step[0], step[1], step[2], step[3], step[4], step[5]}
                               : {1'b0, step[7:1]};
  assign odd_addr  = sweep_map ? {2'b01, step[0], step[1], step[2], step[3], step[4], step[5]}
                               : {1'b0, step[7:1]};

  // a lane takes its next PRB only once the last one is written, as it holds one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy | (sweep_issue ? holds : '0)) & ~comp_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      step      <= '0;
      step_mod6 <= '0;
    end else if (sweep_issue) begin
      step      <= step + 9'd1;
      step_mod6 <= (step_mod6 == 3'd5) ? 3'd0 : step_mod6 + 3'd1;
    end
  end

  // section read requests, one waiting at a time
  assign rd_ack     = rd_req && !read_pending;
  assign read_issue = read_pending && !sweep_issue && !(write_valid && write_bank == read_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (rd_ack) begin
      read_pending <= 1'b1;
    end else if (read_issue) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_ack) begin
      read_bank <= (rd_src == 2'd0) ? prb_bank(rd_prb) : rd_prb[1:0];
      read_row  <= (rd_src == 2'd0) ? rd_prb[8:2] : {3'b101, rd_src[1], rd_buf, rd_prb[3:2]};
    end
  end

  // section reads always address the upper half of a bank
  assign read_addr = {1'b1, read_row};

  // bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b] = write_valid && write_bank == 2'(b);
      bank_ce[b] = bank_we[b];
      bank_addr[b] = write_addr;
      if (sweep_issue && !step_flush && step_group == b[1]) begin
        bank_ce[b]   = 1'b1;
        bank_addr[b] = (step[7] == b[0]) ? even_addr : odd_addr;
      end else if (read_issue && read_bank == 2'(b)) begin
        bank_ce[b]   = 1'b1;
        bank_addr[b] = read_addr;
      end
    end
  end

  ulfe_sram_256x256 u_ss0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  ulfe_sram_256x256 u_ss1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  ulfe_sram_256x256 u_ss2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  ulfe_sram_256x256 u_ss3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data),
    .rdata (bank_rdata[3])
  );

  // read pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_b    <= 1'b0;
      step_c    <= 1'b0;
      step_d    <= 1'b0;
      section_b <= 1'b0;
      section_c <= 1'b0;
      rd_valid  <= 1'b0;
      holds_b   <= '0;
      holds_c   <= '0;
      holds_d   <= '0;
    end else begin
      step_b    <= sweep_issue;
      step_c    <= step_b;
      step_d    <= step_c;
      section_b <= read_issue;
      section_c <= section_b;
      rd_valid  <= section_c;
      holds_b   <= sweep_issue ? holds : '0;
      holds_c   <= holds_b;
      holds_d   <= holds_c;
    end
  end

  always_ff @(posedge clk) begin
    even_bank_b     <= sweep_issue ? {step_group, step[7]} : read_bank;
    even_select     <= 4'(1 << even_bank_b);
    odd_select      <= 4'(1 << (even_bank_b ^ 2'd1));
    phase_b         <= step_mod6;
    phase_c         <= phase_b;
    upper_b         <= step >= 9'd128;
    upper_c         <= upper_b;
    flush_b         <= step_flush;
    flush_c         <= flush_b;
    capture_short_b <= step < 9'd2;
    capture_short_c <= capture_short_b;
    capture_long_b  <= step < 9'd4;
    capture_long_c  <= capture_long_b;
  end

  // read data goes straight into the bank registers
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_data[b] <= bank_rdata[b];
    end
  end

  // words of the pair, even offset first, with one-hot selects as each fans out to a word
  always_comb begin
    even_word = '0;
    odd_word  = '0;
    for (int b = 0; b < 4; b++) begin
      even_word = even_word | (bank_data[b] & {256{even_select[b]}});
      odd_word  = odd_word | (bank_data[b] & {256{odd_select[b]}});
    end
  end

  // output registers hold the complement, so that the flops' inverted outputs drive the
  // port and the macro pins directly
  always_ff @(posedge clk) begin
    rd_data_n <= ~even_word[223:0];
  end

  assign rd_data = ~rd_data_n;

  // pairs by lane, with the kept tails for lanes 0, 1, 4 and 5 in the first flush steps
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pair_next[l] = {lane_of(odd_word, LANE_REGION[l]), lane_of(even_word, LANE_REGION[l])};
    end
    if (upper_c) begin
      pair_next[3] = {lane_of(odd_word, 4), lane_of(even_word, 4)};
    end
    if (flush_c) begin
      pair_next[0] = ~tail_174[0];
      pair_next[1] = ~tail_217[0];
      pair_next[4] = ~tail_46[0];
      pair_next[5] = ~tail_89[0];
    end
  end

  // tails are taken from the first steps and given back in the same order, the first one
  // complemented
  ulfe_clock_gate u_tail_short_gate (
    .clk     (clk),
    .enable  (step_c && (capture_short_c || flush_c)),
    .scan_en (scan_en),
    .gclk    (tail_short_clk)
  );

  ulfe_clock_gate u_tail_long_gate (
    .clk     (clk),
    .enable  (step_c && (capture_long_c || flush_c)),
    .scan_en (scan_en),
    .gclk    (tail_long_clk)
  );

  always_ff @(posedge tail_short_clk) begin
    tail_174[0] <= ~tail_174[1];
    tail_174[1] <= pair_next[1];
    tail_46[0]  <= ~tail_46[1];
    tail_46[1]  <= pair_next[5];
  end

  always_ff @(posedge tail_long_clk) begin
    for (int n = 0; n < 3; n++) begin
      tail_217[n] <= ~tail_217[n+1];
      tail_89[n]  <= ~tail_89[n+1];
    end
    tail_217[3] <= pair_next[2];
    tail_89[3]  <= pair_next[6];
  end

  // lanes: a pair waits in its lane buffer until the exponent of its PRB is known, five
  // steps at most, and leaves it as four mantissas
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] last_phase;
      last_phase    = (l == 3 && upper_c) ? 3'd3 : LAST_PAIR_PHASE[l];
      last_pair[l]  = phase_c == last_phase;
      first_pair[l] = phase_c == ((last_phase == 3'd5) ? 3'd0 : last_phase + 3'd1);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ulfe_clock_gate u_buffer_gate (
      .clk     (clk),
      .enable  (step_c),
      .scan_en (scan_en),
      .gclk    (buffer_clk[l])
    );

    ulfe_clock_gate u_exponent_gate (
      .clk     (clk),
      .enable  (step_c && last_pair[l]),
      .scan_en (scan_en),
      .gclk    (exponent_clk[l])
    );

    ulfe_clock_gate u_mantissa_gate (
      .clk     (clk),
      .enable  (step_d),
      .scan_en (scan_en),
      .gclk    (mantissa_clk[l])
    );

    ulfe_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (holds_d[l]),
      .scan_en (scan_en),
      .gclk    (hold_clk[l])
    );

    logic [59:0]  buffer [6];
    logic [5:0]   pair_high;
    logic [5:0]   prb_high;
    logic [6:0]   shift;
    logic [35:0]  chunk;
    logic [179:0] mantissas;
    logic [215:0] stream;
    logic [2:0]   exponent;

    // exponent search, the bits above the mantissa that differ from the sign
    always_comb begin
      pair_high = '0;
      for (int n = 0; n < 4; n++) begin
        pair_high = pair_high | (pair_next[l][15*n+8 +: 6] ^ {6{pair_next[l][15*n+14]}});
      end
    end

    // entries 0, 2 and 4 hold the complement
    always_ff @(posedge buffer_clk[l]) begin
      for (int n = 0; n < 5; n++) begin
        buffer[n] <= ~buffer[n+1];
      end
      buffer[5] <= pair_next[l];
      prb_high  <= first_pair[l] ? pair_high : prb_high | pair_high;
    end

    always_ff @(posedge exponent_clk[l]) begin
      casez (prb_high | pair_high)
        6'b1?????: shift <= 7'b1000000;
        6'b01????: shift <= 7'b0100000;
        6'b001???: shift <= 7'b0010000;
        6'b0001??: shift <= 7'b0001000;
        6'b00001?: shift <= 7'b0000100;
        6'b000001: shift <= 7'b0000010;
        default:   shift <= 7'b0000001;
      endcase
    end

    // mantissas of the oldest pair, first value in the top bits
    always_comb begin
      chunk = '0;
      for (int n = 0; n < 4; n++) begin
        for (int e = 0; e < 7; e++) begin
          chunk[35-9*n -: 9] = chunk[35-9*n -: 9] | (~buffer[0][15*n+e +: 9] & {9{shift[e]}});
        end
      end
    end

    // each shift complements the pairs already held
    always_ff @(posedge mantissa_clk[l]) begin
      mantissas <= {~mantissas[143:0], chunk};
    end

    always_ff @(posedge hold_clk[l]) begin
      stream   <= {~mantissas, chunk};
      exponent <= {|shift[6:4], |{shift[6], shift[3:2]}, |{shift[5], shift[3], shift[1]}};
    end

    assign hold_stream[l]   = stream;
    assign hold_exponent[l] = exponent;
  end

  // compressed writes, lowest lane first, with the choice registered ahead of the data mux
  assign pending_next = (pending | holds_d) & ~comp_grant;
  assign select_next  = pending_next & -pending_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending           <= '0;
      comp_select_upper <= '0;
    end else begin
      pending           <= pending_next;
      comp_select_upper <= select_next[LANES-1:1];
    end
  end

  // the lowest lane is chosen whenever it is pending, so its select is the pending bit itself
  assign comp_select = {comp_select_upper, pending[0]};

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (sweep_start) begin
        lane_prb[l] <= LANE_BASE[l];
      end else if (comp_grant[l]) begin
        lane_prb[l] <= (lane_prb[l] == 9'd263) ? 9'd0 : lane_prb[l] + 9'd1;
      end
    end
  end

  assign comp_req   = pending != '0 && store_free;
  assign comp_grant = (comp_req && !writer_req && !pr_wr_req) ? comp_select : '0;

  always_comb begin
    comp_stream   = '0;
    comp_exponent = '0;
    comp_prb      = '0;
    for (int l = 0; l < LANES; l++) begin
      comp_stream   = comp_stream | ((hold_stream[l] ^ STREAM_POLARITY) & {216{comp_select[l]}});
      comp_exponent = comp_exponent | (hold_exponent[l] & {3{comp_select[l]}});
      comp_prb      = comp_prb | (lane_prb[l] & {9{comp_select[l]}});
    end
  end

  // PRB bytes, exponent first, then the mantissa stream from its top
  always_comb begin
    comp_data[7:0] = {5'd0, comp_exponent};
    for (int k = 1; k < 28; k++) begin
      comp_data[8*k +: 8] = comp_stream[223-8*k -: 8];
    end
  end

  // one write a cycle: writer first, then PRACH, then compressed PRBs
  assign pr_wr_ack = pr_wr_req && !writer_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= writer_req || pr_wr_req || comp_req;
    end
  end

  always_ff @(posedge clk) begin
    if (writer_req) begin
      write_bank <= {writer_location[1] ^ writer_location[7], writer_location[0] ^ writer_location[8]};
      write_addr <= {1'b0, writer_location[8:2]};
      write_data_n <= ~writer_word;
    end else if (pr_wr_req) begin
      write_bank <= pr_wr_prb[1:0];
      write_addr <= {4'b1101, pr_wr_branch, pr_wr_buf, pr_wr_prb[3:2]};
      write_data_n <= ~{32'd0, pr_wr_data};
    end else begin
      write_bank <= prb_bank(comp_prb);
      write_addr <= {1'b1, comp_prb[8:2]};
      write_data_n <= ~{32'd0, comp_data};
    end
  end

  assign write_data = ~write_data_n;

endmodule
