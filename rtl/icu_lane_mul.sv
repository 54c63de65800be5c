// Two-stage 20x20 signed multiplier of the solver lane.
module icu_lane_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        keep,               // product counts; zero otherwise
  input  logic [19:0] a,
  input  logic [19:0] b,
  input  logic        negate,
  input  logic        shift,              // product times 2^7
  output logic [43:0] product
);

  // BOOTH DIGITS
  // Radix-4 digits of b. Negating the product flips the sign of every digit,
  // which is exact even for b = -2^19.
  localparam logic [39:0] SIGN_CONSTANT = 40'h55_5560_0000;  // -sum 2^(21+2i)

  logic [20:0] b_ext;
  logic [9:0]  digit_one;
  logic [9:0]  digit_two;
  logic [9:0]  digit_neg;
  logic [21:0] partial [10];
  logic [39:0] rows [11];

  assign b_ext = {b, 1'b0};

  for (genvar i = 0; i < 10; i++) begin : g_digit
    logic [2:0] triple;
    logic [21:0] magnitude;

    assign triple = b_ext[2*i +: 3];
    assign digit_one[i] = triple[1] ^ triple[0];
    assign digit_two[i] = (triple == 3'b100) || (triple == 3'b011);
    assign digit_neg[i] = triple[2] ^ negate;

    assign magnitude = digit_one[i] ? {{2{a[19]}}, a}
                     : digit_two[i] ? {a[19], a, 1'b0}
                     : 22'd0;

    assign partial[i] = magnitude ^ {22{digit_neg[i]}};

    // Inverted sign bit; the constant row restores the sign extension.
    assign rows[i] = 40'({~partial[i][21], partial[i][20:0]}) << (2 * i);
  end

  logic [39:0] correction;

  always_comb begin
    correction = SIGN_CONSTANT;
    for (int i = 0; i < 10; i++) begin
      correction[2*i] = digit_neg[i];
    end
  end

  assign rows[10] = correction;

  // CARRY-SAVE TREE
  function automatic logic [79:0] compress(input logic [39:0] x, input logic [39:0] y, input logic [39:0] z);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [39:0] level1 [8];
  logic [39:0] level2 [6];
  logic [39:0] level3 [4];
  logic [39:0] level4 [3];
  logic [39:0] level5 [2];

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign level1[6] = rows[9];
  assign level1[7] = rows[10];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);

  // STAGE 1 REGISTER
  logic [39:0] sum_q;
  logic [39:0] carry_q;
  logic        keep_q;
  logic        shift_q;

  always_ff @(posedge clk) begin
    sum_q   <= level5[0];
    carry_q <= level5[1];
    shift_q <= shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      keep_q <= 1'b0;
    end else begin
      keep_q <= keep;
    end
  end

  // STAGE 2: FINAL ADD AND SHIFT
  logic [39:0] total;
  logic [43:0] extended;

  assign total = sum_q + carry_q;
  assign extended = {{4{total[39]}}, total};

  always_ff @(posedge clk) begin
    if (!keep_q) begin
      product <= '0;
    end else if (shift_q) begin
      product <= extended << 7;
    end else begin
      product <= extended;
    end
  end

endmodule
