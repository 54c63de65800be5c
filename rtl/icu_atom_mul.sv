// Signed 32 by unsigned 19 bit multiplier reduced to a carry-save pair, the first of two stages.
// With negate set the pair holds the negated product.
module icu_atom_mul (
  input  logic signed [31:0] multiplicand,
  input  logic        [18:0] multiplier,
  input  logic               negate,
  output logic        [51:0] sum,        // sum + carry is the (negated) product modulo 2^52
  output logic        [51:0] carry
);

  localparam int WIDTH = 52;
  localparam int DIGITS = 10;

  // BOOTH ROWS
  // Digit i of the multiplier takes bits 2i+1, 2i and 2i-1 and selects 0, 1
  // or 2 times the multiplicand, inverted when negative. Negate flips the
  // sign of every digit, so the rows add up to the negated product; a zero
  // digit then gives an all-ones row whose +1 cancels it. The row sign is
  // stored inverted and a constant row removes the offset, so no row needs
  // sign extension. The +1 of each negative row goes in a row of its own.
  logic [20:0]      digit_bits;
  logic [WIDTH-1:0] rows [DIGITS + 2];
  logic [33:0]      wide;

  assign digit_bits = {1'b0, multiplier, 1'b0};
  assign wide = {{2{multiplicand[31]}}, multiplicand};

  always_comb begin
    logic [WIDTH-1:0] negatives;
    logic [WIDTH-1:0] offset;

    negatives = '0;
    offset = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic        negative;
      logic        one;
      logic        two;
      logic [33:0] magnitude;
      logic [33:0] row;

      negative = digit_bits[2*i+2] ^ negate;
      one = digit_bits[2*i+1] ^ digit_bits[2*i];
      two = (digit_bits[2*i+2] & ~digit_bits[2*i+1] & ~digit_bits[2*i])
          | (~digit_bits[2*i+2] & digit_bits[2*i+1] & digit_bits[2*i]);
      magnitude = ({34{one}} & wide) | ({34{two}} & {wide[32:0], 1'b0});
      row = magnitude ^ {34{negative}};
      rows[i] = WIDTH'({~row[33], row[32:0]}) << (2 * i);
      negatives[2*i] = negative;
      offset = offset - (WIDTH'(1) << (33 + 2 * i));
    end
    rows[DIGITS] = negatives;
    rows[DIGITS+1] = offset;
  end

  // CARRY-SAVE TREE
  // Twelve rows reduce to two through five levels of 3:2 counters.
  logic [WIDTH-1:0] level1 [8];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];

  for (genvar k = 0; k < 4; k++) begin : g_level1
    assign level1[2*k] = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
    assign level1[2*k+1] = majority(rows[3*k], rows[3*k+1], rows[3*k+2]) << 1;
  end

  for (genvar k = 0; k < 2; k++) begin : g_level2
    assign level2[2*k] = level1[3*k] ^ level1[3*k+1] ^ level1[3*k+2];
    assign level2[2*k+1] = majority(level1[3*k], level1[3*k+1], level1[3*k+2]) << 1;
  end

  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  for (genvar k = 0; k < 2; k++) begin : g_level3
    assign level3[2*k] = level2[3*k] ^ level2[3*k+1] ^ level2[3*k+2];
    assign level3[2*k+1] = majority(level2[3*k], level2[3*k+1], level2[3*k+2]) << 1;
  end

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = majority(level3[0], level3[1], level3[2]) << 1;
  assign level4[2] = level3[3];

  assign sum = level4[0] ^ level4[1] ^ level4[2];
  assign carry = majority(level4[0], level4[1], level4[2]) << 1;

  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                input logic [WIDTH-1:0] z);
    majority = (x & y) | (x & z) | (y & z);
  endfunction

endmodule
