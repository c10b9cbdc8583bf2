module ulfe_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fe_valid,
  input  logic [15:0] fe_i,
  input  logic [15:0] fe_q,
  input  logic        fe_sym,

  input  logic        cfg_enable,
  input  logic [5:0]  cfg_symbol_index,
  input  logic [11:0] cfg_halving,
  input  logic        hreset_seen,

  input  logic        hdr_valid,
  input  logic [31:0] hdr_phase,
  input  logic [23:0] hdr_ids,
  output logic        hdr_pop,

  output logic        fft_valid,
  output logic [14:0] fft_i,
  output logic [14:0] fft_q,
  output logic        fft_first,
  output logic [11:0] fft_mask,
  output logic        phase_valid,
  output logic [31:0] phase_word,

  output logic        raw_valid,
  output logic [14:0] raw_i,
  output logic [14:0] raw_q,
  output logic        raw_start,
  output logic [5:0]  raw_count,

  output logic        meta_valid,
  output logic        meta_dropped,
  output logic        meta_bad,
  output logic        meta_header,
  output logic [5:0]  meta_count,
  output logic [23:0] meta_ids,

  output logic        ev_dropped_sample,
  output logic        ev_early,
  output logic        ev_dropped_symbol,
  output logic        ev_missing,
  output logic        ev_stale,

  output logic [5:0]  state_count,
  output logic        state_framing
);

  localparam logic [1:0]  M_IDLE     = 2'd0;
  localparam logic [1:0]  M_COLLECT  = 2'd1;
  localparam logic [1:0]  M_PAD      = 2'd2;
  localparam logic [31:0] UNIT_PHASE = 32'h0000_4000;

  logic        in_valid;
  logic [14:0] in_i;
  logic [14:0] in_q;
  logic        in_sym;
  logic        in_strobe;

  logic        enabled;
  logic        strobe;
  logic        framing;
  logic [5:0]  count;
  logic [5:0]  start_count;
  logic [5:0]  count_next;
  logic        count_next_zero;

  logic [1:0]  mode;
  logic [9:0]  prefix_left;
  logic        in_prefix;
  logic [11:0] kept_count;
  logic        kept_none;
  logic        kept_last;
  logic        start_frame;
  logic        early;
  logic        drop_symbol;
  logic        drop_sample;
  logic        reset_end;
  logic        keep_sample;
  logic        pad_sample;
  logic        push_sample;
  logic        first_push;
  logic        frame_done;
  logic        frame_bad;
  logic        bad_now;
  logic [5:0]  frame_count;

  logic [7:0]  match_pending;
  logic [5:0]  match_count;
  logic [6:0]  head_sum;
  logic        head_symbol_small;
  logic [5:0]  head_index;
  logic        head_symbol_ok;
  logic [1:0]  head_age;
  logic        head_ready;
  logic [6:0]  distance;
  logic        head_match;
  logic        head_stale;
  logic        count_load;
  logic        count_changed;
  logic        examine;
  logic        decide_take;
  logic        decide_stale;
  logic        decide_missing;
  logic        match_done;
  logic        pop_now;

  logic [7:0]  frame_wait;
  logic        frame_known;
  logic        frame_header;
  logic [31:0] frame_phase;
  logic [23:0] frame_ids;

  logic [12:0] held_drops;
  logic [5:0]  held_first_count;
  logic [5:0]  first_drop_count;
  logic [12:0] free_drops;
  logic [5:0]  free_count;
  logic        emit_dropped;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fe_valid;
    end
  end

  // requantized to 15 bits
  always_ff @(posedge clk) begin
    in_i      <= fe_i[15:1];
    in_q      <= fe_q[15:1];
    in_sym    <= fe_sym;
    in_strobe <= fe_valid && fe_sym;
  end

  // strobe count
  assign enabled = cfg_enable && !hreset_seen;
  assign strobe  = in_strobe && enabled;

  always_ff @(posedge clk) begin
    start_count <= cfg_symbol_index >= 6'd56 ? cfg_symbol_index - 6'd56 : cfg_symbol_index;
  end

  assign count_next      = !framing ? start_count : count == 6'd55 ? 6'd0 : count + 6'd1;
  assign count_next_zero = framing ? count == 6'd55 : start_count == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing <= 1'b0;
      count   <= 6'd0;
    end else begin
      if (!cfg_enable) begin
        framing <= 1'b0;
      end else if (strobe) begin
        framing <= 1'b1;
      end
      if (strobe) begin
        count <= count_next;
      end
    end
  end

  assign state_count   = count;
  assign state_framing = framing;

  // framing
  assign start_frame = mode == M_IDLE && strobe;
  assign early       = mode == M_COLLECT && strobe;
  assign drop_symbol = mode != M_IDLE && strobe;
  assign drop_sample = mode != M_COLLECT && in_valid && !in_sym && enabled;
  assign keep_sample = mode == M_COLLECT && in_valid && !strobe && !in_prefix && !hreset_seen;
  assign pad_sample  = (early || mode == M_PAD) && !hreset_seen;
  assign push_sample = keep_sample || pad_sample;
  assign first_push  = push_sample && kept_none;
  assign frame_done  = push_sample && kept_last;

  // an AHB reset drops the open frame without a record, since the transform is cleared with it
  assign reset_end = mode != M_IDLE && hreset_seen;

  // a frame whose header decision is still open at its first sample cannot be sent
  assign bad_now = frame_bad || early || hreset_seen || (first_push && !frame_known);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= M_IDLE;
    end else if (start_frame) begin
      mode <= M_COLLECT;
    end else if (frame_done || reset_end) begin
      mode <= M_IDLE;
    end else if (early) begin
      mode <= M_PAD;
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      prefix_left <= count_next_zero ? 10'd543 : 10'd287;
      in_prefix   <= 1'b1;
    end else if (mode == M_COLLECT && in_valid && !strobe && in_prefix) begin
      prefix_left <= prefix_left - 10'd1;
      in_prefix   <= prefix_left != 10'd1;
    end
  end

  // first and last kept samples are flagged a cycle ahead
  always_ff @(posedge clk) begin
    if (start_frame) begin
      kept_count  <= 12'd0;
      kept_none   <= 1'b1;
      kept_last   <= 1'b0;
      frame_bad   <= 1'b0;
      frame_count <= count_next;
    end else begin
      if (push_sample) begin
        kept_count <= kept_count + 12'd1;
        kept_none  <= 1'b0;
        kept_last  <= kept_count == 12'd4094;
      end
      if (mode != M_IDLE) begin
        frame_bad <= bad_now;
      end
    end
  end

  // samples to the transform
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_valid   <= 1'b0;
      phase_valid <= 1'b0;
    end else begin
      fft_valid   <= push_sample;
      phase_valid <= frame_done;
    end
  end

  always_ff @(posedge clk) begin
    fft_i      <= keep_sample ? in_i : 15'd0;
    fft_q      <= keep_sample ? in_q : 15'd0;
    fft_first  <= first_push;
    fft_mask   <= cfg_halving;
    phase_word <= frame_known && frame_header ? frame_phase : UNIT_PHASE;
  end

  // raw stream to the prach branches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      raw_start <= 1'b0;
    end else begin
      raw_valid <= in_valid && (enabled || mode == M_COLLECT);
      raw_start <= strobe;
    end
  end

  always_ff @(posedge clk) begin
    raw_i     <= in_i;
    raw_q     <= in_q;
    raw_count <= count_next;
  end

  // header index of the queue head
  always_ff @(posedge clk) begin
    head_sum          <= 7'(hdr_ids[13:12]) * 7'd14 + 7'(hdr_ids[23:18]);
    head_symbol_small <= hdr_ids[23:18] <= 6'd13;
    head_index        <= head_sum >= 7'd56 ? 6'(head_sum - 7'd56) : head_sum[5:0];
    head_symbol_ok    <= head_symbol_small;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !hdr_valid || hdr_pop || pop_now) begin
      head_age <= 2'd0;
    end else if (head_age != 2'd3) begin
      head_age <= head_age + 2'd1;
    end
  end

  // d = (count - index) mod 56 is compared a cycle ahead, so a decision waits one
  // cycle after the head or the count of the waiting strobe changes
  assign distance = 7'(match_count) - 7'(head_index);

  always_ff @(posedge clk) begin
    head_match <= distance == 7'd0 && head_symbol_ok;
    head_stale <= !head_symbol_ok || (distance[6] ? distance <= 7'd99 : distance != 7'd0 && distance <= 7'd27);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_changed <= 1'b0;
    end else begin
      count_changed <= count_load || match_done;
    end
  end

  // header decisions
  assign head_ready = hdr_valid && head_age == 2'd3 && !count_changed;

  assign examine        = match_pending != 8'd0 && !hdr_pop;
  assign decide_take    = examine && head_ready && head_match;
  assign decide_stale   = examine && head_ready && head_stale;
  assign decide_missing = examine && (!hdr_valid || (head_ready && !head_match && !head_stale));
  assign match_done     = decide_take || decide_missing;
  assign pop_now        = decide_take || decide_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_pending <= 8'd0;
      hdr_pop       <= 1'b0;
      ev_missing    <= 1'b0;
      ev_stale      <= 1'b0;
    end else begin
      match_pending <= match_pending + 8'(strobe) - 8'(match_done);
      hdr_pop       <= pop_now;
      ev_missing    <= decide_missing;
      ev_stale      <= decide_stale;
    end
  end

  // counts of waiting strobes follow each other, except across a restart of framing
  assign count_load = strobe && (match_pending == 8'd0 || (match_pending == 8'd1 && match_done));

  always_ff @(posedge clk) begin
    if (count_load) begin
      match_count <= count_next;
    end else if (match_done) begin
      match_count <= match_count == 6'd55 ? 6'd0 : match_count + 6'd1;
    end
  end

  // decision of the frame's own strobe
  always_ff @(posedge clk) begin
    if (start_frame) begin
      frame_wait  <= match_pending - 8'(match_done);
      frame_known <= 1'b0;
    end else if (match_done && !frame_known) begin
      if (frame_wait == 8'd0) begin
        frame_known  <= 1'b1;
        frame_header <= decide_take;
        frame_phase  <= hdr_phase;
        frame_ids    <= hdr_ids;
      end else begin
        frame_wait <= frame_wait - 8'd1;
      end
    end
  end

  // records of dropped symbols, none kept across an AHB reset
  assign emit_dropped     = free_drops != 13'd0 && !frame_done;
  assign first_drop_count = held_drops == 13'd0 ? count_next : held_first_count;

  always_ff @(posedge clk) begin
    if (!rst_n || hreset_seen) begin
      held_drops <= 13'd0;
      free_drops <= 13'd0;
    end else if (frame_done) begin
      held_drops <= 13'd0;
      free_drops <= held_drops + 13'(drop_symbol);
    end else begin
      held_drops <= held_drops + 13'(drop_symbol);
      free_drops <= free_drops - 13'(emit_dropped);
    end
  end

  // the first held count is kept because a restart of framing may precede it
  always_ff @(posedge clk) begin
    if (drop_symbol && held_drops == 13'd0) begin
      held_first_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      free_count <= first_drop_count;
    end else if (emit_dropped) begin
      free_count <= free_count == 6'd55 ? 6'd0 : free_count + 6'd1;
    end
  end

  // symbol records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= 1'b0;
    end else begin
      meta_valid <= frame_done || emit_dropped;
    end
  end

  always_ff @(posedge clk) begin
    meta_dropped <= !frame_done;
    meta_bad     <= frame_done && bad_now;
    meta_header  <= frame_done && frame_known && frame_header;
    meta_count   <= frame_done ? frame_count : free_count;
    meta_ids     <= frame_done && frame_known && frame_header ? frame_ids : 24'd0;
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_dropped_sample <= 1'b0;
      ev_early          <= 1'b0;
      ev_dropped_symbol <= 1'b0;
    end else begin
      ev_dropped_sample <= drop_sample;
      ev_early          <= early;
      ev_dropped_symbol <= drop_symbol;
    end
  end

endmodule
