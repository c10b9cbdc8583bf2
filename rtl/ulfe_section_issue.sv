module ulfe_section_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         cut,
  input  logic [23:0]  ids,
  output logic         idle,

  input  logic [33:0]  cmd_head,
  input  logic [2:0]   cmd_count,
  output logic         cmd_pop,

  input  logic [1:0]   prach_newest,
  output logic [1:0]   prach_hold,
  output logic [1:0]   prach_hold_buf,

  output logic         rd_req,
  output logic [1:0]   rd_src,
  output logic         rd_buf,
  output logic [8:0]   rd_prb,
  input  logic         rd_ack,
  input  logic         rd_valid,
  input  logic [223:0] rd_data,

  output logic         pk_valid,
  output logic [1:0]   pk_kind,
  output logic         pk_last,
  output logic [223:0] pk_data,
  input  logic         pk_ready,
  output logic         pk_cut
);

  localparam int ITEM_DEPTH = 4;
  localparam int DATA_DEPTH = 3;
  localparam logic [1:0] KIND_MESSAGE = 2'd0;
  localparam logic [1:0] KIND_SECTION = 2'd1;
  localparam logic [1:0] KIND_PRB     = 2'd2;

  logic        zero_mode;
  logic        message_open;
  logic        section_active;
  logic [1:0]  section_source;
  logic        section_buffer;
  logic        section_last;
  logic [7:0]  section_left;
  logic [8:0]  section_prb;
  logic [11:0] section_id;
  logic        section_first;
  logic [2:0]  outstanding;
  logic [2:0]  branch_reads [2];

  logic        ack;
  logic        command_valid;
  logic        command_message;
  logic [1:0]  command_source;
  logic        dropping;
  logic        branch_free;
  logic        item_space;
  logic        item_room;
  logic        credit;
  logic        take_message;
  logic        take_section;
  logic        discard;
  logic        zero_push;
  logic        section_step;
  logic        final_step;

  logic        item_push;
  logic [60:0] item_in;
  logic        item_pop;
  logic [60:0] item_head;
  logic [2:0]  item_count;
  logic [1:0]  head_kind;
  logic        section_shown;
  logic        section_part;
  logic        show_fields;
  logic        item_data;
  logic        take;
  logic        data_pop;
  logic [DATA_DEPTH-1:0] data_write;
  logic [DATA_DEPTH-1:0] data_read;
  logic [DATA_DEPTH-1:0][223:0] data_entry;
  logic [223:0] data_head;
  logic [1:0]  data_count;
  logic [1:0]  source_head;

  assign ack             = rd_req && rd_ack;
  assign command_valid   = cmd_count != 3'd0;
  assign command_message = cmd_head[33];
  assign command_source  = cmd_head[30:29];

  // after a cut only the open message goes on, later commands are dropped
  assign dropping = zero_mode && !message_open;

  always_comb begin
    case (command_source)
      2'd1:    branch_free = branch_reads[0] == 3'd0;
      2'd2:    branch_free = branch_reads[1] == 3'd0;
      default: branch_free = 1'b1;
    endcase
    if (zero_mode) begin
      branch_free = 1'b1;
    end
  end

  assign item_space   = item_count != 3'(ITEM_DEPTH);
  assign item_room    = item_count <= 3'(ITEM_DEPTH - 2);
  assign credit       = 4'(data_count) + 4'(outstanding) + 4'(rd_req) < 4'(DATA_DEPTH);
  assign take_message = command_valid && command_message && !section_active && !dropping && item_space;
  assign take_section = command_valid && !command_message && !section_active && !dropping &&
                        branch_free;
  assign discard      = command_valid && !section_active && dropping;
  assign cmd_pop      = take_message || take_section || discard;
  assign zero_push    = section_active && zero_mode && item_space;
  assign section_step = ack || zero_push;
  assign final_step   = section_step && section_left == 8'd1;

  // section and message progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_mode      <= 1'b0;
      message_open   <= 1'b0;
      section_active <= 1'b0;
      rd_req         <= 1'b0;
    end else begin
      if (start) begin
        zero_mode <= 1'b0;
      end else if (cut) begin
        zero_mode <= 1'b1;
      end

      if (take_message) begin
        message_open <= 1'b1;
      end else if (final_step && section_last) begin
        message_open <= 1'b0;
      end

      if (take_section) begin
        section_active <= 1'b1;
      end else if (final_step) begin
        section_active <= 1'b0;
      end

      // a pending request is withdrawn at a cut and its PRB is sent as zeros
      if (cut || zero_mode) begin
        rd_req <= 1'b0;
      end else if (take_section) begin
        rd_req <= credit && item_room;
      end else if (!rd_req || ack) begin
        rd_req <= section_active && !final_step && credit && item_room;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_section) begin
      section_source <= command_source;
      section_buffer <= command_source == 2'd2 ? prach_newest[1] : prach_newest[0];
      section_last   <= cmd_head[31];
      section_left   <= cmd_head[28:21];
      section_prb    <= cmd_head[20:12];
      section_id     <= cmd_head[11:0];
      section_first  <= 1'b1;
    end else begin
      if (section_step) begin
        section_left  <= section_left - 8'd1;
        section_first <= 1'b0;
      end
      if (ack) begin
        section_prb <= section_prb + 9'd1;
      end
    end
  end

  assign rd_src = section_source;
  assign rd_buf = section_buffer;
  assign rd_prb = section_prb;

  // reads in flight and prach buffer holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding     <= 3'd0;
      branch_reads[0] <= 3'd0;
      branch_reads[1] <= 3'd0;
    end else begin
      outstanding     <= outstanding + 3'(ack) - 3'(rd_valid);
      branch_reads[0] <= branch_reads[0] + 3'(ack && section_source == 2'd1) -
                         3'(rd_valid && source_head == 2'd1);
      branch_reads[1] <= branch_reads[1] + 3'(ack && section_source == 2'd2) -
                         3'(rd_valid && source_head == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (take_section && command_source == 2'd1) begin
      prach_hold_buf[0] <= prach_newest[0];
    end
    if (take_section && command_source == 2'd2) begin
      prach_hold_buf[1] <= prach_newest[1];
    end
  end

  assign prach_hold[0] = (section_active && !zero_mode && section_source == 2'd1) || branch_reads[0] != 3'd0;
  assign prach_hold[1] = (section_active && !zero_mode && section_source == 2'd2) || branch_reads[1] != 3'd0;

  ulfe_section_fifo #(
    .WIDTH (2),
    .DEPTH (DATA_DEPTH)
  ) u_source_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (ack),
    .push_data (section_source),
    .pop       (rd_valid),
    .head      (source_head),
    .count     ()
  );

  // items in stream order, a PRB item with data waits for its read
  // The section header rides on the first PRB item of its section, which keeps a queue
  // entry free for the read ahead.
  always_comb begin
    item_push = 1'b0;
    item_in   = '0;
    if (take_message) begin
      item_push = 1'b1;
      item_in   = {KIND_MESSAGE, 1'b0, 1'b0, ids, cmd_head[32:0]};
    end else if (section_step) begin
      item_push = 1'b1;
      item_in   = {section_first ? KIND_SECTION : KIND_PRB, section_last && section_left == 8'd1,
                   ack, 27'd0, section_left, 1'b0, section_prb, section_id};
    end
  end

  ulfe_section_fifo #(
    .WIDTH (61),
    .DEPTH (ITEM_DEPTH)
  ) u_item_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (item_push),
    .push_data (item_in),
    .pop       (item_pop),
    .head      (item_head),
    .count     (item_count)
  );

  // PRB data in read order, each entry written through its own clock gate
  for (genvar e = 0; e < DATA_DEPTH; e++) begin : g_data
    logic         entry_clock;
    logic [223:0] value;

    ulfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (rd_valid && data_write[e]),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= rd_data;
    end

    assign data_entry[e] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write <= DATA_DEPTH'(1);
      data_read  <= DATA_DEPTH'(1);
      data_count <= 2'd0;
    end else begin
      if (rd_valid) begin
        data_write <= {data_write[DATA_DEPTH-2:0], data_write[DATA_DEPTH-1]};
      end
      if (data_pop) begin
        data_read <= {data_read[DATA_DEPTH-2:0], data_read[DATA_DEPTH-1]};
      end
      data_count <= data_count + 2'(rd_valid) - 2'(data_pop);
    end
  end

  // items go to the packer straight from the queue heads
  // A section item goes out as its header and then as its PRB. The data select also carries
  // the transfer's data flag, so header items and zero PRBs show zeros above their fields.
  assign head_kind    = item_head[60:59];
  assign section_part = head_kind == KIND_SECTION && !section_shown;
  assign show_fields  = head_kind == KIND_MESSAGE || section_part;
  assign item_data    = item_head[57] && !section_part;

  always_comb begin
    data_head = '0;
    for (int e = 0; e < DATA_DEPTH; e++) begin
      data_head = data_head | (data_entry[e] & {224{data_read[e] && item_data}});
    end
  end

  assign pk_valid = item_count != 3'd0 && (!item_data || data_count != 2'd0);
  assign pk_kind  = (head_kind == KIND_SECTION && section_shown) ? KIND_PRB : head_kind;
  assign pk_last  = item_head[58] && !section_part;
  assign pk_data  = data_head | {167'd0, item_head[56:0] & {57{show_fields}}};
  assign take     = pk_valid && pk_ready;
  assign item_pop = take && !section_part;
  assign data_pop = take && item_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section_shown <= 1'b0;
    end else if (take) begin
      section_shown <= section_part;
    end
  end

  // reset_seen gates only the assertion below. Its initial value holds in simulation, where
  // registers and rst_n itself start at random. Synthesis drops it with the assertion.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  data_overflow_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                         !(rd_valid && !data_pop && data_count == 2'(DATA_DEPTH)));

  // after a cut the queue is emptied before the next symbol, so that the packer can tell the
  // cut symbol's items from the next one's
  assign idle   = !section_active && !message_open && !rd_req && outstanding == 3'd0 &&
                  (!zero_mode || item_count == 3'd0);
  assign pk_cut = zero_mode;

endmodule
