// Bank read crossbar between the solver lanes and the vector banks.
module icu_xbar #(
  parameter int NUM_LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [NUM_LANES-1:0]    req,
  input  logic [NUM_LANES*3-1:0]  req_bank,
  input  logic [NUM_LANES*7-1:0]  req_addr,

  output logic [7:0]              bank_rd_en,
  output logic [55:0]             bank_rd_addr,
  input  logic [511:0]            bank_rd_data,

  output logic [NUM_LANES*64-1:0] lane_rd_data,
  output logic                    collision
);

  // BANK ARBITRATION
  // The lowest-numbered requesting lane gives the address. The winner is a
  // one-hot vector feeding an AND-OR select to keep the path shallow.
  logic [NUM_LANES-1:0] hit [8];
  logic [NUM_LANES-1:0] winner [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      assign hit[bank][lane] = req[lane] && req_bank[lane*3 +: 3] == 3'(bank);
    end

    assign winner[bank] = hit[bank] & ~(hit[bank] - NUM_LANES'(1));

    always_comb begin
      bank_rd_addr[bank*7 +: 7] = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        bank_rd_addr[bank*7 +: 7] |= {7{winner[bank][lane]}} & req_addr[lane*7 +: 7];
      end
    end

    assign bank_rd_en[bank] = |hit[bank];
  end

  // COLLISION
  // Two requesting lanes on one bank with different addresses.
  logic collision_next;

  always_comb begin
    collision_next = 1'b0;
    for (int first = 0; first < NUM_LANES; first++) begin
      for (int second = 0; second < NUM_LANES; second++) begin
        if (first < second) begin
          collision_next |= req[first] && req[second]
                            && req_bank[first*3 +: 3] == req_bank[second*3 +: 3]
                            && req_addr[first*7 +: 7] != req_addr[second*7 +: 7];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      collision <= 1'b0;
    end else begin
      collision <= collision_next;
    end
  end

  // DATA SELECT
  // The bank select moves with the RAM read and steers the 8:1 select of the
  // next cycle into the lane output register.
  logic [63:0] bank_word [8];
  logic [NUM_LANES-1:0][2:0] select;

  for (genvar bank = 0; bank < 8; bank++) begin : g_word
    assign bank_word[bank] = bank_rd_data[bank*64 +: 64];
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_select
    always_ff @(posedge clk) begin
      select[lane] <= req_bank[lane*3 +: 3];
      lane_rd_data[lane*64 +: 64] <= bank_word[select[lane]];
    end
  end

endmodule
