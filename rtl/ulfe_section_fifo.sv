module ulfe_section_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int CW = $clog2(DEPTH) + 1;

  logic                        push_clock;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // Entries shift in on a push, so the oldest sits at count - 1 and no entry needs a write
  // select. The kit's flops only have an inverted output, so every other entry holds the
  // complement and the shift needs no inverters.
  ulfe_clock_gate u_push_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (push_clock)
  );

  always_ff @(posedge push_clock) begin
    entries <= {~entries[DEPTH-2:0], push_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + CW'(push) - CW'(pop);
    end
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (count == CW'(e + 1)) begin
        head = entries[e] ^ {WIDTH{e % 2 == 1}};
      end
    end
  end

  // reset_seen gates only the assertions below. Its initial value holds in simulation, where
  // registers and rst_n itself start at random. Synthesis drops it with the assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  // a push into a full queue or a pop from an empty one is a caller error
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && count == CW'(DEPTH)));
  underflow_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && count == 0));

endmodule
