// Reset synchronizer with a staged port reset.
module icu_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic port_rst
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // Only stage1 samples the asynchronous pin. These flops take no reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // The port reset asserts one edge before the logic reset and releases one edge after it.
  assign rst = !stage3;
  assign port_rst = !(stage2 & stage3 & stage4);

endmodule
