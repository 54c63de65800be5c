// Register bank whose bits synthesis keeps apart, for copies of a control that drives a wide datapath.
module icu_fanout_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Synthesis keeps this module until the logic is mapped, so bits with equal
  // inputs are not merged into one flop.
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
