// Writeback of the solver lane: rounding, saturation, normalisation and seed.
module icu_lane_wb (
  input  logic        clk,
  input  logic [43:0] acc,
  input  logic [6:0]  shift,                // s + 20, 1 to 64
  output logic [19:0] rounded,              // sat20(rne(acc, s))
  output logic [19:0] mantissa,             // norm2
  output logic [6:0]  exponent,             // norm2
  output logic [19:0] seed,                 // seed of the norm2 mantissa
  output logic [19:0] window_mantissa,      // norm1 mantissa of a positive acc, at once
  input  logic        norm1_take,
  output logic [19:0] norm1_mantissa,       // norm1 of the acc taken a cycle earlier
  output logic [6:0]  norm1_exponent
);

  localparam logic [19:0] SOLVER_MAX = 20'h7FFFF;
  localparam logic [19:0] SOLVER_MIN = 20'h80000;

  // LEADING ONE
  // One-hot leading one of the magnitude (ones' complement for negative
  // values), then an AND-OR select of the 20 accumulator bits below it.
  logic        negative;
  logic [43:0] magnitude;
  logic [43:0] above;
  logic [43:0] leading;
  logic [5:0]  position;
  logic [19:0] window;
  logic [43:0] low_or;
  logic        tail;
  logic        acc_zero;
  logic        magnitude_zero;

  assign negative = acc[43];
  assign magnitude = acc ^ {44{negative}};
  assign acc_zero = (acc == 44'd0);
  assign magnitude_zero = (magnitude == 44'd0);

  // Log-depth OR of every bit above (or at and below) each position.
  function automatic logic [43:0] or_above(input logic [43:0] bits);
    logic [43:0] spread;
    spread = bits >> 1;
    for (int distance = 1; distance < 44; distance = distance * 2) begin
      spread = spread | (spread >> distance);
    end
    return spread;
  endfunction

  function automatic logic [43:0] or_below(input logic [43:0] bits);
    logic [43:0] spread;
    spread = bits;
    for (int distance = 1; distance < 44; distance = distance * 2) begin
      spread = spread | (spread << distance);
    end
    return spread;
  endfunction

  assign above = or_above(magnitude);

  assign leading = magnitude & ~above;

  always_comb begin
    position = '0;
    for (int j = 0; j < 44; j++) begin
      position |= {6{leading[j]}} & 6'(j);
    end
  end

  always_comb begin
    window = '0;
    for (int k = 0; k < 20; k++) begin
      for (int j = 0; j < 44; j++) begin
        if (j - 19 + k >= 0) begin
          window[k] |= leading[j] & acc[j-19+k];
        end
      end
    end
  end

  // OR of the accumulator bits below the window, for the norm1 rounding of
  // negative values.
  assign low_or = or_below(acc);

  always_comb begin
    tail = window[1] | window[0];
    for (int j = 20; j < 44; j++) begin
      tail |= leading[j] & low_or[j-20];
    end
  end

  // ROUNDING
  // The accumulator is taken times 2^20 so that left shifts down to s = -19
  // become right shifts. Range and sticky come from the prefix ORs above, so
  // only the shifter and the increment sit in series with the accumulator.
  logic [64:0] shifted;
  logic [19:0] quotient;
  logic [63:0] magnitude_from;
  logic [63:0] below_or;
  logic        round_bit;
  logic        sticky;
  logic        fits;
  logic        round_up;

  assign shifted = $signed({acc, 21'b0}) >>> shift;
  assign quotient = shifted[20:1];
  assign round_bit = shifted[0];

  assign magnitude_from = {20'd0, above | magnitude};
  assign below_or = {{20{low_or[43]}}, low_or};
  assign fits = !magnitude_from[6'(shift - 7'd1)];
  assign sticky = (shift >= 7'd22) && below_or[6'(shift - 7'd22)];
  assign round_up = round_bit && (sticky || quotient[0]);

  always_comb begin
    if (!fits) begin
      rounded = negative ? SOLVER_MIN : SOLVER_MAX;
    end else if (round_up && quotient == SOLVER_MAX) begin
      rounded = SOLVER_MAX;
    end else begin
      rounded = quotient + 20'(round_up);
    end
  end

  // NORM2 AND SEED
  // An accumulator at or below zero is taken as 1: m = 2^18, e = -18.
  // The norm2 exponent is even, so its window starts at a bit pair: pair h
  // holds bits 2h and 2h - 1, and the highest nonzero pair h gives bits
  // 2h + 1 down to 2h - 18. This select has half the inputs of the leading-one
  // window and needs no parity step after it.
  logic [4:0]        seed_index;
  logic signed [6:0] unbiased;
  logic [21:0]       pair_any;
  logic [21:0]       pair_leading;
  logic [19:0]       pair_window;

  assign unbiased = $signed({1'b0, position}) - 7'sd35;

  assign pair_any[0] = acc[0];
  for (genvar h = 1; h < 22; h++) begin : g_pair
    assign pair_any[h] = acc[2*h] | acc[2*h-1];
  end

  assign pair_leading = pair_any & ~22'(or_above(44'(pair_any)));

  always_comb begin
    pair_window = '0;
    for (int k = 0; k < 20; k++) begin
      for (int h = 0; h < 22; h++) begin
        if (2 * h - 18 + k >= 0) begin
          pair_window[k] |= pair_leading[h] & acc[2*h-18+k];
        end
      end
    end
  end

  always_comb begin
    if (negative || acc_zero) begin
      mantissa = 20'h40000;
      exponent = -7'sd18;
      seed_index = 5'd16;
    end else begin
      mantissa = pair_window;
      exponent = unbiased >>> 1;
      seed_index = pair_window[18] ? {1'b1, pair_window[17:14]} : {1'b0, pair_window[16:13]};
    end
  end

  always_comb begin
    case (seed_index)
      5'd0:  seed = 20'd365067;
      5'd1:  seed = 20'd354483;
      5'd2:  seed = 20'd344770;
      5'd3:  seed = 20'd335813;
      5'd4:  seed = 20'd327520;
      5'd5:  seed = 20'd319813;
      5'd6:  seed = 20'd312625;
      5'd7:  seed = 20'd305901;
      5'd8:  seed = 20'd299593;
      5'd9:  seed = 20'd293660;
      5'd10: seed = 20'd288066;
      5'd11: seed = 20'd282780;
      5'd12: seed = 20'd277775;
      5'd13: seed = 20'd273026;
      5'd14: seed = 20'd268513;
      5'd15: seed = 20'd264216;
      5'd16: seed = 20'd258142;
      5'd17: seed = 20'd250658;
      5'd18: seed = 20'd243789;
      5'd19: seed = 20'd237456;
      5'd20: seed = 20'd231592;
      5'd21: seed = 20'd226142;
      5'd22: seed = 20'd221059;
      5'd23: seed = 20'd216305;
      5'd24: seed = 20'd211844;
      5'd25: seed = 20'd207649;
      5'd26: seed = 20'd203693;
      5'd27: seed = 20'd199956;
      5'd28: seed = 20'd196416;
      5'd29: seed = 20'd193058;
      5'd30: seed = 20'd189867;
      default: seed = 20'd186829;
    endcase
  end

  // NORM1
  // A value that is not negative needs no rounding, so its mantissa is ready
  // in the first cycle.
  assign window_mantissa = {2'b00, window[19:2]};

  // Takes two cycles. A negative value is rounded toward zero on its
  // magnitude by adding the tail to the arithmetic shift; a power of two then
  // lands on -2^18 and is folded back to -2^17 with the exponent raised.
  logic [17:0] held_window;
  logic        held_tail;
  logic        held_negative;
  logic        held_acc_zero;
  logic        held_magnitude_zero;
  logic [5:0]  held_position;

  always_ff @(posedge clk) begin
    if (norm1_take) begin
      held_window         <= window[19:2];
      held_tail           <= tail;
      held_negative       <= negative;
      held_acc_zero       <= acc_zero;
      held_magnitude_zero <= magnitude_zero;
      held_position       <= position;
    end
  end

  logic [19:0] rounded_down;
  logic [6:0]  held_exponent;

  assign rounded_down = {2'b11, held_window} + 20'(held_tail);
  assign held_exponent = {1'b0, held_position} - 7'd35;

  always_comb begin
    if (held_acc_zero) begin
      norm1_mantissa = '0;
      norm1_exponent = '0;
    end else if (!held_negative) begin
      norm1_mantissa = {2'b00, held_window};
      norm1_exponent = held_exponent;
    end else if (held_magnitude_zero) begin
      norm1_mantissa = 20'hE0000;
      norm1_exponent = -7'sd35;
    end else if (rounded_down == 20'hC0000) begin
      norm1_mantissa = 20'hE0000;
      norm1_exponent = held_exponent + 7'd1;
    end else begin
      norm1_mantissa = rounded_down;
      norm1_exponent = held_exponent;
    end
  end

endmodule
