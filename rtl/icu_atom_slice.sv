// Stage 2 of the atom update unit for one coordinate: kick and scatter sums and the pair difference.
module icu_atom_slice #(
  parameter int ENTRIES = 4
) (
  input  logic [51:0]           term_sum,
  input  logic [51:0]           term_carry,
  input  logic                  take_back,      // exact tie with an odd result
  input  logic [2:0]            take_high,      // copies of take_back for a product that is not negated
  input  logic [1:0]            neg,            // copies for the halves of the rounding constant
  input  logic [5:0]            kick,           // copies for the halves of pos, vel and w
  input  logic [4*ENTRIES-1:0]  select,         // copies for the halves of pos and vel, by entry
  input  logic [31:0]           read_pos,
  input  logic [31:0]           read_vel,
  input  logic [32*ENTRIES-1:0] entry_pos,
  input  logic [32*ENTRIES-1:0] entry_vel,
  output logic [31:0]           sum_first,      // velocity result
  output logic [31:0]           sum_second,     // position result
  output logic [19:0]           difference      // entry 0 position less the read position, saturated
);

  // BASE SELECT
  // Each 16-bit half takes its kick and select from a flop of its own.
  logic [31:0] base_pos;
  logic [31:0] base_vel;
  logic [31:0] base_vel_kick;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      base_pos[16*h +: 16] = read_pos[16*h +: 16] & {16{kick[h]}};
      base_vel[16*h +: 16] = read_vel[16*h +: 16] & {16{kick[2+h]}};
      base_vel_kick[16*h +: 16] = read_vel[16*h +: 16] & {16{kick[4+h]}};
      for (int e = 0; e < ENTRIES; e++) begin
        base_pos[16*h +: 16] |= entry_pos[32*e + 16*h +: 16] & {16{select[4*e+h]}};
        base_vel[16*h +: 16] |= entry_vel[32*e + 16*h +: 16] & {16{select[4*e+2+h]}};
      end
    end
  end

  // ACCUMULATE
  // Rounding adds half and then takes one back on an exact tie with an odd
  // result. A negated product enters with half less one, so the tie then
  // adds one instead.
  logic [51:0] constant;
  logic [51:0] adjust;
  logic [51:0] base_v;
  logic [51:0] base_x;
  logic [51:0] base_w;
  logic [51:0] row_a;
  logic [51:0] row_b;
  logic [51:0] first_a;
  logic [51:0] first_b;
  logic [51:0] second_a;
  logic [51:0] second_b;
  logic [51:0] second_c;
  logic [51:0] second_d;
  logic [51:0] total_first;
  logic [51:0] total_second;

  assign constant = {32'd0, ~neg[0], {9{neg[0]}}, {10{neg[1]}}};
  assign adjust = {{11{take_high[2]}}, {10{take_high[1]}}, {10{take_high[0]}}, take_back, 20'd0};
  assign base_v = {base_vel, 20'd0};
  assign base_x = {base_pos, 20'd0};
  assign base_w = {base_vel_kick, 20'd0};

  assign {row_b, row_a} = compress(term_sum, term_carry, constant | adjust);

  assign {first_b, first_a} = compress(row_a, row_b, base_v);
  assign total_first = first_a + first_b;

  assign {second_b, second_a} = compress(row_a, row_b, base_x);
  assign {second_d, second_c} = compress(second_a, second_b, base_w);
  assign total_second = second_c + second_d;

  assign sum_first = total_first[51:20];
  assign sum_second = total_second[51:20];

  // PAIR DIFFERENCE
  logic [31:0] full;

  assign full = entry_pos[31:0] - read_pos;
  assign difference = (full[31:19] == {13{full[31]}}) ? full[19:0]
                    : (full[31] ? 20'h80000 : 20'h7ffff);

  function automatic logic [103:0] compress(input logic [51:0] x, input logic [51:0] y,
                                            input logic [51:0] z);
    logic [51:0] sum;
    logic [51:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

endmodule
