module ulfe_bfp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [359:0] in_data,
  output logic         out_valid,
  output logic [223:0] out_data
);

  logic [5:0]   high_bits;
  logic [6:0]   shift;
  logic         stage_clk;
  logic         out_clk;
  logic         stage_valid;
  logic [359:0] stage_data;
  logic [6:0]   stage_shift;
  logic [2:0]   stage_exponent;
  logic [215:0] stream;
  logic [223:8] out_data_n;
  logic [2:0]   out_exponent_n;

  // exponent search over the 24 values
  always_comb begin
    high_bits = '0;
    for (int n = 0; n < 24; n++) begin
      high_bits = high_bits | (in_data[15*n+8 +: 6] ^ {6{in_data[15*n+14]}});
    end
  end

  always_comb begin
    casez (high_bits)
      6'b1?????: shift = 7'b1000000;
      6'b01????: shift = 7'b0100000;
      6'b001???: shift = 7'b0010000;
      6'b0001??: shift = 7'b0001000;
      6'b00001?: shift = 7'b0000100;
      6'b000001: shift = 7'b0000010;
      default:   shift = 7'b0000001;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid   <= stage_valid;
    end
  end

  ulfe_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  ulfe_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (stage_valid),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // the values are registered with their one-hot exponent, and the mantissas are selected
  // in the second cycle
  always_ff @(posedge stage_clk) begin
    stage_data     <= in_data;
    stage_shift    <= shift;
    stage_exponent <= {|shift[6:4], |{shift[6], shift[3:2]}, |{shift[5], shift[3], shift[1]}};
  end

  // mantissas, first value in the top bits
  always_comb begin
    stream = '0;
    for (int n = 0; n < 24; n++) begin
      for (int e = 0; e < 7; e++) begin
        stream[215-9*n -: 9] = stream[215-9*n -: 9] | (stage_data[15*n+e +: 9] & {9{stage_shift[e]}});
      end
    end
  end

  // the output holds until the next result, so a caller can wait for a write slot
  // it is stored inverted, so that the flops' inverted outputs drive the port directly
  // the exponent byte's bits 7:3 are zero by the U-plane format, so they are no register
  always_ff @(posedge out_clk) begin
    out_exponent_n <= ~stage_exponent;
    for (int k = 1; k < 28; k++) begin
      out_data_n[8*k +: 8] <= ~stream[223-8*k -: 8];
    end
  end

  assign out_data = {~out_data_n, 5'd0, ~out_exponent_n};

endmodule
