// Shared codes, sizes and the lane position table of Pilaster-ICU.
package icu_pkg;

  // PASS CODES
  localparam logic [2:0] PASS_DIR       = 3'd0;
  localparam logic [2:0] PASS_COUPLE    = 3'd1;
  localparam logic [2:0] PASS_RHS       = 3'd2;
  localparam logic [2:0] PASS_EXP_ODD   = 3'd3;
  localparam logic [2:0] PASS_EXP_EVEN  = 3'd4;
  localparam logic [2:0] PASS_SCATTER   = 3'd5;
  localparam logic [2:0] PASS_ROT       = 3'd6;
  localparam logic [2:0] PASS_OUT       = 3'd7;

  // PACKET TYPES AND OPCODES
  localparam logic [1:0] PKT_FORCE      = 2'd0;
  localparam logic [1:0] PKT_ATOM       = 2'd1;
  localparam logic [1:0] PKT_CONSTRAINT = 2'd2;
  localparam logic [1:0] PKT_CONTROL    = 2'd3;

  localparam logic [7:0] OP_CFG_START   = 8'h00;
  localparam logic [7:0] OP_CFG_DONE    = 8'h01;
  localparam logic [7:0] OP_ERR_CLEAR   = 8'h02;
  localparam logic [7:0] OP_SIZES       = 8'h03;
  localparam logic [7:0] OP_ATOM_FIELD  = 8'h04;
  localparam logic [3:0] OP_MASS_HIGH   = 4'h1;  // opcodes 0x10 to 0x1f

  localparam logic [1:0] FIELD_POSITION = 2'd0;
  localparam logic [1:0] FIELD_VELOCITY = 2'd1;
  localparam logic [1:0] FIELD_CLASS    = 2'd2;

  // LANE POSITIONS
  function automatic int num_positions(input int num_lanes);
    return (64 + num_lanes - 1) / num_lanes;
  endfunction

  // Returns {valid, bank[2:0], group[2:0]} for one lane at one position.
  // Spare group s goes to lane s mod L at position s mod P; the lane's own
  // groups fill its other positions in order.
  function automatic logic [6:0] lane_slot(input int lane, input int pos, input int num_lanes);
    int positions;
    int own_index;
    logic [6:0] result;
    positions = num_positions(num_lanes);
    result = 7'd0;
    own_index = 0;
    for (int p = 0; p <= pos; p++) begin
      logic spare_here;
      spare_here = 1'b0;
      for (int s = 0; s < 8 * (8 - num_lanes); s++) begin
        if ((s % num_lanes) == lane && (s % positions) == p) begin
          spare_here = 1'b1;
          if (p == pos) begin
            result = {1'b1, 3'(num_lanes + s / 8), 3'(s % 8)};
          end
        end
      end
      if (!spare_here) begin
        if (p == pos && own_index < 8) begin
          result = {1'b1, 3'(lane), 3'(own_index)};
        end
        own_index++;
      end
    end
    return result;
  endfunction

endpackage
