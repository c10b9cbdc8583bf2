module ulfe_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pk_valid,
  input  logic [1:0]   pk_kind,
  input  logic         pk_last,
  input  logic [223:0] pk_data,
  output logic         pk_ready,
  input  logic         pk_cut,

  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // item lengths in 16-bit units, every item is an even number of bytes
  localparam logic [4:0] UNITS_MESSAGE = 5'd6;
  localparam logic [4:0] UNITS_SECTION = 5'd3;
  localparam logic [4:0] UNITS_PRB     = 5'd14;

  // The kit's flops only have an inverted output, so every other beat of the pending
  // register holds the complement and a shift by one beat needs no inverters.
  localparam logic [271:0] ODD_BEATS = {16'd0, {2{64'hFFFF_FFFF_FFFF_FFFF, 64'd0}}};

  logic [271:0] pending;
  logic [271:0] pending_held;
  logic [4:0]   units;
  logic         closing;
  logic [7:0]   sequence_number;

  logic         cut_seen;
  logic         cut_start;
  logic         mid_message;
  logic [1:0]   messages;
  logic         end_taken;
  logic         stream_open;
  logic         swallow;
  logic         keep_to_end;
  logic         swallow_start;
  logic         swallow_now;
  logic         drop_later;
  logic         drop_spare;
  logic         drop_pending;
  logic         take_kept;
  logic         pending_enable;
  logic         spare_ok;
  logic         emit_ok;
  logic         tlast_out;

  logic         emit;
  logic [4:0]   units_left;
  logic         closing_left;
  logic         take;
  logic         take_message;
  logic         take_section;
  logic         take_prb;
  logic [95:0]  message_bytes;
  logic [47:0]  section_bytes;
  logic [271:0] placed;
  logic [4:0]   item_units;
  logic [271:0] kept;
  logic         pending_clock;

  logic [63:0]  beat_data;
  logic [3:0]   beat_keep;
  logic         beat_last;
  logic         out_free;
  logic         out_load;
  logic         spare_load;
  logic         out_clock;
  logic         spare_clock;
  logic         spare_valid;
  logic [63:0]  out_data;
  logic [3:0]   out_keep;
  logic         out_last;
  logic [63:0]  spare_data;
  logic [3:0]   spare_keep;
  logic         spare_last;

  // pending bytes, unit 0 goes out next
  // A message ends in its own beat, so nothing is taken behind a closing item until the
  // pending bytes are gone, and a message header always starts at unit 0. The ready does not
  // depend on the item, which keeps the path from the section unit and back short.
  assign emit         = !spare_valid && (units >= 5'd4 || (closing && units != 5'd0));
  assign units_left   = emit ? ((units >= 5'd4) ? units - 5'd4 : 5'd0) : units;
  assign closing_left = closing && units_left != 5'd0;
  assign pk_ready     = (!closing_left && units_left <= 5'd3) || swallow_now;

  assign take         = pk_valid && pk_ready;
  assign take_kept    = take && !swallow_now;
  assign take_message = take_kept && pk_kind == 2'd0;
  assign take_section = take_kept && pk_kind == 2'd1;
  assign take_prb     = take_kept && pk_kind[1];

  // cut of the symbol
  // Only the message on the stream goes on to its tlast. Whatever of a later message the
  // packer holds is dropped at the cut, with its sequence number, and every item after the
  // message's last one is taken and discarded until the cut ends.
  assign cut_start     = pk_cut && !cut_seen;
  assign stream_open   = m_axis_tvalid || mid_message;
  assign drop_later    = cut_start && (stream_open ? messages == 2'd2 : messages != 2'd0);
  assign drop_pending  = cut_start && (!stream_open || messages == 2'd2);
  assign drop_spare    = drop_later && stream_open && m_axis_tlast;
  assign swallow_start = cut_start && (!stream_open || messages == 2'd2 || end_taken);
  assign swallow_now   = swallow || swallow_start;
  assign tlast_out     = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_seen    <= 1'b0;
      mid_message <= 1'b0;
      messages    <= 2'd0;
      end_taken   <= 1'b0;
      swallow     <= 1'b0;
      keep_to_end <= 1'b0;
    end else begin
      cut_seen <= pk_cut;
      if (m_axis_tvalid && m_axis_tready) begin
        mid_message <= !m_axis_tlast;
      end
      messages <= messages + 2'(take_message) - 2'(tlast_out) - 2'(drop_later);
      if (take_message) begin
        end_taken <= 1'b0;
      end else if (take_kept && pk_last) begin
        end_taken <= 1'b1;
      end
      swallow     <= pk_cut && (swallow_now || ((keep_to_end || cut_start) && take_kept && pk_last));
      keep_to_end <= pk_cut && !swallow_now && (keep_to_end || cut_start) && !(take_kept && pk_last);
    end
  end

  // header bytes, first byte in bits 7:0
  assign message_bytes = {
    pk_data[46:45], pk_data[56:51],
    pk_data[44:41], pk_data[50:47],
    pk_data[40:33],
    7'b0001000, pk_data[32],
    8'h80,
    sequence_number,
    pk_data[23:16], pk_data[31:24],
    pk_data[7:0], pk_data[15:8],
    8'h00,
    8'h10
  };

  assign section_bytes = {8'h00, 8'h91, pk_data[29:22], pk_data[19:12],
                          pk_data[3:0], 2'b00, pk_data[21:20], pk_data[11:4]};

  assign placed = ((272'(pk_data) << {units_left[1:0], 4'd0}) & {272{take_prb}})
                | ((272'(section_bytes) << {units_left[1:0], 4'd0}) & {272{take_section}})
                | (272'(message_bytes) & {272{take_message}});

  always_comb begin
    case (pk_kind)
      2'd0:    item_units = UNITS_MESSAGE;
      2'd1:    item_units = UNITS_SECTION;
      default: item_units = UNITS_PRB;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      units           <= 5'd0;
      closing         <= 1'b0;
      sequence_number <= 8'd0;
    end else begin
      units   <= drop_pending ? 5'd0 : units_left + (take_kept ? item_units : 5'd0);
      closing <= !drop_pending && (closing_left || (take_kept && pk_last));
      if (take_message) begin
        sequence_number <= sequence_number + 8'd1;
      end else if (drop_later) begin
        sequence_number <= sequence_number - 8'd1;
      end
    end
  end

  // an item swallowed at a cut is not written, so it must not clock the register either
  assign pending_enable = emit || take_kept;

  ulfe_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (pending_enable),
    .scan_en (scan_en),
    .gclk    (pending_clock)
  );

  // Without a beat going out the register is clocked only to take an item, and then holds
  // fewer than four units, so the upper units need no hold path. The held units are masked
  // by the count because the register is not reset.
  assign pending = pending_held ^ ODD_BEATS;

  always_comb begin
    kept = pending >> 64;
    if (!emit) begin
      kept = '0;
      for (int u = 0; u < 3; u++) begin
        if (5'(u) < units) begin
          kept[16*u +: 16] = pending[16*u +: 16];
        end
      end
    end
  end

  always_ff @(posedge pending_clock) begin
    pending_held <= (kept | placed) ^ ODD_BEATS;
  end

  // reset_seen gates only the assertions below. Its initial value holds in simulation, where
  // registers and rst_n itself start at random. Synthesis drops it with the assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  hold_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                !(pending_enable && !emit && units > 5'd3));
  message_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                   !(take_message && units_left != 5'd0));
  // a message is at least six beats long, so the packer and its slice hold parts of at most two
  messages_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                    !(take_message && messages == 2'd2 && !tlast_out));

  assign beat_data = pending[63:0];
  assign beat_last = closing && units <= 5'd4;

  always_comb begin
    case (units)
      5'd1:    beat_keep = 4'h1;
      5'd2:    beat_keep = 4'h3;
      5'd3:    beat_keep = 4'h7;
      default: beat_keep = 4'hF;
    endcase
  end

  // output register slice, tready only reaches register enables
  assign emit_ok    = emit && !drop_pending;
  assign spare_ok   = spare_valid && !drop_spare;
  assign out_free   = !m_axis_tvalid || m_axis_tready;
  assign out_load   = out_free && (spare_ok || emit_ok);
  assign spare_load = !out_free && emit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      spare_valid   <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= spare_ok || emit_ok;
      spare_valid   <= 1'b0;
    end else if (drop_spare) begin
      spare_valid <= 1'b0;
    end else if (emit_ok) begin
      spare_valid <= 1'b1;
    end
  end

  // the gate also opens in reset, so that out_last takes its reset value
  ulfe_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  ulfe_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clock)
  );

  // The kit's flops only have an inverted output, so both entries hold the complement and
  // need no inverters.
  always_ff @(posedge out_clock) begin
    if (spare_ok) begin
      out_data <= spare_data;
      out_keep <= spare_keep;
    end else begin
      out_data <= ~beat_data;
      out_keep <= ~beat_keep;
    end
  end

  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      out_last <= 1'b1;
    end else begin
      out_last <= spare_ok ? spare_last : ~beat_last;
    end
  end

  assign m_axis_tdata = ~out_data;
  // bytes come in 16-bit units, so each keep bit covers a pair of bytes
  assign m_axis_tkeep = ~{{2{out_keep[3]}}, {2{out_keep[2]}}, {2{out_keep[1]}}, {2{out_keep[0]}}};
  assign m_axis_tlast = ~out_last;

  always_ff @(posedge spare_clock) begin
    spare_data <= ~beat_data;
    spare_keep <= ~beat_keep;
    spare_last <= ~beat_last;
  end

endmodule
