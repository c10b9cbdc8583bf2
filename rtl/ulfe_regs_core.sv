module ulfe_regs_core #(
  parameter int PRACH_BRANCHES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          hresetn_sync,
  output logic                          reset_hold,
  input  logic                          reset_ack_sync,

  input  logic                          config_sync,
  output logic                          config_taken,
  input  logic                          ctrl_enable,
  input  logic [5:0]                    symbol_index,
  input  logic [11:0]                   halving,
  input  logic [7:0]                    prach_halving,
  input  logic [PRACH_BRANCHES-1:0]     prach_enable,
  input  logic [6*PRACH_BRANCHES-1:0]   prach_start,
  input  logic [4*PRACH_BRANCHES-1:0]   prach_repeat,
  input  logic [32*PRACH_BRANCHES-1:0]  prach_freq,
  input  logic [13*PRACH_BRANCHES-1:0]  prach_offset,

  input  logic [1:0]                    handover_sync,
  output logic [1:0]                    handover_taken,
  output logic [1:0]                    return_toggle,
  output logic [1:0]                    busy_flag,
  output logic [1:0]                    kept,

  input  logic [2:0]                    queue_write_sync,
  input  logic [95:0]                   queue_phase,
  input  logic [71:0]                   queue_ids,
  output logic [2:0]                    queue_read_toggle,

  input  logic                          read_sync,
  input  logic [8:0]                    read_address,
  output logic                          read_taken,
  output logic [31:0]                   read_data,

  output logic                          status_toggle,
  output logic [7:0]                    status_sent,
  input  logic                          status_ack_sync,

  output logic                          cfg_enable,
  output logic [5:0]                    cfg_symbol_index,
  output logic [11:0]                   cfg_halving,
  output logic [7:0]                    cfg_prach_halving,
  output logic [PRACH_BRANCHES-1:0]     cfg_prach_enable,
  output logic [6*PRACH_BRANCHES-1:0]   cfg_prach_start,
  output logic [4*PRACH_BRANCHES-1:0]   cfg_prach_repeat,
  output logic [32*PRACH_BRANCHES-1:0]  cfg_prach_freq,
  output logic [13*PRACH_BRANCHES-1:0]  cfg_prach_offset,
  output logic                          hreset_seen,

  output logic                          hdr_valid,
  output logic [31:0]                   hdr_phase,
  output logic [23:0]                   hdr_ids,
  input  logic                          hdr_pop,

  output logic [1:0]                    bank_owned,
  input  logic                          bank_return,
  input  logic                          bank_return_index,
  input  logic [1:0]                    bank_busy,

  output logic                          rb_req,
  output logic [6:0]                    rb_addr,
  input  logic                          rb_ack,
  input  logic [63:0]                   rb_data,

  input  logic [5:0]                    state_count,
  input  logic                          state_framing,

  input  logic                          ev_dropped_sample,
  input  logic                          ev_early,
  input  logic                          ev_dropped_symbol,
  input  logic                          ev_missing,
  input  logic                          ev_stale,
  input  logic                          ev_overrun,
  input  logic [12:0]                   ev_no_bank,
  input  logic                          ev_desc_error,
  input  logic                          ev_sent,
  input  logic                          ev_prach_done
);

  localparam int COUNTERS = 10;
  localparam int NO_BANK  = 7;

  logic        ahb_reset;
  logic        core_reset;
  logic        flush;
  logic        both_reset;
  logic [1:0]  ahb_release;

  logic        config_change;

  logic [1:0]  handover_pulse;
  logic [1:0]  returned;
  logic [1:0]  owned;

  logic [2:0]  queue_used;
  logic [1:0]  read_pointer;
  logic [1:0]  next_pointer;
  logic [1:0]  load_pointer;
  logic        pop;
  logic        head_load;

  logic        read_pending;
  logic        read_half;
  logic [31:0] state_word;
  logic [31:0] counter_value;

  logic [COUNTERS-1:0] event_pulse;
  logic [12:0]         no_bank_count;
  logic [31:0]         counter [COUNTERS];
  logic [7:0]          status_event;
  logic [7:0]          status_pending;
  logic                status_busy;

  // resets seen across the boundary
  // reset_hold stays high until the AHB side has acknowledged it, so that a reset
  // shorter than an hclk period is still seen there
  assign ahb_reset  = !hresetn_sync;
  assign core_reset = !rst_n || reset_hold;
  assign both_reset = core_reset && ahb_reset;

  // A toggle that the AHB side clears in the last hclk cycle of its reset reaches the core
  // together with the release, so ownership and the header queue stay flushed for two more
  // cycles and take it as no hand-over and no header.
  always_ff @(posedge clk) begin
    ahb_release <= {ahb_release[0], hresetn_sync};
  end

  assign flush = core_reset || ahb_reset || ahb_release != 2'b11;

  // The set does not wait for a clock edge, because core_rst_n may come while core_clk is
  // stopped and the AHB side must still see it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else if (reset_ack_sync) begin
      reset_hold <= 1'b0;
    end
  end

  // configuration copies
  always_ff @(posedge clk) begin
    config_taken <= config_sync;
  end

  assign config_change = config_sync != config_taken;

  always_ff @(posedge clk) begin
    if (ahb_reset || core_reset) begin
      cfg_enable <= 1'b0;
    end else if (config_change) begin
      cfg_enable <= ctrl_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_reset) begin
      cfg_symbol_index  <= 6'd0;
      cfg_halving       <= 12'hFFF;
      cfg_prach_halving <= 8'hFF;
      cfg_prach_enable  <= '0;
      cfg_prach_start   <= '0;
      cfg_prach_repeat  <= '0;
      cfg_prach_freq    <= '0;
      cfg_prach_offset  <= '0;
    end else if (config_change) begin
      cfg_symbol_index  <= symbol_index;
      cfg_halving       <= halving;
      cfg_prach_halving <= prach_halving;
      cfg_prach_enable  <= prach_enable;
      cfg_prach_start   <= prach_start;
      cfg_prach_repeat  <= prach_repeat;
      cfg_prach_freq    <= prach_freq;
      cfg_prach_offset  <= prach_offset;
    end
  end

  // held from an AHB reset until the core is enabled again
  always_ff @(posedge clk) begin
    if (ahb_reset) begin
      hreset_seen <= 1'b1;
    end else if (!rst_n) begin
      hreset_seen <= 1'b0;
    end else if (config_change && ctrl_enable && !core_reset) begin
      hreset_seen <= 1'b0;
    end
  end

  // bank ownership
  always_ff @(posedge clk) begin
    handover_taken <= handover_sync;
  end

  assign handover_pulse = handover_sync ^ handover_taken;
  assign returned       = {bank_return && bank_return_index, bank_return && !bank_return_index} & owned;

  always_ff @(posedge clk) begin
    if (flush) begin
      owned <= 2'b00;
    end else begin
      owned <= (owned & ~returned) | handover_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (both_reset) begin
      return_toggle <= 2'b00;
    end else begin
      return_toggle <= return_toggle ^ returned;
    end
  end

  // a bank that a message reads at an AHB reset is kept until the message ends
  always_ff @(posedge clk) begin
    if (core_reset) begin
      kept <= 2'b00;
    end else if (ahb_reset) begin
      kept <= (kept | owned) & bank_busy;
    end else begin
      kept <= kept & bank_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_flag <= 2'b00;
    end else begin
      busy_flag <= bank_busy;
    end
  end

  assign bank_owned = owned | kept;

  // header queue head
  assign queue_used   = queue_write_sync ^ queue_read_toggle;
  assign pop          = hdr_pop && hdr_valid;
  assign next_pointer = read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
  assign load_pointer = pop ? next_pointer : read_pointer;
  assign head_load    = (pop || !hdr_valid) && queue_used[load_pointer];

  always_ff @(posedge clk) begin
    if (flush) begin
      queue_read_toggle <= queue_write_sync;
      read_pointer      <= 2'd0;
      hdr_valid         <= 1'b0;
    end else begin
      if (pop) begin
        queue_read_toggle[read_pointer] <= !queue_read_toggle[read_pointer];
        read_pointer                    <= next_pointer;
      end
      if (pop || !hdr_valid) begin
        hdr_valid <= queue_used[load_pointer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      hdr_phase <= queue_phase[32*load_pointer +: 32];
      hdr_ids   <= queue_ids[24*load_pointer +: 24];
    end
  end

  // counters
  // a turn of dropped or freed symbols can find several without their banks at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {ev_prach_done, ev_desc_error, ev_no_bank != 13'd0, ev_overrun, ev_stale, ev_missing,
                      ev_dropped_symbol, ev_early, ev_dropped_sample, ev_sent};
    end
  end

  always_ff @(posedge clk) begin
    no_bank_count <= ev_no_bank;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n) begin
        counter[index] <= 32'd0;
      end else if (event_pulse[index]) begin
        counter[index] <= counter[index] + (index == NO_BANK ? 32'(no_bank_count) : 32'd1);
      end
    end
  end

  assign state_word = {22'd0, state_framing, cfg_enable, 2'd0, state_count};

  always_comb begin
    counter_value = state_word;
    for (int index = 0; index < COUNTERS; index++) begin
      if (read_address[3:0] == 4'(index)) begin
        counter_value = counter[index];
      end
    end
  end

  // counter and descriptor reads
  assign read_pending = read_sync != read_taken;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rb_req <= 1'b0;
    end else if (rb_req) begin
      rb_req <= !rb_ack;
    end else if (read_pending && read_address[8]) begin
      rb_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rb_req && read_pending && read_address[8]) begin
      rb_addr   <= read_address[7:1];
      read_half <= read_address[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && !read_address[8]) begin
      read_data <= counter_value;
    end else if (rb_req && rb_ack) begin
      read_data <= read_half ? rb_data[63:32] : rb_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (both_reset) begin
      read_taken <= 1'b0;
    end else if ((read_pending && !read_address[8]) || (rb_req && rb_ack)) begin
      read_taken <= read_sync;
    end
  end

  // status events, sent in batches so that none is lost while one is in flight
  assign status_event = {event_pulse[9], event_pulse[8], event_pulse[7], event_pulse[5], event_pulse[4],
                         event_pulse[1], event_pulse[2] || event_pulse[3], event_pulse[6]};
  assign status_busy  = status_toggle != status_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pending <= 8'h00;
    end else if (!status_busy && status_pending != 8'h00) begin
      status_pending <= status_event;
    end else begin
      status_pending <= status_pending | status_event;
    end
  end

  // the batch is emptied with the toggle, so that a clear which the AHB side sees as a batch
  // after its own reset has ended sets no flag
  always_ff @(posedge clk) begin
    if (both_reset) begin
      status_sent   <= 8'h00;
      status_toggle <= 1'b0;
    end else if (!status_busy && status_pending != 8'h00) begin
      status_sent   <= status_pending;
      status_toggle <= !status_toggle;
    end
  end

endmodule
