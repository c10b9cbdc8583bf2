module ulfe_section (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         meta_valid,
  input  logic         meta_dropped,
  input  logic         meta_bad,
  input  logic         meta_header,
  input  logic [5:0]   meta_count,
  input  logic [23:0]  meta_ids,

  input  logic         sym_ready,
  input  logic [1:0]   sym_due,
  input  logic         overrun,
  output logic         sym_release,

  output logic         rd_req,
  output logic [1:0]   rd_src,
  output logic         rd_buf,
  output logic [8:0]   rd_prb,
  input  logic         rd_ack,
  input  logic         rd_valid,
  input  logic [223:0] rd_data,

  input  logic [1:0]   prach_complete,
  input  logic [1:0]   prach_newest,
  output logic [1:0]   prach_hold,
  output logic [1:0]   prach_hold_buf,

  input  logic         hclk,
  input  logic         desc_wen,
  input  logic [6:0]   desc_waddr,
  input  logic [63:0]  desc_wdata,
  input  logic [63:0]  desc_wmask,

  input  logic         rb_req,
  input  logic [6:0]   rb_addr,
  output logic         rb_ack,
  output logic [63:0]  rb_data,

  input  logic [1:0]   bank_owned,
  output logic         bank_return,
  output logic         bank_return_index,
  output logic [1:0]   bank_busy,

  input  logic         hreset_seen,

  output logic         pk_valid,
  output logic [1:0]   pk_kind,
  output logic         pk_last,
  output logic [223:0] pk_data,
  input  logic         pk_ready,
  output logic         pk_cut,

  output logic         ev_sent,
  output logic [12:0]  ev_no_bank,
  output logic         ev_desc_error
);

  localparam int DROPS = 13;

  typedef enum logic {
    S_IDLE,
    S_SEND
  } section_state_t;

  typedef struct packed {
    logic [DROPS-1:0] count;
    logic             first;
    logic             both;
  } drops_t;

  section_state_t state;
  logic [1:0]  ready_count;
  logic [1:0]  freed_count;
  logic        symbol_bank;
  logic [23:0] symbol_ids;
  logic        released;
  logic        cut_seen;
  logic        spacing;
  logic        second_pending;
  logic        second_bank;

  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;

  // frame records, each with the dropped symbols that come ahead of it
  logic        frame_push;
  logic        drop_push;
  drops_t      tail;
  drops_t      tail_left;
  drops_t      tail_next;
  logic [41:0] record;
  logic [2:0]  record_level;
  logic        record_bad;
  logic        record_header;
  logic        record_bank;
  drops_t      record_drops;
  logic        record_drops_taken;
  logic        record_owned;

  // turns that wait for the ones before them, folded into a run
  logic        run_any;
  logic        run_first;
  logic        run_both;
  logic [1:0]  run_banks;
  logic        item_valid;
  drops_t      item;
  logic [1:0]  item_banks;
  logic [1:0]  union_banks;
  logic [1:0]  appear;
  logic [DROPS-1:0] merge_no_bank;

  logic        head_batch;
  logic        tail_batch;
  logic        head_frame;
  logic        frame_ready;
  logic        frame_freed;
  logic        frame_unsent;
  logic        batch_merge;
  logic        frame_merge;
  logic        merge;
  logic        turn_open;
  logic        run_turn;
  logic        frame_turn;
  logic        send;
  logic        first_owned;
  logic        second_owned;
  logic        cut;
  logic        finish;
  logic        free_waiting;

  // frames from before an AHB reset, whose stores are given back unsent
  logic        records_rst_n;
  logic [1:0]  stale_due;
  logic        stale_ready;
  logic        stale_release;
  logic        ready_kept;

  logic        walk_busy;
  logic        cmd_push;
  logic [33:0] cmd_data;
  logic        cmd_pop;
  logic [33:0] cmd_head;
  logic [2:0]  cmd_count;
  logic        issue_idle;

  // descriptor memory
  ulfe_regfile_128x64 u_desc (
    .wclk  (hclk),
    .wen   (desc_wen),
    .waddr (desc_waddr),
    .wdata (desc_wdata),
    .wmask (desc_wmask),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data)
  );

  // dropped symbols after the newest frame
  assign frame_push = meta_valid && !meta_dropped;
  assign drop_push  = meta_valid && meta_dropped;
  assign tail_left  = tail_batch ? '0 : tail;

  always_comb begin
    tail_next = frame_push ? '0 : tail_left;
    if (drop_push) begin
      tail_next.count = tail_left.count + 1'b1;
      tail_next.first = tail_left.count == '0 ? meta_count[0] : tail_left.first;
      tail_next.both  = tail_left.count != '0 && (tail_left.both || tail_left.first != meta_count[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hreset_seen) begin
      tail <= '0;
    end else begin
      tail <= tail_next;
    end
  end

  // symbol records, cleared by an AHB reset with every frame in flight
  assign records_rst_n = rst_n && !hreset_seen;

  ulfe_section_fifo #(
    .WIDTH (42),
    .DEPTH (4)
  ) u_record_fifo (
    .clk       (clk),
    .rst_n     (records_rst_n),
    .scan_en   (scan_en),
    .push      (frame_push),
    .push_data ({meta_bad, meta_header, meta_count[0], meta_ids, tail_left}),
    .pop       (frame_merge || frame_turn),
    .head      (record),
    .count     (record_level)
  );

  assign record_bad    = record[41];
  assign record_header = record[40];
  assign record_bank   = record[39];
  assign record_drops  = record[14:0];
  assign record_owned  = bank_owned[record_bank];

  always_ff @(posedge clk) begin
    if (!records_rst_n || frame_merge || frame_turn) begin
      record_drops_taken <= 1'b0;
    end else if (head_batch && batch_merge) begin
      record_drops_taken <= 1'b1;
    end
  end

  // next turn in strobe order: the head frame's dropped symbols, the head frame, then the tail
  assign head_batch  = record_level != 3'd0 && record_drops.count != '0 && !record_drops_taken;
  assign tail_batch  = record_level == 3'd0 && tail.count != '0;
  assign head_frame  = record_level != 3'd0 && !head_batch;
  assign frame_ready = head_frame && ready_count != 2'd0 && !overrun;
  assign frame_freed = freed_count != 2'd0;

  // A turn that sends nothing joins the run at once, so that behind a symbol held by tready
  // only the run and the frames that may still be sent are waiting.
  assign frame_unsent = frame_freed || record_bad || !record_header || hreset_seen;
  assign batch_merge  = head_batch || tail_batch;
  assign frame_merge  = frame_ready && frame_unsent;
  assign merge        = batch_merge || frame_merge;

  assign turn_open  = state == S_IDLE && !spacing && !second_pending;
  assign run_turn   = turn_open && run_any && !merge && !hreset_seen;
  assign frame_turn = turn_open && !run_any && frame_ready && !frame_unsent;
  assign send       = frame_turn && record_owned;

  assign cut    = state == S_SEND && !cut_seen && (overrun || hreset_seen);
  assign finish = state == S_SEND && !walk_busy && cmd_count == 3'd0 && issue_idle;

  // an overrun that finds no symbol to cut frees the store from the frame waiting in it,
  // and that frame is not sent when its turn comes
  assign free_waiting = overrun && !cut && ready_count > freed_count;

  // Within a run only the first turn of each bank finds it owned, so every later turn counts
  // as a symbol without its bank when it joins.
  always_comb begin
    item_valid = 1'b1;
    item.count = DROPS'(1);
    item.first = record_bank;
    item.both  = 1'b0;
    if (head_batch) begin
      item = record_drops;
    end else if (tail_batch) begin
      item = tail;
    end else if (!frame_merge) begin
      item_valid = 1'b0;
    end
  end

  assign run_banks     = !run_any ? 2'b00 : run_both ? 2'b11 : run_first ? 2'b10 : 2'b01;
  assign item_banks    = item.both ? 2'b11 : item.first ? 2'b10 : 2'b01;
  assign union_banks   = run_banks | item_banks;
  assign appear        = 2'(union_banks[0] && !run_banks[0]) + 2'(union_banks[1] && !run_banks[1]);
  assign merge_no_bank = hreset_seen || !item_valid ? '0 : item.count - DROPS'(appear);

  assign first_owned  = bank_owned[run_first];
  assign second_owned = run_both && bank_owned[!run_first];

  always_ff @(posedge clk) begin
    if (!records_rst_n) begin
      run_any   <= 1'b0;
      run_first <= 1'b0;
      run_both  <= 1'b0;
    end else if (merge) begin
      run_any   <= 1'b1;
      run_first <= run_any ? run_first : item.first;
      run_both  <= union_banks == 2'b11;
    end else if (run_turn) begin
      run_any <= 1'b0;
    end
  end

  // The transform is cleared at an AHB reset, but the frames already in the store still
  // become ready. Their count is taken until the re-enable, and each of them is given back
  // when it is ready, as is one that holds the store at the reset.
  assign stale_ready   = sym_ready && (hreset_seen || stale_due != 2'd0);
  assign stale_release = stale_ready || (hreset_seen && ready_count > freed_count);
  assign ready_kept    = sym_ready && !stale_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_due <= 2'd0;
    end else if (hreset_seen) begin
      stale_due <= sym_due;
    end else if (stale_ready) begin
      stale_due <= stale_due - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!records_rst_n) begin
      ready_count <= 2'd0;
      freed_count <= 2'd0;
    end else begin
      ready_count <= ready_count + 2'(ready_kept) - 2'(frame_merge || frame_turn);
      freed_count <= freed_count + 2'(free_waiting) - 2'(frame_merge && frame_freed);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= S_IDLE;
      released          <= 1'b0;
      cut_seen          <= 1'b0;
      spacing           <= 1'b0;
      second_pending    <= 1'b0;
      bank_busy         <= 2'b00;
      sym_release       <= 1'b0;
      bank_return       <= 1'b0;
      bank_return_index <= 1'b0;
      ev_sent           <= 1'b0;
      ev_no_bank        <= '0;
    end else begin
      sym_release    <= free_waiting || (frame_merge && !frame_freed) || (frame_turn && !send)
                        || stale_release;
      bank_return    <= 1'b0;
      ev_sent        <= 1'b0;
      ev_no_bank     <= merge_no_bank;
      // spacing so that bank_owned shows a return before the next turn
      spacing        <= run_turn || second_pending || finish;
      second_pending <= 1'b0;

      // the run returns its banks in the order of their first turns
      if (run_turn) begin
        bank_return       <= first_owned || second_owned;
        bank_return_index <= first_owned ? run_first : !run_first;
        second_pending    <= first_owned && second_owned;
        second_bank       <= !run_first;
        ev_no_bank        <= hreset_seen ? '0 : DROPS'(!first_owned) + DROPS'(run_both && !second_owned);
      end
      if (second_pending) begin
        bank_return       <= 1'b1;
        bank_return_index <= second_bank;
      end
      if (frame_turn && !send) begin
        ev_no_bank <= DROPS'(1);
      end

      case (state)
        S_IDLE: begin
          if (send) begin
            state                  <= S_SEND;
            symbol_bank            <= record_bank;
            symbol_ids             <= record[38:15];
            released               <= 1'b0;
            cut_seen               <= 1'b0;
            bank_busy[record_bank] <= 1'b1;
          end
        end

        // the store is given back at once on a cut, the bank only when the walk ends
        S_SEND: begin
          if (cut) begin
            cut_seen <= 1'b1;
          end
          if ((cut || finish) && !released) begin
            sym_release <= 1'b1;
            released    <= 1'b1;
          end
          // the bank may have gone back to the processor with an AHB reset meanwhile
          if (finish) begin
            state             <= S_IDLE;
            bank_return       <= bank_owned[symbol_bank];
            bank_return_index <= symbol_bank;
            bank_busy         <= 2'b00;
            ev_sent           <= !cut && !cut_seen;
          end
        end
      endcase
    end
  end

  ulfe_section_walk u_walk (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (send),
    .bank           (record_bank),
    .stop           (cut),
    .prach_complete (prach_complete),
    .busy           (walk_busy),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .rb_req         (rb_req),
    .rb_addr        (rb_addr),
    .rb_ack         (rb_ack),
    .rb_data        (rb_data),
    .cmd_count      (cmd_count),
    .cmd_push       (cmd_push),
    .cmd_data       (cmd_data),
    .ev_desc_error  (ev_desc_error)
  );

  ulfe_section_fifo #(
    .WIDTH (34),
    .DEPTH (4)
  ) u_cmd_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (cmd_push),
    .push_data (cmd_data),
    .pop       (cmd_pop),
    .head      (cmd_head),
    .count     (cmd_count)
  );

  ulfe_section_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (send),
    .cut            (cut),
    .ids            (symbol_ids),
    .idle           (issue_idle),
    .cmd_head       (cmd_head),
    .cmd_count      (cmd_count),
    .cmd_pop        (cmd_pop),
    .prach_newest   (prach_newest),
    .prach_hold     (prach_hold),
    .prach_hold_buf (prach_hold_buf),
    .rd_req         (rd_req),
    .rd_src         (rd_src),
    .rd_buf         (rd_buf),
    .rd_prb         (rd_prb),
    .rd_ack         (rd_ack),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .pk_valid       (pk_valid),
    .pk_kind        (pk_kind),
    .pk_last        (pk_last),
    .pk_data        (pk_data),
    .pk_ready       (pk_ready),
    .pk_cut         (pk_cut)
  );

  // reset_seen gates only the assertions below. Its initial value holds in simulation, where
  // registers and rst_n itself start at random. Synthesis drops it with the assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  // one frame holds the store and a freed one joins the run at once, and a padding gives at
  // most 4,096 dropped symbols
  ready_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                 !(ready_kept && ready_count == 2'd3 && !(frame_merge || frame_turn)));
  freed_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                 !(free_waiting && freed_count == 2'd3));
  drops_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                 !(drop_push && tail_left.count == '1));

endmodule
