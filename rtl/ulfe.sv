module ulfe #(
  parameter int PRACH_BRANCHES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        fe_valid,
  input  logic [15:0] fe_i,
  input  logic [15:0] fe_q,
  input  logic        fe_sym,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int B = PRACH_BRANCHES;

  // core reset
  logic rst_n;

  ulfe_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (rst_n)
  );

  // configuration, headers, banks
  logic        cfg_enable;
  logic [5:0]  cfg_symbol_index;
  logic [11:0] cfg_halving;
  logic [7:0]  cfg_prach_halving;
  logic [B-1:0]    cfg_prach_enable;
  logic [6*B-1:0]  cfg_prach_start;
  logic [4*B-1:0]  cfg_prach_repeat;
  logic [32*B-1:0] cfg_prach_freq;
  logic [13*B-1:0] cfg_prach_offset;
  logic        hdr_valid;
  logic [31:0] hdr_phase;
  logic [23:0] hdr_ids;
  logic        hdr_pop;
  logic [1:0]  bank_owned;
  logic        bank_return;
  logic        bank_return_index;
  logic [1:0]  bank_busy;
  logic        desc_wen;
  logic [6:0]  desc_waddr;
  logic [63:0] desc_wdata;
  logic [63:0] desc_wmask;
  logic        rb_req;
  logic [6:0]  rb_addr;
  logic        rb_ack;
  logic [63:0] rb_data;
  logic        hreset_seen;
  logic [5:0]  state_count;
  logic        state_framing;

  // events
  logic ev_dropped_sample;
  logic ev_early;
  logic ev_dropped_symbol;
  logic ev_missing;
  logic ev_stale;
  logic ev_overrun;
  logic [12:0] ev_no_bank;
  logic ev_desc_error;
  logic ev_sent;
  logic ev_prach_done;

  // input to transform and branches
  logic        fft_valid;
  logic [14:0] fft_i;
  logic [14:0] fft_q;
  logic        fft_first;
  logic [11:0] fft_mask;
  logic        phase_valid;
  logic [31:0] phase_word;
  logic        raw_valid;
  logic [14:0] raw_i;
  logic [14:0] raw_q;
  logic        raw_start;
  logic [5:0]  raw_count;
  logic        meta_valid;
  logic        meta_dropped;
  logic        meta_bad;
  logic        meta_header;
  logic [5:0]  meta_count;
  logic [23:0] meta_ids;

  // transform to store
  logic        bin_valid;
  logic [14:0] bin_i;
  logic [14:0] bin_q;
  logic        bin_first;
  logic        bin_last;
  logic        comp_valid;
  logic [14:0] comp_i;
  logic [14:0] comp_q;
  logic        comp_first;
  logic        comp_last;

  // store and sections
  logic         sym_ready;
  logic [1:0]   sym_due;
  logic         sym_release;
  logic         overrun;
  logic         rd_req;
  logic [1:0]   rd_src;
  logic         rd_buf;
  logic [8:0]   rd_prb;
  logic         rd_ack;
  logic         rd_valid;
  logic [223:0] rd_data;
  logic         pk_valid;
  logic [1:0]   pk_kind;
  logic         pk_last;
  logic [223:0] pk_data;
  logic         pk_ready;
  logic         pk_cut;

  // prach
  logic [B-1:0]    dec_valid;
  logic [15*B-1:0] dec_i;
  logic [15*B-1:0] dec_q;
  logic [B-1:0]    dec_first;
  logic [B-1:0]    dec_last;
  logic [B-1:0]    prach_complete;
  logic [B-1:0]    prach_newest;
  logic [1:0]      prach_hold;
  logic [1:0]      prach_hold_buf;
  logic [B-1:0]    prach_hold_used;
  logic [B-1:0]    prach_hold_buf_used;
  logic            pr_wr_req;
  logic            pr_wr_branch;
  logic            pr_wr_buf;
  logic [3:0]      pr_wr_prb;
  logic [223:0]    pr_wr_data;
  logic            pr_wr_ack;
  logic [1:0]      prach_complete_all;
  logic [1:0]      prach_newest_all;

  ulfe_regs #(
    .PRACH_BRANCHES (B)
  ) u_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .clk                (core_clk),
    .rst_n              (rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_irq            (ahb_irq),
    .cfg_enable         (cfg_enable),
    .cfg_symbol_index   (cfg_symbol_index),
    .cfg_halving        (cfg_halving),
    .cfg_prach_halving  (cfg_prach_halving),
    .cfg_prach_enable   (cfg_prach_enable),
    .cfg_prach_start    (cfg_prach_start),
    .cfg_prach_repeat   (cfg_prach_repeat),
    .cfg_prach_freq     (cfg_prach_freq),
    .cfg_prach_offset   (cfg_prach_offset),
    .hdr_valid          (hdr_valid),
    .hdr_phase          (hdr_phase),
    .hdr_ids            (hdr_ids),
    .hdr_pop            (hdr_pop),
    .bank_owned         (bank_owned),
    .bank_return        (bank_return),
    .bank_return_index  (bank_return_index),
    .bank_busy          (bank_busy),
    .desc_wen           (desc_wen),
    .desc_waddr         (desc_waddr),
    .desc_wdata         (desc_wdata),
    .desc_wmask         (desc_wmask),
    .rb_req             (rb_req),
    .rb_addr            (rb_addr),
    .rb_ack             (rb_ack),
    .rb_data            (rb_data),
    .hreset_seen        (hreset_seen),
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

  ulfe_input u_input (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .fe_valid          (fe_valid),
    .fe_i              (fe_i),
    .fe_q              (fe_q),
    .fe_sym            (fe_sym),
    .cfg_enable        (cfg_enable),
    .cfg_symbol_index  (cfg_symbol_index),
    .cfg_halving       (cfg_halving),
    .hreset_seen       (hreset_seen),
    .hdr_valid         (hdr_valid),
    .hdr_phase         (hdr_phase),
    .hdr_ids           (hdr_ids),
    .hdr_pop           (hdr_pop),
    .fft_valid         (fft_valid),
    .fft_i             (fft_i),
    .fft_q             (fft_q),
    .fft_first         (fft_first),
    .fft_mask          (fft_mask),
    .phase_valid       (phase_valid),
    .phase_word        (phase_word),
    .raw_valid         (raw_valid),
    .raw_i             (raw_i),
    .raw_q             (raw_q),
    .raw_start         (raw_start),
    .raw_count         (raw_count),
    .meta_valid        (meta_valid),
    .meta_dropped      (meta_dropped),
    .meta_bad          (meta_bad),
    .meta_header       (meta_header),
    .meta_count        (meta_count),
    .meta_ids          (meta_ids),
    .ev_dropped_sample (ev_dropped_sample),
    .ev_early          (ev_early),
    .ev_dropped_symbol (ev_dropped_symbol),
    .ev_missing        (ev_missing),
    .ev_stale          (ev_stale),
    .state_count       (state_count),
    .state_framing     (state_framing)
  );

  // the transform and its phase queue are cleared from an AHB reset until the re-enable,
  // which discards the symbols in them
  logic transform_rst_n;

  always_ff @(posedge core_clk) begin
    transform_rst_n <= rst_n && !hreset_seen;
  end

  ulfe_fft u_fft (
    .clk       (core_clk),
    .rst_n     (transform_rst_n),
    .scan_en   (scan_en),
    .in_valid  (fft_valid),
    .in_i      (fft_i),
    .in_q      (fft_q),
    .in_first  (fft_first),
    .in_mask   (fft_mask),
    .out_valid (bin_valid),
    .out_i     (bin_i),
    .out_q     (bin_q),
    .out_first (bin_first),
    .out_last  (bin_last)
  );

  ulfe_phase_comp u_phase_comp (
    .clk         (core_clk),
    .rst_n       (transform_rst_n),
    .scan_en     (scan_en),
    .phase_valid (phase_valid),
    .phase_word  (phase_word),
    .in_valid    (bin_valid),
    .in_i        (bin_i),
    .in_q        (bin_q),
    .in_first    (bin_first),
    .in_last     (bin_last),
    .out_valid   (comp_valid),
    .out_i       (comp_i),
    .out_q       (comp_q),
    .out_first   (comp_first),
    .out_last    (comp_last)
  );

  ulfe_reorder u_reorder (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (comp_valid),
    .in_i         (comp_i),
    .in_q         (comp_q),
    .in_first     (comp_first),
    .in_last      (comp_last),
    .sym_ready    (sym_ready),
    .sym_due      (sym_due),
    .sym_release  (sym_release),
    .overrun      (overrun),
    .rd_req       (rd_req),
    .rd_src       (rd_src),
    .rd_buf       (rd_buf),
    .rd_prb       (rd_prb),
    .rd_ack       (rd_ack),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .pr_wr_req    (pr_wr_req),
    .pr_wr_branch (pr_wr_branch),
    .pr_wr_buf    (pr_wr_buf),
    .pr_wr_prb    (pr_wr_prb),
    .pr_wr_data   (pr_wr_data),
    .pr_wr_ack    (pr_wr_ack),
    .ev_overrun   (ev_overrun)
  );

  // absent branches never complete a buffer
  assign prach_complete_all  = 2'(prach_complete);
  assign prach_newest_all    = 2'(prach_newest);
  assign prach_hold_used     = prach_hold[B-1:0];
  assign prach_hold_buf_used = prach_hold_buf[B-1:0];

  ulfe_section u_section (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .meta_valid        (meta_valid),
    .meta_dropped      (meta_dropped),
    .meta_bad          (meta_bad),
    .meta_header       (meta_header),
    .meta_count        (meta_count),
    .meta_ids          (meta_ids),
    .sym_ready         (sym_ready),
    .sym_due           (sym_due),
    .overrun           (overrun),
    .sym_release       (sym_release),
    .rd_req            (rd_req),
    .rd_src            (rd_src),
    .rd_buf            (rd_buf),
    .rd_prb            (rd_prb),
    .rd_ack            (rd_ack),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .prach_complete    (prach_complete_all),
    .prach_newest      (prach_newest_all),
    .prach_hold        (prach_hold),
    .prach_hold_buf    (prach_hold_buf),
    .hclk              (hclk),
    .desc_wen          (desc_wen),
    .desc_waddr        (desc_waddr),
    .desc_wdata        (desc_wdata),
    .desc_wmask        (desc_wmask),
    .rb_req            (rb_req),
    .rb_addr           (rb_addr),
    .rb_ack            (rb_ack),
    .rb_data           (rb_data),
    .bank_owned        (bank_owned),
    .bank_return       (bank_return),
    .bank_return_index (bank_return_index),
    .bank_busy         (bank_busy),
    .hreset_seen       (hreset_seen),
    .pk_valid          (pk_valid),
    .pk_kind           (pk_kind),
    .pk_last           (pk_last),
    .pk_data           (pk_data),
    .pk_ready          (pk_ready),
    .pk_cut            (pk_cut),
    .ev_sent           (ev_sent),
    .ev_no_bank        (ev_no_bank),
    .ev_desc_error     (ev_desc_error)
  );

  ulfe_packer u_packer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pk_valid      (pk_valid),
    .pk_kind       (pk_kind),
    .pk_last       (pk_last),
    .pk_data       (pk_data),
    .pk_ready      (pk_ready),
    .pk_cut        (pk_cut),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // prach branches
  for (genvar branch = 0; branch < B; branch++) begin : g_branch
    ulfe_prach_branch u_branch (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .raw_valid  (raw_valid),
      .raw_i      (raw_i),
      .raw_q      (raw_q),
      .raw_start  (raw_start),
      .raw_count  (raw_count),
      .cfg_enable (cfg_prach_enable[branch]),
      .cfg_start  (cfg_prach_start[6*branch +: 6]),
      .cfg_repeat (cfg_prach_repeat[4*branch +: 4]),
      .cfg_freq   (cfg_prach_freq[32*branch +: 32]),
      .cfg_offset (cfg_prach_offset[13*branch +: 13]),
      .dec_valid  (dec_valid[branch]),
      .dec_i      (dec_i[15*branch +: 15]),
      .dec_q      (dec_q[15*branch +: 15]),
      .dec_first  (dec_first[branch]),
      .dec_last   (dec_last[branch])
    );
  end

  ulfe_prach_fft #(
    .BRANCHES (B)
  ) u_prach_fft (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dec_valid      (dec_valid),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .cfg_halving    (cfg_prach_halving),
    .prach_hold     (prach_hold_used),
    .prach_hold_buf (prach_hold_buf_used),
    .pr_wr_req      (pr_wr_req),
    .pr_wr_branch   (pr_wr_branch),
    .pr_wr_buf      (pr_wr_buf),
    .pr_wr_prb      (pr_wr_prb),
    .pr_wr_data     (pr_wr_data),
    .pr_wr_ack      (pr_wr_ack),
    .prach_complete (prach_complete),
    .prach_newest   (prach_newest),
    .ev_prach_done  (ev_prach_done)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
