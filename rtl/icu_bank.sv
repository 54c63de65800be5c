// Vector bank with its write port selection.
module icu_bank #(
  parameter int BANK      = 0,
  parameter int NUM_LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,            // read only by the checks

  input  logic                    rd_en,
  input  logic [6:0]              rd_addr,
  output logic [63:0]             rd_data,

  input  logic [NUM_LANES-1:0]    lane_wr_en,
  input  logic [NUM_LANES*3-1:0]  lane_wr_bank,
  input  logic [NUM_LANES*7-1:0]  lane_wr_addr,
  input  logic [NUM_LANES*64-1:0] lane_wr_data,
  input  logic [NUM_LANES*64-1:0] lane_wr_mask,

  input  logic                    cfg_we,
  input  logic [2:0]              cfg_bank,
  input  logic [6:0]              cfg_addr,
  input  logic [63:0]             cfg_data
);

  localparam logic [2:0] BANK_INDEX = 3'(BANK);

  // LANE WRITE SELECT
  logic        lane_we;
  logic [6:0]  lane_addr;
  logic [63:0] lane_data;
  logic [63:0] lane_mask;

  if (BANK < NUM_LANES) begin : g_own
    assign lane_we   = lane_wr_en[BANK] && lane_wr_bank[BANK*3 +: 3] == BANK_INDEX;
    assign lane_addr = lane_wr_addr[BANK*7 +: 7];
    assign lane_data = lane_wr_data[BANK*64 +: 64];
    assign lane_mask = lane_wr_mask[BANK*64 +: 64];

    // Inputs this bank never reads end in a dangling reduction, which keeps
    // the lint quiet and is removed by synthesis.
    logic unused_lanes;
    assign unused_lanes = ^{rst, lane_wr_en, lane_wr_bank, lane_wr_addr, lane_wr_data, lane_wr_mask};
  end else begin : g_spare
    // A spare bank is written by at most one lane in a cycle, so an AND-OR select is enough.
    logic [NUM_LANES-1:0] hit;

    always_comb begin
      lane_addr = '0;
      lane_data = '0;
      lane_mask = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        hit[lane] = lane_wr_en[lane] && lane_wr_bank[lane*3 +: 3] == BANK_INDEX;
        lane_addr |= {7{hit[lane]}} & lane_wr_addr[lane*7 +: 7];
        lane_data |= {64{hit[lane]}} & lane_wr_data[lane*64 +: 64];
        lane_mask |= {64{hit[lane]}} & lane_wr_mask[lane*64 +: 64];
      end
    end

    assign lane_we = |hit;

    logic unused_reset;
    assign unused_reset = rst;

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (!rst) begin
        assert ((hit & (hit - NUM_LANES'(1))) == '0);
      end
    end
`endif
  end

  // CONFIGURATION WRITE
  // Configuration writes come only while no pass runs, so they never meet a lane write.
  logic        cfg_hit;
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic [63:0] wr_mask;

  assign cfg_hit = cfg_we && cfg_bank == BANK_INDEX;
  assign wr_en   = cfg_hit || lane_we;
  assign wr_addr = cfg_hit ? cfg_addr : lane_addr;
  assign wr_data = cfg_hit ? cfg_data : lane_data;
  assign wr_mask = cfg_hit ? '1 : lane_mask;

  // CHECKS
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(cfg_hit && lane_we));
    end
  end
`endif

  // RAM
  icu_ram_bank u_ram (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask)
  );

endmodule
