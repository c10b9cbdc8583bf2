module ulfe_tb;

  localparam int SCRIPT_WORDS = 1024;
  localparam int ENTRY_WORDS = 256;
  localparam int OUT_WORDS = 32768;
  localparam int POOL_WORDS = 65536;
  localparam int MESSAGES = 512;
  localparam int MARKS = 256;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_MARK = 8'h04;
  localparam logic [7:0] OP_FE_START = 8'h05;
  localparam logic [7:0] OP_FE_WAIT = 8'h06;
  localparam logic [7:0] OP_WAIT_CORE = 8'h07;
  localparam logic [7:0] OP_WAIT_OUT = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_AHB_RESET = 8'h0A;
  localparam logic [7:0] OP_TREADY = 8'h0B;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h0C;
  localparam logic [7:0] OP_CHECK_QUIET = 8'h0D;
  localparam logic [7:0] OP_WAIT_DONE = 8'h0E;
  localparam logic [7:0] OP_IDLE = 8'h0F;
  localparam logic [7:0] OP_CORE_CLOCK = 8'h10;
  localparam logic [7:0] OP_END = 8'h7F;

  localparam int F_ERROR = 0;
  localparam int F_ZERO_WAIT = 1;
  localparam int F_CHAIN = 7;
  localparam int F_COMPARE = 8;
  localparam int F_ALT = 9;
  localparam int F_UNTIL_NE = 16;
  localparam int F_RETRY_ERROR = 17;
  localparam int F_BUSY = 18;
  localparam int F_HCLK = 0;

  localparam int E_STROBE = 0;
  localparam int E_CARRIER = 1;
  localparam int E_WAIT = 2;

  localparam int M_CUT_TOLERANT = 0;
  localparam int M_CUT_REQUIRED = 1;
  localparam int M_LAST_OF_SYMBOL = 2;
  localparam int M_TIMED = 3;

  localparam int TREADY_HIGH = 0;
  localparam int TREADY_LOW = 1;
  localparam int TREADY_RANDOM = 2;
  localparam int TREADY_ARMED = 3;
  localparam int TREADY_TIMED = 4;

  localparam longint DEADLINE_CYCLES = 12000;
  localparam real HEADER_LEAD_NS = 110.0;
  localparam real WATCHDOG_NS = 250000.0;

  // clocks and resets
  real  core_period_ns = 0.8888;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_mode = 1'b0;
  logic checks_on = 1'b0;
  bit   core_clock_stopped = 1'b0;

  // a stopped core_clk ends its high phase and stays low
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8888;
    forever begin
      #(core_period_ns / 2.0);
      if (core_clk || !core_clock_stopped)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  longint core_cycle = 0;
  longint hclk_cycle = 0;

  always @(negedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(negedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // design
  logic        fe_valid = 1'b0;
  logic [15:0] fe_i = '0;
  logic [15:0] fe_q = '0;
  logic        fe_sym = 1'b0;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;
  logic [15:0] scan_out;
  logic        hready_held_low = 1'b0;

  assign ahb_hready = ahb_hreadyout && !hready_held_low;

  ulfe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fe_valid      (fe_valid),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .fe_sym        (fe_sym),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  ulfe_tb_axis_monitor axis_monitor (
    .clk    (core_clk),
    .active (checks_on),
    .rst_n  (core_rst_n),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tlast  (m_axis_tlast),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  ulfe_tb_ahb_monitor ahb_monitor (
    .hclk      (hclk),
    .active    (checks_on),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .irq       (ahb_irq)
  );

  // case files
  string test_name = "";
  logic [159:0] script [SCRIPT_WORDS];
  logic [79:0]  entries [ENTRY_WORDS];
  logic [67:0]  expected [OUT_WORDS];
  logic [31:0]  pool [POOL_WORDS];

  int message_word [MESSAGES];
  int message_count = 0;
  int entry_count = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (test %s, core cycle %0d, %0t)", reason, test_name, core_cycle, $realtime);
    $finish;
  endtask

  task automatic load_cases();
    string folder;
    int word;
    folder = "tests/cases/";
    for (int n = 0; n < SCRIPT_WORDS; n++)
      script[n] = '0;
    for (int n = 0; n < ENTRY_WORDS; n++)
      entries[n] = '1;
    for (int n = 0; n < OUT_WORDS; n++)
      expected[n] = '1;
    for (int n = 0; n < POOL_WORDS; n++)
      pool[n] = '0;
    $readmemh({folder, "samples.hex"}, pool);
    $readmemh({folder, test_name, "_script.hex"}, script);
    $readmemh({folder, test_name, "_fe.hex"}, entries);
    $readmemh({folder, test_name, "_out.hex"}, expected);

    while (entry_count < ENTRY_WORDS && entries[entry_count][79:72] != 8'hFF)
      entry_count++;
    word = 0;
    while (word < OUT_WORDS && expected[word][67:64] == 4'h1) begin
      if (message_count == MESSAGES)
        fail("too many expected messages");
      message_word[message_count] = word;
      message_count++;
      word += 1 + (int'(expected[word][31:0]) + 7) / 8;
    end
    if (script[0][159:152] == 8'h00 || entry_count == ENTRY_WORDS || word >= OUT_WORDS
        || expected[word][67:64] != 4'hF)
      fail("case files missing or malformed");
  endtask

  // progress shared between the script and the front end
  int  marks_done = 0;
  real mark_time [MARKS];
  bit  fe_busy = 1'b0;
  int  fe_first = 0;
  int  fe_last = 0;
  int  fe_lead = 0;
  int  fe_entry = -1;
  int  fe_sample = 0;
  int  fe_entries_done = -1;
  longint entry_last_cycle [ENTRY_WORDS];

  initial begin
    for (int n = 0; n < MARKS; n++)
      mark_time[n] = 0.0;
    for (int n = 0; n < ENTRY_WORDS; n++)
      entry_last_cycle[n] = 0;
  end

  function automatic bit mark_ready(int mark);
    return marks_done >= mark && ($realtime - mark_time[mark]) >= HEADER_LEAD_NS;
  endfunction

  function automatic longint burst_start(longint burst);
    return burst * 32 * 9375 / 4096;
  endfunction

  // stimulus changes a little after the clock edge, never on it
  task automatic core_edge();
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic hclk_edge();
    @(posedge hclk);
    #0.2;
  endtask

  // front end
  task automatic fe_drive_idle();
    fe_valid = 1'b0;
    fe_i = 16'($urandom);
    fe_q = 16'($urandom);
    fe_sym = 1'($urandom);
  endtask

  task automatic fe_play(int first, int last, int lead);
    logic [79:0] record;
    longint origin;
    longint target;
    longint previous;
    longint carrier_index;
    int start;
    int count;
    int gap;
    int mark;
    logic [7:0] flags;

    // the default lead-in leaves the first header its 100 ns in the queue
    origin = core_cycle + (lead != 0 ? lead : 128);
    previous = origin - 1;
    carrier_index = 0;
    for (int e = first; e <= last; e++) begin
      record = entries[e];
      start = int'(record[23:0]);
      count = int'(record[39:24]);
      flags = record[47:40];
      gap = int'(record[71:48]);
      mark = int'(record[79:72]);
      if (flags[E_CARRIER])
        origin += gap;
      fe_entry = e;
      fe_sample = 0;
      for (int s = 0; s < count; s++) begin
        if (flags[E_CARRIER])
          target = origin + burst_start(carrier_index / 32) + carrier_index % 32;
        else
          target = previous + 1 + (s == 0 ? gap : 0);
        while (core_cycle < target) begin
          fe_drive_idle();
          core_edge();
        end

        // headers and banks must be ready ahead of the strobe
        if (s == 0 && mark != 0 && !mark_ready(mark)) begin
          if (!flags[E_WAIT])
            fail($sformatf("stimulus late: entry %0d needs mark %0d, %0d done", e, mark, marks_done));
          while (!mark_ready(mark))
            repeat (8) begin
              fe_drive_idle();
              core_edge();
            end
        end

        fe_valid = 1'b1;
        fe_i = pool[start + s][31:16];
        fe_q = pool[start + s][15:0];
        fe_sym = flags[E_STROBE] && s == 0;
        previous = core_cycle;
        if (s == count - 1)
          entry_last_cycle[e] = core_cycle;
        carrier_index++;
        core_edge();
        fe_sample = s + 1;
      end
      fe_entries_done = e;
    end
    fe_drive_idle();
    fe_busy = 1'b0;
  endtask

  // stream checker
  int  out_message = 0;
  bit  in_message = 1'b0;
  int  out_beat = 0;
  int  out_bytes = 0;
  int  message_length = 0;
  int  message_entry = 0;
  logic [7:0] message_flags = '0;
  int  word_pointer = 0;
  int  region = 0;
  int  region_position = 0;
  int  prbs_left = 0;
  int  prb_index = 0;
  bit  prb_match = 1'b1;
  bit  prb_zero = 1'b1;
  int  prb_first_bad = -1;
  bit  cut_seen = 1'b0;
  bit  tvalid_seen = 1'b0;
  longint beats_total = 0;
  longint symbol_done_cycle [MESSAGES];
  int  symbols_done = 0;
  longint deadline_max = 0;

  int  tready_mode = TREADY_HIGH;
  int  tready_probability = 0;
  int  tready_hold = 1;
  int  tready_arm_message = 0;
  int  tready_arm_beat = 0;
  bit  tready_armed_low = 1'b0;
  longint tready_low_cycles = 0;
  longint tready_release_cycle = 0;
  logic [31:0] lfsr = 32'h1F2E3D4C;
  int  tready_count = 0;

  initial
    for (int n = 0; n < MESSAGES; n++)
      symbol_done_cycle[n] = 0;

  task automatic start_message();
    logic [63:0] record;
    // the run ends at the end of this time step, so nothing past the last record is read
    if (out_message >= message_count) begin
      fail($sformatf("beat after the last of %0d expected messages", message_count));
      return;
    end
    record = expected[message_word[out_message]][63:0];
    message_length = int'(record[31:0]);
    message_entry = int'(record[47:40]);
    message_flags = record[55:48];
    word_pointer = message_word[out_message] + 1;
    in_message = 1'b1;
    out_beat = 0;
    out_bytes = 0;
    region = 0;
    region_position = 0;
    prb_index = 0;
    cut_seen = 1'b0;
  endtask

  function automatic string where(int position);
    return $sformatf("message %0d (seq %0d) byte %0d", out_message, expected[message_word[out_message] + 1][55:48],
                     position);
  endfunction

  task automatic check_byte(int position, logic [7:0] got, logic [7:0] want);
    // headers compare exactly, PRBs as a whole so a cut message may carry zero PRBs
    if (region == 2) begin
      if (got !== want) begin
        prb_match = 1'b0;
        if (prb_first_bad < 0)
          prb_first_bad = position;
      end
      if (got !== 8'h00)
        prb_zero = 1'b0;
      region_position++;
      if (region_position == 28) begin
        if (!prb_match) begin
          if (!message_flags[M_CUT_TOLERANT] || !prb_zero)
            fail($sformatf("%s: PRB %0d differs", where(prb_first_bad), prb_index));
          cut_seen = 1'b1;
        end else if (cut_seen && !prb_zero) begin
          fail($sformatf("%s: PRB %0d is not zero after the cut", where(position), prb_index));
        end
        prb_index++;
        prbs_left--;
        region_position = 0;
        prb_match = 1'b1;
        prb_zero = 1'b1;
        prb_first_bad = -1;
        if (prbs_left == 0)
          region = 1;
      end
    end else begin
      if (got !== want)
        fail($sformatf("%s: got %02h, expected %02h", where(position), got, want));
      region_position++;
      if (region == 1 && region_position == 4)
        prbs_left = int'(want);
      if ((region == 0 && region_position == 12) || (region == 1 && region_position == 6)) begin
        region = region == 0 ? 1 : 2;
        region_position = 0;
        prb_match = 1'b1;
        prb_zero = 1'b1;
        prb_first_bad = -1;
      end
    end
  endtask

  task automatic finish_message();
    longint deadline;
    if (message_flags[M_CUT_REQUIRED] && !cut_seen)
      fail($sformatf("message %0d should have been cut to zero PRBs", out_message));
    if (message_flags[M_LAST_OF_SYMBOL]) begin
      symbol_done_cycle[symbols_done] = core_cycle;
      symbols_done++;
      if (message_flags[M_TIMED]) begin
        deadline = core_cycle - entry_last_cycle[message_entry];
        if (deadline > deadline_max)
          deadline_max = deadline;
        if (deadline > DEADLINE_CYCLES)
          fail($sformatf("symbol of entry %0d ended %0d cycles after its last sample", message_entry, deadline));
      end
    end
    out_message++;
    in_message = 1'b0;
  endtask

  task automatic take_beat();
    logic [63:0] want;
    int bytes;
    logic [7:0] keep;
    bit last;
    if (!in_message)
      start_message();
    if (!in_message)
      return;
    want = expected[word_pointer + out_beat][63:0];
    bytes = message_length - out_bytes > 8 ? 8 : message_length - out_bytes;
    keep = bytes == 8 ? 8'hFF : 8'((1 << bytes) - 1);
    last = out_bytes + bytes == message_length;
    if (m_axis_tlast !== last || m_axis_tkeep !== keep)
      fail($sformatf("message %0d beat %0d: tlast %b tkeep %h, expected %b %h (length %0d)", out_message,
                     out_beat, m_axis_tlast, m_axis_tkeep, last, keep, message_length));
    for (int k = 0; k < bytes; k++)
      check_byte(out_bytes + k, m_axis_tdata[8 * k +: 8], want[8 * k +: 8]);
    out_bytes += bytes;
    out_beat++;
    beats_total++;
    if (last)
      finish_message();
  endtask

  always @(negedge core_clk) begin
    if (checks_on && core_rst_n) begin
      if (m_axis_tvalid)
        tvalid_seen = 1'b1;
      if (m_axis_tvalid && m_axis_tready)
        take_beat();
      if ((tready_mode == TREADY_ARMED || tready_mode == TREADY_TIMED) && !tready_armed_low
          && (out_message > tready_arm_message || (out_message == tready_arm_message && in_message
                                                   && out_beat >= tready_arm_beat))) begin
        tready_armed_low = 1'b1;
        tready_release_cycle = core_cycle + tready_low_cycles;
      end
    end
  end

  always @(posedge core_clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    case (tready_mode)
      TREADY_LOW:
        m_axis_tready <= 1'b0;
      TREADY_RANDOM: begin
        tready_count <= tready_count + 1;
        if (tready_count % tready_hold == 0)
          m_axis_tready <= int'(lfsr[15:8]) < tready_probability;
      end
      TREADY_ARMED:
        m_axis_tready <= !tready_armed_low;
      TREADY_TIMED:
        m_axis_tready <= !tready_armed_low || core_cycle >= tready_release_cycle;
      default:
        m_axis_tready <= 1'b1;
    endcase
  end

  initial
    forever begin
      @(negedge core_clk);
      if (checks_on && !scan_mode && scan_out !== 16'h0000)
        fail($sformatf("scan_out %h in functional mode", scan_out));
    end

  // ahb master
  task automatic ahb_address(int pc);
    logic [159:0] op;
    logic [23:0] flags;
    op = script[pc];
    flags = op[151:128];
    ahb_hsel = 1'b1;
    ahb_haddr = op[107:96];
    ahb_hwrite = op[159:152] == OP_WRITE;
    ahb_hsize = flags[4:2];
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
    if (op[159:152] == OP_IDLE)
      ahb_htrans = flags[F_BUSY] ? 2'b01 : 2'b00;
    else
      ahb_htrans = 2'b10;
  endtask

  task automatic ahb_bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
  endtask

  task automatic ahb_data_phase(output logic response, output logic [31:0] data, output int waits);
    logic ready;
    waits = 0;
    forever begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      data = ahb_hrdata;
      hclk_edge();
      if (ready)
        break;
      waits++;
      if (waits > 4000)
        fail("AHB transfer never completes");
    end
  endtask

  function automatic bit read_matches(logic [159:0] op, logic [31:0] data);
    logic [31:0] mask;
    mask = op[63:32];
    return (data & mask) == (op[95:64] & mask) || (op[128 + F_ALT] && (data & mask) == (op[31:0] & mask));
  endfunction

  task automatic check_response(int pc, logic response, logic [31:0] data, int waits);
    logic [159:0] op;
    string what;
    op = script[pc];
    if (op[159:152] == OP_WRITE)
      what = $sformatf("step %0d, write of %03h", pc, op[107:96]);
    else
      what = $sformatf("step %0d, read of %03h", pc, op[107:96]);
    if (response != op[128 + F_ERROR])
      fail($sformatf("%s: %s response", what, response ? "ERROR" : "OKAY"));
    if (op[128 + F_ZERO_WAIT] && waits != 0)
      fail($sformatf("%s: %0d wait states where none are allowed", what, waits));
    if (!response && op[128 + F_COMPARE] && !read_matches(op, data))
      fail($sformatf("%s: read %h, expected %h (mask %h)", what, data, op[95:64], op[63:32]));
  endtask

  task automatic ahb_chain(int first, int count);
    logic response;
    logic [31:0] data;
    int waits;
    int stall;
    stall = int'(script[first][143:140]);
    ahb_address(first);
    if (stall != 0) begin
      hready_held_low = 1'b1;
      repeat (stall) hclk_edge();
      hready_held_low = 1'b0;
    end
    ahb_data_phase(response, data, waits);
    for (int n = 0; n < count; n++) begin
      if (n + 1 < count)
        ahb_address(first + n + 1);
      else
        ahb_bus_idle();
      ahb_hwdata = script[first + n][95:64];
      ahb_data_phase(response, data, waits);
      if (script[first + n][159:152] != OP_IDLE)
        check_response(first + n, response, data, waits);
      else if (response || waits != 0)
        fail($sformatf("step %0d: IDLE or BUSY transfer took %0d wait states", first + n, waits));
    end
  endtask

  task automatic ahb_poll(int pc);
    logic [159:0] op;
    logic response;
    logic [31:0] data;
    int waits;
    longint begin_cycle;
    bit done;
    op = script[pc];
    begin_cycle = hclk_cycle;
    done = 1'b0;
    while (!done) begin
      if (hclk_cycle - begin_cycle > longint'(op[31:0]))
        fail($sformatf("step %0d: poll of %03h timed out at %h", pc, op[107:96], data));
      ahb_address(pc);
      ahb_data_phase(response, data, waits);
      ahb_bus_idle();
      ahb_data_phase(response, data, waits);
      if (response) begin
        if (!op[128 + F_RETRY_ERROR])
          fail($sformatf("step %0d: poll of %03h got ERROR", pc, op[107:96]));
      end else if (op[128 + F_UNTIL_NE]) begin
        done = (data & op[63:32]) != op[95:64];
      end else begin
        done = (data & op[63:32]) == op[95:64];
      end
    end
  endtask

  // script
  task automatic wait_core(longint cycles);
    longint limit;
    limit = core_cycle + cycles;
    while (core_cycle < limit)
      core_edge();
  endtask

  task automatic run_script();
    logic [159:0] op;
    logic [7:0] code;
    int pc;
    int count;
    longint limit;
    pc = 0;
    forever begin
      op = script[pc];
      code = op[159:152];
      case (code)
        OP_WRITE, OP_READ, OP_IDLE: begin
          count = 1;
          while (script[pc + count - 1][128 + F_CHAIN])
            count++;
          ahb_chain(pc, count);
          pc += count;
        end
        OP_POLL: begin
          ahb_poll(pc);
          pc++;
        end
        OP_MARK: begin
          marks_done = int'(op[127:96]);
          mark_time[marks_done] = $realtime;
          pc++;
        end
        OP_FE_START: begin
          if (fe_busy)
            fail("front end started twice");
          fe_busy = 1'b1;
          fe_first = int'(op[127:96]);
          fe_last = int'(op[95:64]);
          fe_lead = int'(op[63:32]);
          fork
            fe_play(fe_first, fe_last, fe_lead);
          join_none
          pc++;
        end
        OP_FE_WAIT: begin
          limit = core_cycle + longint'(op[31:0]);
          while (!(fe_entries_done >= int'(op[127:96])
                   || (fe_entry == int'(op[127:96]) && fe_sample >= int'(op[95:64])))) begin
            core_edge();
            if (core_cycle > limit)
              fail($sformatf("step %0d: front end did not reach entry %0d sample %0d", pc, op[127:96], op[95:64]));
          end
          hclk_edge();
          pc++;
        end
        OP_WAIT_CORE: begin
          if (op[128 + F_HCLK])
            repeat (int'(op[127:96])) hclk_edge();
          else
            wait_core(longint'(op[127:96]));
          hclk_edge();
          pc++;
        end
        OP_WAIT_OUT: begin
          limit = core_cycle + longint'(op[31:0]);
          while (!(out_message > int'(op[127:96])
                   || (out_message == int'(op[127:96]) && in_message && 64'(out_beat) >= 64'(op[95:64])))) begin
            core_edge();
            if (core_cycle > limit)
              fail($sformatf("step %0d: message %0d beat %0d not received, at message %0d beat %0d", pc,
                             op[127:96], op[95:64], out_message, out_beat));
          end
          hclk_edge();
          pc++;
        end
        OP_CORE_RESET: begin
          hclk_edge();
          #0.41;
          scan_mode = op[32];
          core_rst_n = 1'b0;
          in_message = 1'b0;
          while (out_message < message_count
                 && int'(expected[message_word[out_message]][39:32]) < int'(op[95:64]))
            out_message++;

          // a reset held for hclk cycles runs beside the next steps, which may stop core_clk
          if (op[128 + F_HCLK]) begin
            fork
              begin
                repeat (int'(op[127:96])) hclk_edge();
                #0.63;
                core_rst_n = 1'b1;
              end
            join_none
          end else begin
            wait_core(longint'(op[127:96]));
            hclk_edge();
            #0.63;
            core_rst_n = 1'b1;

            // scan_mode falls only after the synchronizer has released as well, and the next step
            // still starts in the first hclk cycle after the release
            if (scan_mode)
              fork
                begin
                  wait_core(8);
                  scan_mode = 1'b0;
                end
              join_none
          end
          pc++;
        end
        OP_AHB_RESET: begin
          hclk_edge();
          hresetn = 1'b0;
          repeat (int'(op[127:96])) hclk_edge();
          hresetn = 1'b1;
          pc++;
        end
        OP_TREADY: begin
          tready_probability = int'(op[71:64]);
          tready_hold = op[79:72] == 0 ? 1 : int'(op[79:72]);
          tready_arm_message = int'(op[63:32]);
          tready_arm_beat = int'(op[31:0]);
          tready_armed_low = 1'b0;
          tready_low_cycles = longint'(op[95:64]);
          tready_mode = int'(op[127:96]);
          pc++;
        end
        OP_CORE_CLOCK: begin
          core_clock_stopped = op[96];
          if (core_clk)
            @(negedge core_clk);
          hclk_edge();
          pc++;
        end
        OP_CHECK_IRQ: begin
          repeat (2) @(posedge hclk);
          @(negedge hclk);
          if (ahb_irq !== op[96])
            fail($sformatf("step %0d: ahb_irq %b, expected %b", pc, ahb_irq, op[96]));
          hclk_edge();
          pc++;
        end
        OP_CHECK_QUIET: begin
          tvalid_seen = 1'b0;
          wait_core(longint'(op[127:96]));
          if (tvalid_seen)
            fail($sformatf("step %0d: stream not quiet", pc));
          hclk_edge();
          pc++;
        end
        OP_WAIT_DONE: begin
          limit = core_cycle + longint'(op[127:96]);
          while (fe_busy || in_message || out_message < int'(op[95:64])) begin
            core_edge();
            if (core_cycle > limit)
              fail($sformatf("step %0d: %0d of %0d messages received, %0s", pc, out_message, op[95:64],
                             in_message ? "one in progress" : "none in progress"));
          end
          hclk_edge();
          pc++;
        end
        OP_END: begin
          if (fe_busy || in_message || out_message != message_count)
            fail("script ended before the stream");
          $display("%0d messages, %0d beats, %0d symbols, largest deadline %0d cycles", message_count,
                   beats_total, symbols_done, deadline_max);
          if (op[128] && symbols_done > 1) begin
            $display("FIGURE symbol_cycles %0d",
                     (symbol_done_cycle[symbols_done - 1] - symbol_done_cycle[0]) / (symbols_done - 1));
            $display("FIGURE deadline_cycles %0d", deadline_max);
          end
          $display("BENCH PASS");
          $finish;
        end
        default:
          fail($sformatf("unknown step %0d code %h", pc, code));
      endcase
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_cases();

    // both resets from time zero, so no output is judged before they act
    repeat (24) core_edge();
    repeat (2) hclk_edge();
    hresetn = 1'b1;
    #0.29;
    core_rst_n = 1'b1;
    repeat (8) core_edge();
    checks_on = 1'b1;

    // the AHB side serves core accesses once it has seen the release
    repeat (8) hclk_edge();
    run_script();
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

endmodule
