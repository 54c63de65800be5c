// Simulation models of the kit's SLVT clock gates that the clock tree stage places as gate clones.
module icg_ASAP7_75t_model (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx1_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  icg_ASAP7_75t_model u_model (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx2_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  icg_ASAP7_75t_model u_model (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx3_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  icg_ASAP7_75t_model u_model (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx4_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  icg_ASAP7_75t_model u_model (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx5_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  icg_ASAP7_75t_model u_model (.GCLK, .ENA, .SE, .CLK);
endmodule
