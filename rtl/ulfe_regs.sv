module ulfe_regs #(
  parameter int PRACH_BRANCHES = 2
) (
  input  logic                          hclk,
  input  logic                          hresetn,
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [2:0]                    ahb_hburst,
  input  logic [3:0]                    ahb_hprot,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_irq,

  output logic                          cfg_enable,
  output logic [5:0]                    cfg_symbol_index,
  output logic [11:0]                   cfg_halving,
  output logic [7:0]                    cfg_prach_halving,
  output logic [PRACH_BRANCHES-1:0]     cfg_prach_enable,
  output logic [6*PRACH_BRANCHES-1:0]   cfg_prach_start,
  output logic [4*PRACH_BRANCHES-1:0]   cfg_prach_repeat,
  output logic [32*PRACH_BRANCHES-1:0]  cfg_prach_freq,
  output logic [13*PRACH_BRANCHES-1:0]  cfg_prach_offset,

  output logic                          hdr_valid,
  output logic [31:0]                   hdr_phase,
  output logic [23:0]                   hdr_ids,
  input  logic                          hdr_pop,

  output logic [1:0]                    bank_owned,
  input  logic                          bank_return,
  input  logic                          bank_return_index,
  input  logic [1:0]                    bank_busy,

  output logic                          desc_wen,
  output logic [6:0]                    desc_waddr,
  output logic [63:0]                   desc_wdata,
  output logic [63:0]                   desc_wmask,

  output logic                          rb_req,
  output logic [6:0]                    rb_addr,
  input  logic                          rb_ack,
  input  logic [63:0]                   rb_data,

  output logic                          hreset_seen,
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

  // hclk side, held for the core
  logic                          config_toggle;
  logic                          ctrl_enable;
  logic [5:0]                    symbol_index;
  logic [11:0]                   halving;
  logic [7:0]                    prach_halving;
  logic [PRACH_BRANCHES-1:0]     prach_enable;
  logic [6*PRACH_BRANCHES-1:0]   prach_start;
  logic [4*PRACH_BRANCHES-1:0]   prach_repeat;
  logic [32*PRACH_BRANCHES-1:0]  prach_freq;
  logic [13*PRACH_BRANCHES-1:0]  prach_offset;
  logic [1:0]                    handover_toggle;
  logic [2:0]                    queue_write_toggle;
  logic [95:0]                   queue_phase;
  logic [71:0]                   queue_ids;
  logic                          read_toggle;
  logic [8:0]                    read_address;
  logic                          status_ack;
  logic                          core_reset_ack;

  // core side, held for hclk
  logic                          reset_hold;
  logic                          config_taken;
  logic [1:0]                    handover_taken;
  logic [1:0]                    return_toggle;
  logic [1:0]                    busy_flag;
  logic [1:0]                    kept;
  logic [2:0]                    queue_read_toggle;
  logic                          read_taken;
  logic [31:0]                   read_data;
  logic                          status_toggle;
  logic [7:0]                    status_sent;

  // synchronized into hclk
  logic                          config_ack;
  logic [1:0]                    handover_ack;
  logic [1:0]                    return_sync;
  logic [1:0]                    busy_sync;
  logic [1:0]                    kept_sync;
  logic [2:0]                    queue_read_sync;
  logic                          read_ack;
  logic                          status_sync;
  logic                          core_reset_sync;

  // synchronized into the core
  logic                          hresetn_sync;
  logic                          reset_ack_sync;
  logic                          config_sync;
  logic [1:0]                    handover_sync;
  logic [2:0]                    queue_write_sync;
  logic                          read_sync;
  logic                          status_ack_sync;

  ulfe_regs_ahb #(
    .PRACH_BRANCHES (PRACH_BRANCHES)
  ) u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_irq            (ahb_irq),
    .config_toggle      (config_toggle),
    .config_ack         (config_ack),
    .ctrl_enable        (ctrl_enable),
    .symbol_index       (symbol_index),
    .halving            (halving),
    .prach_halving      (prach_halving),
    .prach_enable       (prach_enable),
    .prach_start        (prach_start),
    .prach_repeat       (prach_repeat),
    .prach_freq         (prach_freq),
    .prach_offset       (prach_offset),
    .handover_toggle    (handover_toggle),
    .handover_ack       (handover_ack),
    .return_sync        (return_sync),
    .busy_sync          (busy_sync),
    .kept_sync          (kept_sync),
    .queue_write_toggle (queue_write_toggle),
    .queue_phase        (queue_phase),
    .queue_ids          (queue_ids),
    .queue_read_sync    (queue_read_sync),
    .read_toggle        (read_toggle),
    .read_address       (read_address),
    .read_ack           (read_ack),
    .read_data          (read_data),
    .status_sync        (status_sync),
    .status_sent        (status_sent),
    .status_ack         (status_ack),
    .core_reset_sync    (core_reset_sync),
    .core_reset_ack     (core_reset_ack),
    .desc_wen           (desc_wen),
    .desc_waddr         (desc_waddr),
    .desc_wdata         (desc_wdata),
    .desc_wmask         (desc_wmask)
  );

  ulfe_regs_core #(
    .PRACH_BRANCHES (PRACH_BRANCHES)
  ) u_core (
    .clk                (clk),
    .rst_n              (rst_n),
    .hresetn_sync       (hresetn_sync),
    .reset_hold         (reset_hold),
    .reset_ack_sync     (reset_ack_sync),
    .config_sync        (config_sync),
    .config_taken       (config_taken),
    .ctrl_enable        (ctrl_enable),
    .symbol_index       (symbol_index),
    .halving            (halving),
    .prach_halving      (prach_halving),
    .prach_enable       (prach_enable),
    .prach_start        (prach_start),
    .prach_repeat       (prach_repeat),
    .prach_freq         (prach_freq),
    .prach_offset       (prach_offset),
    .handover_sync      (handover_sync),
    .handover_taken     (handover_taken),
    .return_toggle      (return_toggle),
    .busy_flag          (busy_flag),
    .kept               (kept),
    .queue_write_sync   (queue_write_sync),
    .queue_phase        (queue_phase),
    .queue_ids          (queue_ids),
    .queue_read_toggle  (queue_read_toggle),
    .read_sync          (read_sync),
    .read_address       (read_address),
    .read_taken         (read_taken),
    .read_data          (read_data),
    .status_toggle      (status_toggle),
    .status_sent        (status_sent),
    .status_ack_sync    (status_ack_sync),
    .cfg_enable         (cfg_enable),
    .cfg_symbol_index   (cfg_symbol_index),
    .cfg_halving        (cfg_halving),
    .cfg_prach_halving  (cfg_prach_halving),
    .cfg_prach_enable   (cfg_prach_enable),
    .cfg_prach_start    (cfg_prach_start),
    .cfg_prach_repeat   (cfg_prach_repeat),
    .cfg_prach_freq     (cfg_prach_freq),
    .cfg_prach_offset   (cfg_prach_offset),
    .hreset_seen        (hreset_seen),
    .hdr_valid          (hdr_valid),
    .hdr_phase          (hdr_phase),
    .hdr_ids            (hdr_ids),
    .hdr_pop            (hdr_pop),
    .bank_owned         (bank_owned),
    .bank_return        (bank_return),
    .bank_return_index  (bank_return_index),
    .bank_busy          (bank_busy),
    .rb_req             (rb_req),
    .rb_addr            (rb_addr),
    .rb_ack             (rb_ack),
    .rb_data            (rb_data),
    .state_count        (state_count),
    .state_framing      (state_framing),
    .ev_dropped_sample  (ev_dropped_sample),
    .ev_early           (ev_early),
    .ev_dropped_symbol  (ev_dropped_symbol),
    .ev_missing         (ev_missing),
    .ev_stale           (ev_stale),
    .ev_overrun         (ev_overrun),
    .ev_no_bank         (ev_no_bank),
    .ev_desc_error      (ev_desc_error),
    .ev_sent            (ev_sent),
    .ev_prach_done      (ev_prach_done)
  );

  // into hclk
  ulfe_sync u_core_reset_sync (
    .clk      (hclk),
    .async_in (reset_hold),
    .sync_out (core_reset_sync)
  );

  ulfe_sync u_config_ack_sync (
    .clk      (hclk),
    .async_in (config_taken),
    .sync_out (config_ack)
  );

  ulfe_sync #(.WIDTH(2)) u_handover_ack_sync (
    .clk      (hclk),
    .async_in (handover_taken),
    .sync_out (handover_ack)
  );

  ulfe_sync #(.WIDTH(2)) u_return_sync (
    .clk      (hclk),
    .async_in (return_toggle),
    .sync_out (return_sync)
  );

  ulfe_sync #(.WIDTH(2)) u_busy_sync (
    .clk      (hclk),
    .async_in (busy_flag),
    .sync_out (busy_sync)
  );

  ulfe_sync #(.WIDTH(2)) u_kept_sync (
    .clk      (hclk),
    .async_in (kept),
    .sync_out (kept_sync)
  );

  ulfe_sync #(.WIDTH(3)) u_queue_read_sync (
    .clk      (hclk),
    .async_in (queue_read_toggle),
    .sync_out (queue_read_sync)
  );

  ulfe_sync u_read_ack_sync (
    .clk      (hclk),
    .async_in (read_taken),
    .sync_out (read_ack)
  );

  ulfe_sync u_status_sync (
    .clk      (hclk),
    .async_in (status_toggle),
    .sync_out (status_sync)
  );

  // into the core
  ulfe_sync u_hresetn_sync (
    .clk      (clk),
    .async_in (hresetn),
    .sync_out (hresetn_sync)
  );

  ulfe_sync u_reset_ack_sync (
    .clk      (clk),
    .async_in (core_reset_ack),
    .sync_out (reset_ack_sync)
  );

  ulfe_sync u_config_sync (
    .clk      (clk),
    .async_in (config_toggle),
    .sync_out (config_sync)
  );

  ulfe_sync #(.WIDTH(2)) u_handover_sync (
    .clk      (clk),
    .async_in (handover_toggle),
    .sync_out (handover_sync)
  );

  ulfe_sync #(.WIDTH(3)) u_queue_write_sync (
    .clk      (clk),
    .async_in (queue_write_toggle),
    .sync_out (queue_write_sync)
  );

  ulfe_sync u_read_sync (
    .clk      (clk),
    .async_in (read_toggle),
    .sync_out (read_sync)
  );

  ulfe_sync u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

endmodule
