`timescale 1ns/100fs

module ulfe_xcheck_tb;

  localparam int RESET_CYCLES = 24;
  localparam int QUIET_CYCLES = 600;
  localparam int AFTER_READ_CYCLES = 400;
  localparam int SETTLE_CYCLES = 150;
  localparam int SERVE_LIMIT = 40;
  localparam int WAIT_LIMIT = 64;
  localparam int REPORT_LIMIT = 200;
  localparam int MONITOR_REPORTS = 3;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] SYMBOL_INDEX = 12'h008;
  localparam logic [11:0] HALVING = 12'h00C;
  localparam logic [11:0] PRACH_HALVING = 12'h010;
  localparam logic [11:0] HDR_PHASE = 12'h020;
  localparam logic [11:0] HDR_PUSH = 12'h024;
  localparam logic [11:0] HDR_LEVEL = 12'h028;
  localparam logic [11:0] BANK = 12'h030;
  localparam logic [11:0] STATUS = 12'h040;
  localparam logic [11:0] IRQ_ENABLE = 12'h044;
  localparam logic [11:0] COUNTERS = 12'h080;
  localparam logic [11:0] CNT_HDR_MISSING = 12'h090;
  localparam logic [11:0] CNT_HDR_STALE = 12'h094;
  localparam logic [11:0] CORE_STATE = 12'h0A8;
  localparam logic [11:0] PRACH_CTRL = 12'h100;
  localparam logic [11:0] DESCRIPTORS = 12'h400;
  localparam int COUNTER_COUNT = 10;

  localparam logic [31:0] ID_VALUE = 32'h554C4645;
  localparam logic [31:0] STATUS_MISSING = 32'h08;

  // count 20 is slot 1, symbol 6, so the bait header below is taken at d = 0
  localparam logic [5:0] STROBE_COUNT = 6'd20;
  localparam logic [31:0] BAIT_HEADER = 32'h5A | 32'h3 << 8 | 32'h1 << 12 | 32'h6 << 18;

  // clocks and resets as in the testbench
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4444 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // inputs, idle unless a sequence drives them
  logic        fe_valid = 1'b0;
  logic        fe_sym = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;
  logic [15:0] scan_out;

  // the only slave on the bus, with an unknown hreadyout reported rather than fed back
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  ulfe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fe_valid      (fe_valid),
    .fe_i          (16'h0000),
    .fe_q          (16'h0000),
    .fe_sym        (fe_sym),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // findings
  int failures = 0;
  int sequence_failures = 0;
  int core_checked = 0;
  int hclk_checked = 0;
  string phase = "reset";

  int reported = 0;

  task automatic fail(string what);
    failures++;
    sequence_failures++;
    reported++;
    if (reported <= REPORT_LIMIT)
      $display("XCHECK FAIL %0t, %s: %s", $realtime, phase, what);
  endtask

  // cycle checks repeat, so each kind prints its first few in a sequence and the tallies the rest
  localparam int KINDS = 7;
  int monitor_reports [KINDS];

  task automatic fail_monitor(int kind, string what);
    failures++;
    sequence_failures++;
    monitor_reports[kind]++;
    if (monitor_reports[kind] <= MONITOR_REPORTS)
      $display("XCHECK FAIL %0t, %s: %s", $realtime, phase, what);
  endtask

  function automatic int unknown_bits(logic [63:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        count++;
    return count;
  endfunction

  // outputs are sampled on the falling edge before the rising edge that would use them
  localparam int TVALID = 0, TLAST = 1, SCAN_OUT = 2, HREADYOUT = 3, HRESP = 4, IRQ = 5;
  localparam int OUTPUTS = 6;

  logic    checking = 1'b0;
  logic    irq_low = 1'b1;
  logic    data_phase = 1'b0;
  bit      strict_tlast;
  int      core_reset_cycles = 0;
  int      ahb_reset_cycles = 0;
  int      unknown_cycles [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string   output_name [OUTPUTS];
  int      tdata_unknown_max = 0;
  int      tkeep_unknown_max = 0;
  int      hrdata_unknown_max = 0;

  initial begin
    output_name[TVALID] = "m_axis_tvalid";
    output_name[TLAST] = "m_axis_tlast";
    output_name[SCAN_OUT] = "scan_out";
    output_name[HREADYOUT] = "ahb_hreadyout";
    output_name[HRESP] = "ahb_hresp";
    output_name[IRQ] = "ahb_irq";
    for (int i = 0; i < OUTPUTS; i++)
      unknown_cycles[i] = 0;
  end

  function automatic bit known(logic [63:0] value, int width);
    return unknown_bits(value, width) == 0;
  endfunction

  task automatic tally(int index, logic [63:0] value, int width);
    if (!known(value, width)) begin
      if (unknown_cycles[index] == 0)
        first_unknown[index] = $realtime;
      unknown_cycles[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
      // low from the fourth cycle of a core reset, counted as the bench's stream monitor does
      if (core_reset_cycles >= 3 && m_axis_tvalid !== 1'b0)
        fail_monitor(6, $sformatf("m_axis_tvalid %b in core reset cycle %0d", m_axis_tvalid, core_reset_cycles + 1));
    end else begin
      core_reset_cycles <= 0;
    end
    if (checking) begin
      core_checked++;
      tally(TVALID, 64'(m_axis_tvalid), 1);
      tally(TLAST, 64'(m_axis_tlast), 1);
      tally(SCAN_OUT, 64'(scan_out), 16);
      if (m_axis_tvalid !== 1'b0)
        fail_monitor(TVALID, $sformatf("m_axis_tvalid %b with no symbol sent", m_axis_tvalid));
      // AXI4-Stream reads tlast only with tvalid
      if (!known(64'(m_axis_tlast), 1) && (strict_tlast || m_axis_tvalid !== 1'b0))
        fail_monitor(TLAST, $sformatf("m_axis_tlast %b with m_axis_tvalid %b", m_axis_tlast, m_axis_tvalid));
      if (scan_out !== 16'h0000)
        fail_monitor(SCAN_OUT, $sformatf("scan_out %b in functional mode", scan_out));
      if (unknown_bits(m_axis_tdata, 64) > tdata_unknown_max)
        tdata_unknown_max = unknown_bits(m_axis_tdata, 64);
      if (unknown_bits(64'(m_axis_tkeep), 8) > tkeep_unknown_max)
        tkeep_unknown_max = unknown_bits(64'(m_axis_tkeep), 8);
    end
  end

  always @(negedge hclk) begin
    if (!hresetn) begin
      ahb_reset_cycles <= ahb_reset_cycles + 1;
      if (ahb_reset_cycles >= 2 && (ahb_hreadyout !== 1'b1 || ahb_irq !== 1'b0))
        fail_monitor(6, $sformatf("hreadyout %b irq %b in hresetn cycle %0d", ahb_hreadyout, ahb_irq,
                       ahb_reset_cycles + 1));
    end else begin
      ahb_reset_cycles <= 0;
    end
    if (checking) begin
      hclk_checked++;
      tally(HREADYOUT, 64'(ahb_hreadyout), 1);
      tally(HRESP, 64'(ahb_hresp), 1);
      tally(IRQ, 64'(ahb_irq), 1);
      if (!known(64'(ahb_hreadyout), 1) || !known(64'(ahb_hresp), 1))
        fail_monitor(HREADYOUT, $sformatf("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      else if (!data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail_monitor(HRESP, $sformatf("hreadyout %b hresp %b outside a data phase", ahb_hreadyout, ahb_hresp));
      if (irq_low && ahb_irq !== 1'b0)
        fail_monitor(IRQ, $sformatf("ahb_irq %b with IRQ_ENABLE at its reset value", ahb_irq));
      else if (!known(64'(ahb_irq), 1))
        fail_monitor(IRQ, $sformatf("ahb_irq %b", ahb_irq));
      if (!data_phase && unknown_bits(64'(ahb_hrdata), 32) > hrdata_unknown_max)
        hrdata_unknown_max = unknown_bits(64'(ahb_hrdata), 32);
      data_phase <= (data_phase && ahb_hreadyout !== 1'b1) || (ahb_hsel && ahb_hready && ahb_htrans[1]);
    end
  end

  task automatic core_edge();
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic hclk_edge();
    @(posedge hclk);
    #0.2;
  endtask

  task automatic report_data(string when);
    $display("XCHECK data outputs unknown %s: m_axis_tdata %0d of 64, m_axis_tkeep %0d of 8, ahb_hrdata %0d of 32 (most in any cycle so far: %0d, %0d, %0d)",
             when, unknown_bits(m_axis_tdata, 64), unknown_bits(64'(m_axis_tkeep), 8),
             unknown_bits(64'(ahb_hrdata), 32), tdata_unknown_max, tkeep_unknown_max, hrdata_unknown_max);
  endtask

  task automatic report_outputs(string prefix, int core_cycles, int hclk_cycles);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] == 0)
        $display("XCHECK %s%s known in every cycle", prefix, output_name[i]);
      else
        $display("XCHECK %s%s unknown in %0d of %0d cycles, first at %0t", prefix, output_name[i],
                 unknown_cycles[i], i < HREADYOUT ? core_cycles : hclk_cycles, first_unknown[i]);
    end
  endtask

  // one read of ID, a register of class reg
  task automatic read_id();
    int waits = 0;
    hclk_edge();
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h000;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    hclk_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
      if (ahb_hreadyout !== 1'b0) begin
        fail($sformatf("ahb_hreadyout %b in the data phase of the ID read", ahb_hreadyout));
        break;
      end
      waits++;
      if (waits > 16) begin
        fail("ID read takes more than 16 wait states");
        break;
      end
    end
    if (ahb_hresp !== 1'b0)
      fail($sformatf("ID read: hresp %b", ahb_hresp));
    if (ahb_hrdata !== ID_VALUE)
      fail($sformatf("ID read: hrdata %h", ahb_hrdata));
    $display("XCHECK ID read: hrdata %h, hresp %b, %0d wait states", ahb_hrdata, ahb_hresp, waits);
  endtask

  // pipelined transfers
  localparam int MAX_TRANSFERS = 8;

  logic [11:0] transfer_address [MAX_TRANSFERS];
  logic        transfer_write [MAX_TRANSFERS];
  logic [31:0] transfer_data [MAX_TRANSFERS];
  logic        transfer_error [MAX_TRANSFERS];
  logic [31:0] transfer_read [MAX_TRANSFERS];
  bit          transfer_unknown [MAX_TRANSFERS];
  int          transfer_count = 0;

  task automatic queue_transfer(logic [11:0] address, logic write, logic [31:0] data = '0);
    transfer_address[transfer_count] = address;
    transfer_write[transfer_count] = write;
    transfer_data[transfer_count] = data;
    transfer_count++;
  endtask

  task automatic drive_address(int n);
    ahb_hsel = 1'b1;
    ahb_haddr = transfer_address[n];
    ahb_hwrite = transfer_write[n];
    ahb_htrans = 2'b10;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // an unknown or endless hreadyout ends the transfer with a failure, so the run goes on
  task automatic wait_ready(string what, output logic response, output logic [31:0] data,
                            output bit unknown);
    int waits = 0;
    unknown = 1'b0;
    forever begin
      @(negedge hclk);
      response = ahb_hresp;
      data = ahb_hrdata;
      if (ahb_hreadyout === 1'b1) begin
        hclk_edge();
        break;
      end
      if (ahb_hreadyout !== 1'b0) begin
        fail($sformatf("%s: hreadyout %b in the data phase", what, ahb_hreadyout));
        unknown = 1'b1;
        hclk_edge();
        break;
      end
      hclk_edge();
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("%s: more than %0d wait states", what, WAIT_LIMIT));
        break;
      end
    end
    if (!known(64'(response), 1)) begin
      fail($sformatf("%s: hresp %b", what, response));
      unknown = 1'b1;
    end
  endtask

  function automatic string answer(logic refused);
    string text;
    text = refused ? "ERROR" : "OKAY";
    return text;
  endfunction

  function automatic string describe(int n);
    string kind;
    kind = transfer_write[n] ? "write" : "read";
    return $sformatf("%s of %03h", kind, transfer_address[n]);
  endfunction

  // called 0.2 ns after an hclk edge, with the first address phase in this cycle
  task automatic run_transfers();
    logic response;
    logic [31:0] data;
    bit unknown;
    drive_address(0);
    wait_ready("address phase", response, data, unknown);
    for (int n = 0; n < transfer_count; n++) begin
      if (n + 1 < transfer_count)
        drive_address(n + 1);
      else
        drive_idle();
      ahb_hwdata = transfer_data[n];
      wait_ready(describe(n), response, data, unknown);
      transfer_unknown[n] = unknown;
      transfer_error[n] = response !== 1'b0;
      transfer_read[n] = data;
    end
    transfer_count = 0;
  endtask

  task automatic single(logic [11:0] address, logic write, logic [31:0] data, output logic refused,
                        output logic [31:0] read_data);
    hclk_edge();
    queue_transfer(address, write, data);
    run_transfers();
    refused = transfer_error[0];
    read_data = transfer_read[0];
  endtask

  // processor's view, from the transfers that were served
  logic        model_enable;
  logic [5:0]  model_index;
  logic [1:0]  model_level;
  logic [1:0]  model_bank;
  logic [31:0] model_status;
  logic [7:0]  model_irq_enable;
  int          config_writes = 0;
  int          handovers [2] = '{0, 0};
  int          pushes = 0;

  task automatic model_ahb_reset();
    model_enable = 1'b0;
    model_index = '0;
    model_level = '0;
    model_bank = '0;
    model_status = '0;
    model_irq_enable = '0;
  endtask

  task automatic model_core_reset();
    model_enable = 1'b0;
    model_level = '0;
    model_bank = '0;
  endtask

  task automatic model_served(logic [11:0] address, logic [31:0] data);
    case (address)
      CTRL: begin
        model_enable = data[0];
        config_writes++;
      end
      SYMBOL_INDEX: begin
        model_index = data[5:0];
        config_writes++;
      end
      HALVING, PRACH_HALVING, PRACH_CTRL:
        config_writes++;
      HDR_PUSH: begin
        model_level++;
        pushes++;
      end
      BANK: begin
        for (int b = 0; b < 2; b++)
          if (data[b]) begin
            if (!model_bank[b])
              handovers[b]++;
            model_bank[b] = 1'b1;
          end
      end
      STATUS:
        model_status &= ~data;
      IRQ_ENABLE:
        model_irq_enable = data[7:0];
      default: ;
    endcase
  endtask

  // the first configuration write, header push and hand-over after a release
  task automatic first_accesses(string when);
    queue_transfer(CTRL, 1'b1, 32'h1);
    queue_transfer(HDR_PUSH, 1'b1, BAIT_HEADER);
    queue_transfer(BANK, 1'b1, 32'h1);
    run_transfers();
    for (int n = 0; n < 3; n++)
      if (!transfer_error[n])
        model_served(transfer_address[n], transfer_data[n]);
    $display("XCHECK %s, first cycle after %s: CTRL %s, HDR_PUSH %s, BANK %s", phase, when,
             answer(transfer_error[0]), answer(transfer_error[1]), answer(transfer_error[2]));
  endtask

  // a core write is repeated while the AHB side sees the core in reset, and an unknown
  // response, already reported, ends the attempts
  task automatic write_served(logic [11:0] address, logic [31:0] data);
    logic refused;
    logic [31:0] read_data;
    for (int attempt = 0; attempt < SERVE_LIMIT; attempt++) begin
      single(address, 1'b1, data, refused, read_data);
      if (transfer_unknown[0])
        return;
      if (!refused) begin
        model_served(address, data);
        return;
      end
    end
    fail($sformatf("write of %03h still ERROR after %0d attempts", address, SERVE_LIMIT));
  endtask

  // a read with its unknown bits counted where the value is defined, and the value compared
  // under mask
  task automatic read_check(string name, logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                            logic [31:0] defined, output logic [31:0] value);
    logic refused;
    int unknown;
    for (int attempt = 0; attempt < SERVE_LIMIT; attempt++) begin
      single(address, 1'b0, '0, refused, value);
      if (transfer_unknown[0])
        return;
      if (!refused)
        break;
    end
    if (refused) begin
      fail($sformatf("%s read still ERROR after %0d attempts", name, SERVE_LIMIT));
      return;
    end
    unknown = unknown_bits(64'(value & defined), 32);
    if (unknown != 0)
      fail($sformatf("%s reads %b, %0d unknown bits", name, value, unknown));
    else if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h under mask %h", name, value, expected, mask));
  endtask

  task automatic check_registers(string when, bit strobe_defined = 1'b1);
    logic [31:0] value;
    $display("XCHECK %s, %s: CTRL %0d, HDR_LEVEL %0d, BANK %b expected", phase, when, model_enable, model_level,
             model_bank);
    read_check("ID", ID, ID_VALUE, '1, '1, value);
    read_check("CTRL", CTRL, 32'(model_enable), '1, '1, value);
    read_check("SYMBOL_INDEX", SYMBOL_INDEX, 32'(model_index), '1, '1, value);
    read_check("HDR_LEVEL", HDR_LEVEL, 32'(model_level), '1, '1, value);
    read_check("BANK", BANK, 32'(model_bank), '1, '1, value);
    read_check("STATUS", STATUS, model_status, '1, '1, value);
    read_check("IRQ_ENABLE", IRQ_ENABLE, 32'(model_irq_enable), '1, '1, value);
    // the count of the last strobe is known, the enable bit is defined, and so is the strobe
    // bit except after an AHB reset alone
    read_check("CORE_STATE", CORE_STATE, 32'(model_enable) << 8, strobe_defined ? 32'hFFFF_FFC0 : 32'hFFFF_FDC0, '1,
               value);
    for (int b = 0; b < 2; b++) begin
      if (!model_bank[b])
        check_descriptor_write(b);
    end
  endtask

  // a bank of the processor takes a descriptor write
  task automatic check_descriptor_write(int bank);
    logic refused;
    logic [31:0] value;
    logic [11:0] address;
    address = DESCRIPTORS + 12'(bank) * 12'h200 + 12'h1F8;
    single(address, 1'b1, 32'hC0DE_0000 | 32'(bank), refused, value);
    if (refused)
      fail($sformatf("descriptor write to bank %0d, which the processor owns: ERROR", bank));
    else
      read_check($sformatf("descriptor of bank %0d", bank), address, 32'hC0DE_0000 | 32'(bank), '1, '1, value);
  endtask

  task automatic check_counters_zero();
    logic [31:0] value;
    for (int n = 0; n < COUNTER_COUNT; n++)
      read_check($sformatf("counter %03h", COUNTERS + 12'(4 * n)), COUNTERS + 12'(4 * n), '0, '1, '1, value);
  endtask

  // enable at count 20 and strobe once with no header pushed since the reset, so that a header
  // that crossed on its own is the bait, taken at d = 0, and CNT_HDR_MISSING stays as it was
  task automatic strobe_without_header();
    logic [31:0] missing;
    logic [31:0] stale;
    logic [31:0] value;
    read_check("CNT_HDR_MISSING", CNT_HDR_MISSING, '0, '0, '1, missing);
    read_check("CNT_HDR_STALE", CNT_HDR_STALE, '0, '0, '1, stale);
    write_served(STATUS, 32'hFF);
    write_served(SYMBOL_INDEX, 32'(STROBE_COUNT));
    write_served(CTRL, 32'h1);
    repeat (SETTLE_CYCLES) core_edge();
    fe_valid = 1'b1;
    fe_sym = 1'b1;
    core_edge();
    fe_valid = 1'b0;
    fe_sym = 1'b0;
    repeat (40) core_edge();
    model_status |= STATUS_MISSING;
    read_check("CNT_HDR_MISSING after the strobe", CNT_HDR_MISSING, missing + 1, '1, '1, value);
    read_check("CNT_HDR_STALE after the strobe", CNT_HDR_STALE, stale, '1, '1, value);
    read_check("HDR_LEVEL after the strobe", HDR_LEVEL, 32'(model_level), '1, '1, value);
    read_check("STATUS after the strobe", STATUS, model_status, '1, '1, value);
    $display("XCHECK %s, STATUS after the strobe: %h", phase, value);
    read_check("CORE_STATE after the strobe", CORE_STATE, 32'h300 | 32'(STROBE_COUNT), '1, '1, value);
    hclk_edge();
    if (ahb_irq !== |(model_status[7:0] & model_irq_enable))
      fail($sformatf("ahb_irq %b with STATUS %h and IRQ_ENABLE %h", ahb_irq, model_status, model_irq_enable));
  endtask

  // an odd number of configuration writes since the last reset of both domains, both banks
  // handed over and a header queued at the reset, which takes two pushes when one would leave
  // an even count
  task automatic odd_transfers();
    logic refused;
    logic [31:0] value;
    if (config_writes % 2 == 0)
      write_served(HALVING, 32'h0F3);
    for (int b = 0; b < 2; b++)
      if (!model_bank[b])
        write_served(BANK, 32'(1 << b));
    single(HDR_PHASE, 1'b1, 32'h0000_4000, refused, value);
    if (model_level == 0)
      write_served(HDR_PUSH, BAIT_HEADER);
    if (pushes % 2 == 0)
      write_served(HDR_PUSH, BAIT_HEADER);
    $display("XCHECK %s: %0d configuration writes, %0d and %0d hand-overs of banks 0 and 1, %0d header pushes since the last reset of both domains, %0d headers queued",
             phase, config_writes, handovers[0], handovers[1], pushes, model_level);
  endtask

  task automatic begin_sequence(string name);
    phase = name;
    sequence_failures = 0;
    for (int i = 0; i < KINDS; i++)
      monitor_reports[i] = 0;
    core_checked = 0;
    hclk_checked = 0;
    for (int i = 0; i < OUTPUTS; i++)
      unknown_cycles[i] = 0;
  endtask

  task automatic end_sequence();
    report_outputs({phase, ": "}, core_checked, hclk_checked);
    $display("XCHECK %s: %0d core_clk and %0d hclk cycles checked, %0d failures", phase, core_checked, hclk_checked,
             sequence_failures);
  endtask

  task automatic both_reset_sequence(bit core_first);
    begin_sequence(core_first ? "both resets, core released first" : "both resets, AHB released first");
    hclk_edge();
    hresetn = 1'b0;
    #0.41;
    core_rst_n = 1'b0;
    repeat (16) hclk_edge();
    model_ahb_reset();
    model_core_reset();
    config_writes = 0;
    handovers = '{0, 0};
    pushes = 0;

    if (core_first) begin
      #0.63;
      core_rst_n = 1'b1;
      repeat (16) hclk_edge();
      hresetn = 1'b1;
      first_accesses("hresetn rises");
    end else begin
      hresetn = 1'b1;
      first_accesses("hresetn rises");
      repeat (4) hclk_edge();
      #0.63;
      core_rst_n = 1'b1;
      hclk_edge();
      first_accesses("core_rst_n rises");
    end

    write_served(IRQ_ENABLE, 32'hFF);
    if (!model_enable)
      write_served(CTRL, 32'h1);
    if (model_level == 0)
      write_served(HDR_PUSH, BAIT_HEADER);
    if (!model_bank[0])
      write_served(BANK, 32'h1);
    check_registers("after the accesses");
    check_counters_zero();
    repeat (SETTLE_CYCLES) core_edge();
    check_registers("settled");
    end_sequence();
  endtask

  task automatic core_reset_sequence();
    logic [31:0] value;
    begin_sequence("core reset alone");
    odd_transfers();
    hclk_edge();
    #0.41;
    core_rst_n = 1'b0;
    repeat (40) core_edge();
    hclk_edge();
    #0.63;
    core_rst_n = 1'b1;
    model_core_reset();

    // CTRL, BANK and HDR_LEVEL read 0 once the AHB side has seen the release
    read_check("CNT_SYMBOLS", COUNTERS, '0, '1, '1, value);
    check_registers("after the release");
    check_counters_zero();
    repeat (SETTLE_CYCLES) core_edge();
    check_registers("settled");
    strobe_without_header();
    end_sequence();
  endtask

  task automatic ahb_reset_sequence();
    logic [31:0] value;
    begin_sequence("AHB reset alone");
    odd_transfers();
    hclk_edge();
    hresetn = 1'b0;
    repeat (4) hclk_edge();
    hresetn = 1'b1;
    model_ahb_reset();
    write_served(IRQ_ENABLE, 32'hFF);

    // the core is disabled once it has seen the reset
    repeat (SETTLE_CYCLES) core_edge();
    check_registers("settled", 1'b0);

    // the frame opened by the strobe of the core reset sequence still waits at this reset, and
    // the reset ends it, so the strobe starts a frame and is not early
    strobe_without_header();
    end_sequence();
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    strict_tlast = $test$plusargs("strict_tlast");

    // both resets from time zero, hresetn released on an hclk edge, core_rst_n between edges
    repeat (RESET_CYCLES) core_edge();
    repeat (2) hclk_edge();
    hresetn = 1'b1;
    #0.29;
    core_rst_n = 1'b1;
    $display("XCHECK resets released at %0t", $realtime);

    // idle after the first release
    phase = "after release";
    checking = 1'b1;
    repeat (QUIET_CYCLES) core_edge();
    report_data($sformatf("after %0d cycles", QUIET_CYCLES));

    phase = "ID read";
    read_id();

    phase = "after the read";
    repeat (AFTER_READ_CYCLES) core_edge();
    report_data("at the end");
    report_outputs("", core_checked, hclk_checked);
    if (!strict_tlast)
      $display("XCHECK m_axis_tlast is judged only with m_axis_tvalid high");
    $display("XCHECK idle: %0d core_clk and %0d hclk cycles checked, %0d failures", core_checked, hclk_checked,
             failures);

    // accesses after resets
    irq_low = 1'b0;
    both_reset_sequence(1'b0);
    both_reset_sequence(1'b1);
    core_reset_sequence();
    ahb_reset_sequence();
    checking = 1'b0;

    $display("XCHECK %0d failures", failures);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
