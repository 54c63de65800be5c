// Solver lane: operand store, pass programs and multiply-accumulate datapath.
module icu_lane
  import icu_pkg::*;
#(
  parameter int LANE      = 0,
  parameter int NUM_LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic [2:0]   pass_id,
  input  logic [8:0]   n_cons,
  output logic         lane_idle,
  input  logic         round_start,
  output logic         round_ready,

  output logic         rd_req,
  output logic [2:0]   rd_bank,
  output logic [6:0]   rd_addr,
  input  logic [63:0]  rd_data,

  output logic         wr_en,
  output logic [2:0]   wr_bank,
  output logic [6:0]   wr_addr,
  output logic [63:0]  wr_data,
  output logic [63:0]  wr_mask,

  output logic         pair_req,
  output logic [3:0]   pair_act,
  output logic [31:0]  pair_a,
  output logic [31:0]  pair_b,
  input  logic         pair_ack,
  input  logic         dx_valid,
  input  logic [2:0]   dx_lane,
  input  logic [1:0]   dx_thread,
  input  logic [59:0]  dx_data,

  output logic         scat_req,
  output logic [3:0]   scat_act,
  output logic [31:0]  scat_a,
  output logic [31:0]  scat_b,
  output logic [239:0] scat_u,
  input  logic         scat_ack,

  input  logic [319:0] inv_mass
);

  // POSITION TABLE
  localparam int POSITIONS = num_positions(NUM_LANES);

  logic [6:0] place_list [16];  // {valid, bank, group} per position

  for (genvar p = 0; p < 16; p++) begin : g_place
    localparam logic [6:0] PLACE = (p < POSITIONS) ? lane_slot(LANE, p, NUM_LANES) : 7'd0;
    assign place_list[p] = PLACE;
  end

  // OP ENCODING
  localparam logic [3:0] SRC_F0     = 4'd0;
  localparam logic [3:0] SRC_F1     = 4'd1;
  localparam logic [3:0] SRC_F2     = 4'd2;
  localparam logic [3:0] SRC_F3     = 4'd3;
  localparam logic [3:0] SRC_V0     = 4'd4;
  localparam logic [3:0] SRC_V1     = 4'd5;
  localparam logic [3:0] SRC_V2     = 4'd6;
  localparam logic [3:0] SRC_T0     = 4'd7;
  localparam logic [3:0] SRC_T1     = 4'd8;
  localparam logic [3:0] SRC_T2     = 4'd9;
  localparam logic [3:0] SRC_T3     = 4'd10;
  localparam logic [3:0] SRC_MASS   = 4'd11;
  localparam logic [3:0] SRC_BYPASS = 4'd12;
  localparam logic [3:0] SRC_ONE    = 4'd13;
  localparam logic [3:0] SRC_READ   = 4'd14;

  localparam logic [2:0] MASS_A  = 3'd0;
  localparam logic [2:0] MASS_B  = 3'd1;
  localparam logic [2:0] MASS_S0 = 3'd2;
  localparam logic [2:0] MASS_S1 = 3'd3;
  localparam logic [2:0] MASS_S2 = 3'd4;

  localparam logic [1:0] CLEAR_NONE  = 2'd0;
  localparam logic [1:0] CLEAR_ZERO  = 2'd1;
  localparam logic [1:0] CLEAR_THREE = 2'd2;

  localparam logic [2:0] WB_NONE     = 3'd0;
  localparam logic [2:0] WB_ROUND    = 3'd1;
  localparam logic [2:0] WB_NORM2    = 3'd2;
  localparam logic [2:0] WB_SEED_SET = 3'd3;
  localparam logic [2:0] WB_SEED_ADD = 3'd4;
  localparam logic [2:0] WB_NORM1    = 3'd5;

  localparam logic [2:0] SHIFT_16     = 3'd0;
  localparam logic [2:0] SHIFT_18     = 3'd1;
  localparam logic [2:0] SHIFT_19     = 3'd2;
  localparam logic [2:0] SHIFT_20     = 3'd3;
  localparam logic [2:0] SHIFT_DIR    = 3'd4;  // 20 + E
  localparam logic [2:0] SHIFT_COUPLE = 3'd5;  // 14 - E
  localparam logic [2:0] SHIFT_ROT    = 3'd6;  // 13 - E

  localparam logic [3:0] DEST_NONE = 4'd0;
  localparam logic [3:0] DEST_V0   = 4'd1;
  localparam logic [3:0] DEST_V1   = 4'd2;
  localparam logic [3:0] DEST_V2   = 4'd3;
  localparam logic [3:0] DEST_T1   = 4'd4;
  localparam logic [3:0] DEST_T2   = 4'd5;
  localparam logic [3:0] DEST_T0   = 4'd6;
  localparam logic [3:0] DEST_F0   = 4'd7;
  localparam logic [3:0] DEST_F1   = 4'd8;

  localparam logic [2:0] WRITE_NONE   = 3'd0;
  localparam logic [2:0] WRITE_DIR    = 3'd1;
  localparam logic [2:0] WRITE_RHS    = 3'd2;
  localparam logic [2:0] WRITE_COUPLE = 3'd3;
  localparam logic [2:0] WRITE_PONG   = 3'd4;
  localparam logic [2:0] WRITE_SOL    = 3'd5;
  localparam logic [2:0] WRITE_EVEN   = 3'd6;

  localparam logic [1:0] NO_NEIGHBOR = 2'd3;

  typedef struct packed {
    logic [3:0] src_a;
    logic [3:0] src_b;
    logic [2:0] mass;
    logic [1:0] clear;
    logic       negate;
    logic       flag_negate;  // negate when the neighbor's neg flag is set
    logic       scale;        // product times 2^7
    logic [2:0] wb;
    logic [2:0] shift;
    logic       clamp;        // negative rounded results become zero
    logic       hold_dx;      // copy the pair difference from V to F
    logic       hold_sd;      // copy SD from T3 to F1
    logic [3:0] dest;
    logic [2:0] write;
    logic [1:0] neighbor;     // an absent neighbor kills the product
  } op_t;

  // Read capture kinds, by pass and word.
  localparam logic [3:0] KIND_ROUND_W3  = 4'd0;
  localparam logic [3:0] KIND_ROUND_W2  = 4'd1;
  localparam logic [3:0] KIND_ROUND_W0  = 4'd2;
  localparam logic [3:0] KIND_COUPLE_W0 = 4'd3;
  localparam logic [3:0] KIND_COUPLE_W1 = 4'd4;
  localparam logic [3:0] KIND_COUPLE_W2 = 4'd5;
  localparam logic [3:0] KIND_COUPLE_W3 = 4'd6;
  localparam logic [3:0] KIND_COUPLE_N0 = 4'd7;
  localparam logic [3:0] KIND_COUPLE_N1 = 4'd8;
  localparam logic [3:0] KIND_COUPLE_N2 = 4'd9;
  localparam logic [3:0] KIND_EXPAND_W0 = 4'd10;
  localparam logic [3:0] KIND_EXPAND_W1 = 4'd11;

  localparam logic [19:0] ONE   = 20'h40000;
  localparam logic [43:0] THREE = 44'h030_0000_0000;

  // PASS PROGRAMS
  function automatic op_t mac(input logic [3:0] src_a, input logic [3:0] src_b, input logic [1:0] clear);
    op_t op;
    op = '0;
    op.wb = WB_NONE;
    op.src_a = src_a;
    op.src_b = src_b;
    op.clear = clear;
    op.neighbor = NO_NEIGHBOR;
    return op;
  endfunction

  function automatic op_t with_round(input op_t base, input logic [2:0] shift, input logic [3:0] dest);
    op_t op;
    op = base;
    op.wb = WB_ROUND;
    op.shift = shift;
    op.dest = dest;
    return op;
  endfunction

  function automatic op_t with_mass(input logic [3:0] src_a, input logic [2:0] mass, input logic [1:0] clear);
    op_t op;
    op = mac(src_a, SRC_MASS, clear);
    op.mass = mass;
    return op;
  endfunction

  // Two Newton steps: t = y*y, u = 3*2^36 - m*t, y = y*u, with m in T1 and y
  // in T2.
  function automatic op_t newton_op(input logic [3:0] step);
    op_t op;
    case (step)
      4'd0, 4'd3: op = with_round(mac(SRC_BYPASS, SRC_BYPASS, CLEAR_ZERO), SHIFT_18, DEST_NONE);
      4'd1, 4'd4: begin
        op = with_round(mac(SRC_T1, SRC_BYPASS, CLEAR_THREE), SHIFT_19, DEST_NONE);
        op.negate = 1'b1;
      end
      default:    op = with_round(mac(SRC_T2, SRC_BYPASS, CLEAR_ZERO), SHIFT_18, DEST_T2);
    endcase
    return op;
  endfunction

  // DIR moves the pair difference from V to F0..F2 in its first step, which
  // frees V for the next round's pair differences while it computes.
  function automatic op_t dir_op(input logic [3:0] step);
    op_t op;
    case (step)
      4'd0: begin
        op = mac(SRC_V0, SRC_V0, CLEAR_ZERO);
        op.hold_dx = 1'b1;
      end
      4'd1: op = mac(SRC_V1, SRC_V1, CLEAR_NONE);
      4'd2: begin
        op = mac(SRC_V2, SRC_V2, CLEAR_NONE);
        op.wb = WB_NORM2;
        op.dest = DEST_T1;
      end
      4'd3: op = with_mass(SRC_BYPASS, MASS_A, CLEAR_ZERO);
      4'd4: begin
        op = with_mass(SRC_T1, MASS_B, CLEAR_NONE);
        op.wb = WB_SEED_ADD;
      end
      4'd11: op = with_round(mac(SRC_BYPASS, SRC_F0, CLEAR_ZERO), SHIFT_DIR, DEST_F0);
      4'd12: op = with_round(mac(SRC_T2, SRC_F1, CLEAR_ZERO), SHIFT_DIR, DEST_F1);
      4'd13: begin
        op = with_round(mac(SRC_T2, SRC_F2, CLEAR_ZERO), SHIFT_DIR, DEST_NONE);
        op.write = WRITE_DIR;
      end
      default: op = newton_op(step - 4'd5);
    endcase
    return op;
  endfunction

  // ROT forms 2 d^2 from norm1(SD*SD) and the inverse masses, and takes
  // 2 d^2 * 2^18 into the accumulator ring while the pair differences come
  // in. SD*SD is never negative, so its norm1 mantissa can be bypassed.
  function automatic op_t rot_pre_op(input logic [3:0] step);
    op_t op;
    case (step)
      4'd0: begin
        op = mac(SRC_T3, SRC_T3, CLEAR_ZERO);
        op.wb = WB_NORM1;
        op.dest = DEST_T0;
      end
      4'd1: op = with_mass(SRC_BYPASS, MASS_A, CLEAR_ZERO);
      4'd2: op = with_round(with_mass(SRC_T0, MASS_B, CLEAR_NONE), SHIFT_ROT, DEST_NONE);
      default: op = mac(SRC_BYPASS, SRC_ONE, CLEAR_ZERO);
    endcase
    return op;
  endfunction

  // ROT moves SD to F1 in its first step and keeps q in T0, so that the
  // next round can be taken once the classes are used (step 4) and its pair
  // differences can land in V.
  function automatic op_t rot_op(input logic [3:0] step);
    op_t op;
    case (step)
      4'd0: begin
        op = mac(SRC_V0, SRC_V0, CLEAR_NONE);
        op.negate = 1'b1;
        op.hold_sd = 1'b1;
      end
      4'd1: begin
        op = mac(SRC_V1, SRC_V1, CLEAR_NONE);
        op.negate = 1'b1;
      end
      4'd2: begin
        op = with_round(mac(SRC_V2, SRC_V2, CLEAR_NONE), SHIFT_18, DEST_T0);
        op.negate = 1'b1;
        op.clamp = 1'b1;
      end
      4'd3: op = with_mass(SRC_BYPASS, MASS_A, CLEAR_ZERO);
      4'd4: begin
        op = with_mass(SRC_T0, MASS_B, CLEAR_NONE);
        op.wb = WB_SEED_SET;
      end
      4'd11: op = with_round(mac(SRC_T0, SRC_BYPASS, CLEAR_ZERO), SHIFT_DIR, DEST_NONE);
      4'd12: begin
        op = mac(SRC_BYPASS, SRC_ONE, CLEAR_ZERO);
        op.negate = 1'b1;
      end
      4'd13: begin
        op = with_round(mac(SRC_ONE, SRC_F1, CLEAR_NONE), SHIFT_16, DEST_NONE);
        op.write = WRITE_RHS;
      end
      default: op = newton_op(step - 4'd5);
    endcase
    return op;
  endfunction

  // RHS takes -SD * 2^18 into the accumulator ring before the pair
  // differences arrive.
  function automatic op_t rhs_op(input logic pre, input logic [3:0] step);
    op_t op;
    if (pre) begin
      op = mac(SRC_T3, SRC_ONE, CLEAR_ZERO);
      op.negate = 1'b1;
    end else begin
      case (step)
        4'd0: op = mac(SRC_T0, SRC_V0, CLEAR_NONE);
        4'd1: op = mac(SRC_T1, SRC_V1, CLEAR_NONE);
        default: begin
          op = with_round(mac(SRC_T2, SRC_V2, CLEAR_NONE), SHIFT_16, DEST_NONE);
          op.write = WRITE_RHS;
        end
      endcase
    end
    return op;
  endfunction

  function automatic op_t scatter_op(input logic [3:0] step);
    op_t op;
    case (step)
      4'd0: op = with_round(mac(SRC_T2, SRC_T3, CLEAR_ZERO), SHIFT_16, DEST_V2);
      4'd1: op = with_round(mac(SRC_T1, SRC_T3, CLEAR_ZERO), SHIFT_16, DEST_V1);
      default: op = with_round(mac(SRC_T0, SRC_T3, CLEAR_ZERO), SHIFT_16, DEST_V0);
    endcase
    return op;
  endfunction

  // COUPLE keeps D_i in T0..T2, and the neighbor words land in F0..F3, T3
  // and V2 as they arrive. Each coefficient issues at least two steps after
  // its dot product, which gives norm1 a second cycle.
  function automatic op_t couple_op(input logic [3:0] step);
    op_t op;
    case (step)
      4'd0: op = mac(SRC_T0, SRC_READ, CLEAR_ZERO);
      4'd1: op = mac(SRC_T1, SRC_F1, CLEAR_NONE);
      4'd2: begin
        op = mac(SRC_T2, SRC_F2, CLEAR_NONE);
        op.wb = WB_NORM1;
        op.dest = DEST_V0;
      end
      4'd3: op = mac(SRC_T0, SRC_F3, CLEAR_ZERO);
      4'd4: op = mac(SRC_T1, SRC_T3, CLEAR_NONE);
      4'd5: begin
        op = mac(SRC_T2, SRC_V2, CLEAR_NONE);
        op.wb = WB_NORM1;
        op.dest = DEST_V2;
      end
      4'd6: op = with_round(with_mass(SRC_V0, MASS_S0, CLEAR_ZERO), SHIFT_COUPLE, DEST_NONE);
      4'd7: op = mac(SRC_T0, SRC_F0, CLEAR_ZERO);
      4'd8: op = mac(SRC_T1, SRC_F1, CLEAR_NONE);
      4'd9: begin
        op = mac(SRC_T2, SRC_F2, CLEAR_NONE);
        op.wb = WB_NORM1;
        op.dest = DEST_V0;
      end
      4'd10: op = with_round(with_mass(SRC_V2, MASS_S1, CLEAR_ZERO), SHIFT_COUPLE, DEST_NONE);
      default: op = with_round(with_mass(SRC_V0, MASS_S2, CLEAR_ZERO), SHIFT_COUPLE, DEST_NONE);
    endcase
    case (step)
      4'd0, 4'd1, 4'd2, 4'd6:  op.neighbor = 2'd0;
      4'd3, 4'd4, 4'd5, 4'd10: op.neighbor = 2'd1;
      default:                 op.neighbor = 2'd2;
    endcase
    if (step == 4'd6 || step == 4'd10 || step == 4'd11) begin
      op.flag_negate = 1'b1;
      op.write = WRITE_COUPLE;
    end
    return op;
  endfunction

  // EXPAND multiplies A0..A2 in T0..T2 by the neighbor fields straight from
  // the read data, then forms sol + r from sol in F3 and r in V1.
  function automatic op_t expand_op(input logic [3:0] step, input logic odd);
    op_t op;
    case (step)
      4'd0: op = mac(SRC_T0, SRC_READ, CLEAR_ZERO);
      4'd1: op = mac(SRC_T1, SRC_READ, CLEAR_NONE);
      4'd2: begin
        op = with_round(mac(SRC_T2, SRC_READ, CLEAR_NONE), SHIFT_18, DEST_V1);
        op.write = odd ? WRITE_PONG : WRITE_NONE;
      end
      4'd3: op = mac(SRC_ONE, SRC_F3, CLEAR_ZERO);
      default: begin
        op = with_round(mac(SRC_V1, SRC_ONE, CLEAR_NONE), SHIFT_18, DEST_NONE);
        op.write = odd ? WRITE_SOL : WRITE_EVEN;
      end
    endcase
    if (step < 4'd3) begin
      op.neighbor = step[1:0];
    end
    return op;
  endfunction

  // CLOCK GATE
  // The gate stays open for the whole of DIR, so that the thread phase and
  // the spare write window run in step in every lane.
  logic lane_idle_q;
  logic window_pass_q;
  logic gated_clk;

  icu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | pass_start | round_start | ~lane_idle_q | window_pass_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // PASS DECODE
  // The pass and the constraint count are held from pass_start, so that the
  // sequencer's wires drive only the first read request.
  logic [2:0] pass_q;
  logic [8:0] constraint_count_q;
  logic       couple_pass;
  logic       expand_pass;
  logic       odd_term;
  logic       first_slot;
  logic [5:0] position_slots;
  logic [5:0] issue_offset;

  always_ff @(posedge gated_clk) begin
    if (pass_start) begin
      pass_q             <= pass_id;
      constraint_count_q <= n_cons;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      window_pass_q <= 1'b0;
    end else if (pass_start) begin
      window_pass_q <= pass_id == PASS_DIR;
    end
  end

  assign couple_pass    = pass_q == PASS_COUPLE;
  assign expand_pass    = pass_q == PASS_EXP_ODD || pass_q == PASS_EXP_EVEN;
  assign odd_term       = pass_q == PASS_EXP_ODD;
  assign first_slot     = pass_start && (pass_id == PASS_COUPLE || pass_id == PASS_EXP_ODD
                                         || pass_id == PASS_EXP_EVEN);
  assign position_slots = couple_pass ? 6'd48 : 6'd20;
  assign issue_offset   = couple_pass ? 6'd19 : 6'd11;

  // THREAD PHASE
  // The issuing thread advances every cycle, counted from pass_start. Entry 0
  // of every rotating register holds the issuing thread and entry k thread
  // issue_thread + k. Thread t reads when issue_thread is t + 1, so its data
  // arrive, and its ops issue and write back, while it sits in entry 0.
  logic [1:0] issue_thread;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue_thread <= '0;
    end else if (pass_start) begin
      issue_thread <= 2'd2;
    end else begin
      issue_thread <= issue_thread + 2'd1;
    end
  end

  // OPERAND STORE
  // Rotating: F holds gathered fields and neighbor words, T own vectors and
  // temporaries, gather_tag atoms and classes or neighbor indices and flags,
  // class_tag the classes (and the COUPLE flags) in compute, exponent E.
  // Static per thread, because ports or pair differences need them: V holds
  // pair differences, u and temporaries, atom_tag the atoms in compute.
  logic [3:0][19:0] f0_q;
  logic [3:0][19:0] f1_q;
  logic [3:0][19:0] f2_q;
  logic [3:0][19:0] f3_q;
  logic [3:0][19:0] t0_q;
  logic [3:0][19:0] t1_q;
  logic [3:0][19:0] t2_q;
  logic [3:0][19:0] t3_q;
  logic [3:0][31:0] gather_tag_q;
  logic [3:0][17:0] class_tag_q;
  logic [3:0][6:0]  exponent_q;
  logic [3:0][19:0] v0_q;
  logic [3:0][19:0] v1_q;
  logic [3:0][19:0] v2_q;
  logic [3:0][15:0] atom_tag_q;

  // SLOT PASS READS
  logic       read_run_q;
  logic [5:0] read_slot_q;
  logic [3:0] read_position_q;
  logic       read_run;
  logic [5:0] read_slot;
  logic [3:0] read_position;
  logic [6:0] read_place;
  logic [1:0] read_thread;
  logic [7:0] read_constraint;
  logic       read_active;
  logic [5:0] neighbor_slot;
  logic [1:0] read_neighbor;
  logic [31:0] read_tag;
  logic [7:0] neighbor_index;

  assign read_run      = first_slot || read_run_q;
  assign read_slot     = pass_start ? 6'd0 : read_slot_q;
  assign read_position = pass_start ? 4'd0 : read_position_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_run_q <= 1'b0;
    end else if (read_run) begin
      if (read_slot == position_slots - 6'd1) begin
        read_run_q <= read_position != 4'(POSITIONS - 1);
      end else begin
        read_run_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_slot == position_slots - 6'd1) begin
      read_slot_q     <= '0;
      read_position_q <= read_position + 4'd1;
    end else begin
      read_slot_q     <= read_slot + 6'd1;
      read_position_q <= read_position;
    end
  end

  assign read_place      = place_list[read_position];
  assign read_thread     = read_slot[1:0];
  assign read_constraint = {read_place[5:0], read_thread};
  assign read_active     = read_place[6]
                           && {1'b0, read_constraint} < (pass_start ? n_cons : constraint_count_q);
  assign neighbor_slot   = read_slot - (couple_pass ? 6'd16 : 6'd8);
  assign read_neighbor   = neighbor_slot[3:2];
  assign read_tag        = gather_tag_q[3];  // the reading thread
  assign neighbor_index  = read_tag[8*read_neighbor +: 8];

  // ROUND GATHER
  typedef enum logic [1:0] {
    GATHER_IDLE,
    GATHER_READ,
    GATHER_FULL
  } gather_state_t;

  gather_state_t gather_state_q;
  gather_state_t gather_state_next;
  logic [3:0]    round_count_q;
  logic [3:0]    round_count_next;
  logic [3:0]    gather_round_q;
  logic [5:0]    gather_place_q;
  logic [3:0]    gather_act_q;
  logic [3:0]    gather_step_q;
  logic          gather_go;
  logic [1:0]    gather_words;
  logic [6:0]    round_place;
  logic [3:0]    round_act;
  logic          take_done;

  assign gather_words = (pass_q == PASS_SCATTER) ? 2'd3 : 2'd2;
  assign round_place  = place_list[round_count_q];

  // Reads start when thread 0 is due to read, so that every word arrives
  // while its thread sits in entry 0.
  assign gather_go = gather_state_q == GATHER_READ && (gather_step_q != 4'd0 || issue_thread == 2'd1);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      round_act[t] = round_place[6] && {1'b0, round_place[5:0], 2'(t)} < constraint_count_q;
    end
  end

  always_comb begin
    gather_state_next = gather_state_q;
    case (gather_state_q)
      GATHER_IDLE: begin
        if (round_start) begin
          if (round_act != 4'd0) begin
            gather_state_next = GATHER_READ;
          end else begin
            gather_state_next = GATHER_FULL;
          end
        end
      end
      GATHER_READ: begin
        if (gather_step_q == {gather_words, 2'd2}) begin
          gather_state_next = GATHER_FULL;
        end
      end
      default: begin
        if (take_done) begin
          gather_state_next = GATHER_IDLE;
        end
      end
    endcase
  end

  always_comb begin
    round_count_next = round_count_q;
    if (pass_start) begin
      round_count_next = '0;
    end else if (round_start && gather_state_q == GATHER_IDLE) begin
      round_count_next = round_count_q + 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      gather_state_q <= GATHER_IDLE;
      round_count_q  <= '0;
    end else begin
      gather_state_q <= gather_state_next;
      round_count_q  <= round_count_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (round_start && gather_state_q == GATHER_IDLE) begin
      gather_place_q <= round_place[5:0];
      gather_round_q <= round_count_q;
      gather_act_q   <= round_act;
      gather_step_q  <= '0;
    end else if (gather_go) begin
      gather_step_q <= gather_step_q + 4'd1;
    end
  end

  // READ REQUESTS
  logic       request;
  logic       capture_request;
  logic [2:0] request_bank;
  logic [6:0] request_addr;
  logic [3:0] request_kind;

  always_comb begin
    request         = 1'b0;
    capture_request = 1'b0;
    request_bank    = read_place[5:3];
    request_addr    = {read_place[2:0], read_thread, 2'd0};
    request_kind    = KIND_ROUND_W3;
    if (first_slot) begin
      request      = read_active;
      request_kind = (pass_id == PASS_COUPLE) ? KIND_COUPLE_W0 : KIND_EXPAND_W0;
      capture_request = request;
    end else if (read_run && read_active) begin
      if (couple_pass) begin
        if (read_slot < 6'd16) begin
          request      = 1'b1;
          request_addr = {read_place[2:0], read_thread, read_slot[3:2]};
          request_kind = KIND_COUPLE_W0 + 4'(read_slot[3:2]);
        end else if (read_slot < 6'd28) begin
          request      = neighbor_index != read_constraint;
          request_bank = neighbor_index[7:5];
          request_addr = {neighbor_index[4:0], 2'd2};
          request_kind = KIND_COUPLE_N0 + 4'(read_neighbor);
        end
      end else begin
        if (read_slot < 6'd8) begin
          request      = 1'b1;
          request_addr = {read_place[2:0], read_thread, 1'b0, read_slot[2]};
          request_kind = read_slot[2] ? KIND_EXPAND_W1 : KIND_EXPAND_W0;
        end else if (read_slot < 6'd20) begin
          // The rhs field goes straight to the operand register.
          request      = neighbor_index != read_constraint;
          request_bank = neighbor_index[7:5];
          request_addr = {neighbor_index[4:0], odd_term ? 2'd0 : 2'd3};
        end
      end
      capture_request = request && !(expand_pass && read_slot >= 6'd8);
    end else if (gather_go) begin
      // Word 3 of the four threads first, then word 2, then word 0.
      request         = gather_step_q[3:2] < gather_words && gather_act_q[gather_step_q[1:0]];
      capture_request = request;
      request_bank    = gather_place_q[5:3];
      case (gather_step_q[3:2])
        2'd0: begin
          request_addr = {gather_place_q[2:0], gather_step_q[1:0], 2'd3};
          request_kind = KIND_ROUND_W3;
        end
        2'd1: begin
          request_addr = {gather_place_q[2:0], gather_step_q[1:0], 2'd2};
          request_kind = KIND_ROUND_W2;
        end
        default: begin
          request_addr = {gather_place_q[2:0], gather_step_q[1:0], 2'd0};
          request_kind = KIND_ROUND_W0;
        end
      endcase
    end
  end

  logic [2:0] capture_valid_q;
  logic [2:0][3:0] capture_kind_q;
  logic       capture;
  logic [3:0] capture_kind;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rd_req          <= 1'b0;
      capture_valid_q <= '0;
    end else begin
      rd_req          <= request;
      capture_valid_q <= {capture_valid_q[1:0], capture_request};
    end
  end

  always_ff @(posedge gated_clk) begin
    rd_bank           <= request_bank;
    rd_addr           <= request_addr;
    capture_kind_q[0] <= request_kind;
    capture_kind_q[1] <= capture_kind_q[0];
    capture_kind_q[2] <= capture_kind_q[1];
  end

  assign capture      = capture_valid_q[2];
  assign capture_kind = capture_kind_q[2];

  // TAKE
  // The take copies a gathered round into the compute side thread by thread,
  // as each passes entry 0, so it spans four cycles. It waits until the round
  // in compute no longer needs what the take overwrites: the classes after
  // DIR and ROT step 4, T at the last step of RHS, the atoms until a scatter
  // is acknowledged. The pairs go out when the take ends.
  typedef enum logic [2:0] {
    COMPUTE_IDLE,
    COMPUTE_PRE,
    COMPUTE_WAIT,
    COMPUTE_RUN,
    COMPUTE_DRAIN,
    COMPUTE_SCATTER
  } compute_state_t;

  compute_state_t compute_state_q;
  compute_state_t compute_state_next;
  logic [3:0]     compute_step_q;
  logic [3:0]     compute_last_step;
  logic           compute_align_q;
  logic           compute_issue;
  logic           compute_last;
  logic           compute_start;
  compute_state_t compute_first;
  logic [3:0]     compute_act_q;
  logic [5:0]     compute_place_q;
  logic           take_allowed;
  logic           take_busy_q;
  logic           take;
  logic           next_valid_q;
  logic [3:0]     next_act_q;
  logic [5:0]     next_place_q;
  logic [3:0]     next_round_q;
  logic [3:0]     compute_round_q;
  logic [1:0]     compute_window_q;
  logic [1:0]     spare_window_q;
  logic [1:0]     spare_window_next;
  logic           spare_round;
  logic [3:0]     spare_reach;     // rounds ahead that a pending spare write blocks
  logic           write_allowed;
  logic           hold_write;
  logic [3:0]     write_step;
  logic [3:0]     dx_got_q;
  logic [3:0]     dx_got_next;
  logic           dx_hit;
  logic           pair_pass;
  logic           pipeline_empty;

  assign pair_pass   = pass_q == PASS_DIR || pass_q == PASS_RHS || pass_q == PASS_ROT;
  assign dx_hit      = dx_valid && dx_lane == 3'(LANE);
  assign dx_got_next = dx_got_q | ({3'd0, dx_hit} << dx_thread);

  always_comb begin
    take_allowed = compute_state_q == COMPUTE_IDLE;
    if (compute_state_q == COMPUTE_RUN) begin
      if (pass_q == PASS_DIR || pass_q == PASS_ROT) begin
        take_allowed = compute_step_q >= 4'd5;
      end else if (pass_q == PASS_RHS) begin
        take_allowed = compute_step_q == compute_last_step && !hold_write;
      end
    end
  end

  assign take      = take_busy_q || (gather_state_q == GATHER_FULL && !next_valid_q && take_allowed
                                     && issue_thread == 2'd0);
  assign take_done = take && issue_thread == 2'd3;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      take_busy_q  <= 1'b0;
      next_valid_q <= 1'b0;
      pair_req     <= 1'b0;
    end else begin
      take_busy_q <= take && !take_done;
      if (take_done) begin
        next_valid_q <= gather_act_q != 4'd0;
      end else if (compute_start) begin
        next_valid_q <= 1'b0;
      end
      if (take_done && gather_act_q != 4'd0 && pair_pass) begin
        pair_req <= 1'b1;
      end else if (pair_ack) begin
        pair_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take_done) begin
      next_act_q   <= gather_act_q;
      next_place_q <= gather_place_q;
      next_round_q <= gather_round_q;
    end
    if (take && issue_thread == 2'd0) begin
      dx_got_q <= '0;
    end else if (dx_hit) begin
      dx_got_q <= dx_got_next;
    end
  end

  // COMPUTE STATE
  // Two lanes can hold groups of one spare bank in rounds that overlap, and
  // their writes could then meet on its single write port. In RHS and ROT a
  // spare-bank round q writes only after round q + 1 has started, and
  // round_ready stays low while its writes are pending and the next round
  // would be q + 2. The last round waits for the closing round, which
  // carries no group.
  // DIR would wait too long for round q + 1 that way. Its spare-bank writes of
  // round q issue only in the four-cycle window q mod 3, counted alike in
  // every lane from pass_start, and the block moves to round q + 3. Rounds
  // q + 1 and q + 2 use the other windows, and later rounds start after the
  // writes of q.
  always_comb begin
    spare_window_next = spare_window_q;
    if (pass_start) begin
      spare_window_next = '0;
    end else if (issue_thread == 2'd3) begin
      spare_window_next = (spare_window_q == 2'd2) ? 2'd0 : spare_window_q + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    spare_window_q <= spare_window_next;
  end

  assign spare_round   = {1'b0, compute_place_q[5:3]} >= 4'(NUM_LANES);
  // The permission is registered, for the window of the next cycle, to keep
  // the compare off the issue path. A round count seen a cycle late only
  // delays a write, and the place and window of a round change at
  // compute_start, never right before its write step.
  always_ff @(posedge gated_clk) begin
    if (pass_q == PASS_DIR) begin
      write_allowed <= !spare_round || spare_window_next == compute_window_q;
    end else begin
      write_allowed <= !spare_round || round_count_q >= compute_round_q + 4'd2;
    end
  end

  assign spare_reach = (pass_q == PASS_DIR) ? 4'd3 : 4'd2;
  assign write_step    = (pass_q == PASS_RHS) ? 4'd2 : 4'd13;
  assign hold_write    = compute_state_q == COMPUTE_RUN && issue_thread == 2'd0
                         && compute_step_q == write_step && pair_pass && !write_allowed;
  assign compute_issue = (compute_state_q == COMPUTE_PRE || compute_state_q == COMPUTE_RUN)
                         && (compute_align_q || issue_thread == 2'd0) && !hold_write;

  always_comb begin
    compute_last_step = 4'd2;
    if (compute_state_q == COMPUTE_PRE) begin
      compute_last_step = (pass_q == PASS_ROT) ? 4'd3 : 4'd0;
    end else if (pass_q == PASS_DIR || pass_q == PASS_ROT) begin
      compute_last_step = 4'd13;
    end
  end

  assign compute_last = compute_issue && issue_thread == 2'd3 && compute_step_q == compute_last_step;

  // A taken round starts from idle, or straight after the last step of the
  // round before, so that its first op follows without a gap.
  assign compute_start = next_valid_q && (compute_state_q == COMPUTE_IDLE
                         || (compute_state_q == COMPUTE_RUN && compute_last && pass_q != PASS_SCATTER));

  always_comb begin
    case (pass_q)
      PASS_DIR:           compute_first = COMPUTE_WAIT;
      PASS_RHS, PASS_ROT: compute_first = COMPUTE_PRE;
      default:            compute_first = COMPUTE_RUN;
    endcase
  end

  always_comb begin
    compute_state_next = compute_state_q;
    case (compute_state_q)
      COMPUTE_IDLE: begin
        if (compute_start) begin
          compute_state_next = compute_first;
        end
      end
      COMPUTE_PRE: begin
        if (compute_last) begin
          if (dx_got_next == compute_act_q) begin
            compute_state_next = COMPUTE_RUN;
          end else begin
            compute_state_next = COMPUTE_WAIT;
          end
        end
      end
      COMPUTE_WAIT: begin
        if (dx_got_next == compute_act_q) begin
          compute_state_next = COMPUTE_RUN;
        end
      end
      COMPUTE_RUN: begin
        if (compute_last) begin
          if (pass_q == PASS_SCATTER) begin
            compute_state_next = COMPUTE_DRAIN;
          end else if (compute_start) begin
            compute_state_next = compute_first;
          end else begin
            compute_state_next = COMPUTE_IDLE;
          end
        end
      end
      COMPUTE_DRAIN: begin
        if (pipeline_empty) begin
          compute_state_next = COMPUTE_SCATTER;
        end
      end
      default: begin
        if (scat_ack) begin
          compute_state_next = COMPUTE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      compute_state_q <= COMPUTE_IDLE;
      compute_align_q <= 1'b0;
      scat_req        <= 1'b0;
    end else begin
      compute_state_q <= compute_state_next;
      compute_align_q <= compute_issue && (!compute_last || compute_state_next == COMPUTE_PRE
                                           || compute_state_next == COMPUTE_RUN);
      if (compute_state_next == COMPUTE_SCATTER && compute_state_q != COMPUTE_SCATTER) begin
        scat_req <= 1'b1;
      end else if (scat_ack) begin
        scat_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (compute_start) begin
      compute_act_q    <= next_act_q;
      compute_place_q  <= next_place_q;
      compute_round_q  <= next_round_q;
      compute_window_q <= 2'(next_round_q % 4'd3);
    end
    if (compute_state_next != compute_state_q || compute_last) begin
      compute_step_q <= '0;
    end else if (compute_issue && issue_thread == 2'd3) begin
      compute_step_q <= compute_step_q + 4'd1;
    end
  end

  // SLOT PASS ISSUE
  logic       issue_run_q;
  logic [5:0] issue_slot_q;
  logic [3:0] issue_position_q;
  logic [6:0] issue_place;
  logic [7:0] issue_constraint;
  logic       issue_active;
  logic [3:0] slot_step;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue_run_q <= 1'b0;
    end else if (read_run && read_position == 4'd0 && read_slot == issue_offset - 6'd1) begin
      issue_run_q <= 1'b1;
    end else if (issue_run_q && issue_slot_q == position_slots - 6'd1
                 && issue_position_q == 4'(POSITIONS - 1)) begin
      issue_run_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!issue_run_q || issue_slot_q == position_slots - 6'd1) begin
      issue_slot_q     <= '0;
      issue_position_q <= issue_run_q ? issue_position_q + 4'd1 : 4'd0;
    end else begin
      issue_slot_q <= issue_slot_q + 6'd1;
    end
  end

  assign issue_place      = place_list[issue_position_q];
  assign issue_constraint = {issue_place[5:0], issue_thread};
  assign issue_active     = issue_place[6] && {1'b0, issue_constraint} < constraint_count_q;
  assign slot_step        = couple_pass ? issue_slot_q[5:2] : {1'b0, issue_slot_q[4:2]};

  // ISSUE
  op_t         op;
  logic        op_valid;
  logic [5:0]  op_place;
  logic [31:0] issue_gather_tag;
  logic [17:0] issue_class_tag;
  logic [6:0]  issue_exponent;
  logic [2:0]  absent;
  logic        kill;
  logic        hold_dx;
  logic        hold_sd;
  logic        negate;
  logic [3:0]  mass_class;
  logic [19:0] mass_value;
  logic [6:0]  round_shift;

  always_comb begin
    op       = mac(SRC_V0, SRC_V0, CLEAR_NONE);
    op_valid = 1'b0;
    op_place = compute_place_q;
    if (issue_run_q) begin
      op       = couple_pass ? couple_op(slot_step) : expand_op(slot_step, odd_term);
      op_valid = issue_active;
      op_place = issue_place[5:0];
    end else if (compute_issue) begin
      case (pass_q)
        PASS_DIR: op = dir_op(compute_step_q);
        PASS_RHS: op = rhs_op(compute_state_q == COMPUTE_PRE, compute_step_q);
        PASS_ROT: op = (compute_state_q == COMPUTE_PRE) ? rot_pre_op(compute_step_q) : rot_op(compute_step_q);
        default:  op = scatter_op(compute_step_q);
      endcase
      op_valid = compute_act_q[issue_thread];
    end
  end

  assign issue_gather_tag = gather_tag_q[0];
  assign issue_class_tag  = class_tag_q[0];
  assign issue_exponent   = exponent_q[0];

  // COUPLE resolved absent neighbors when word 3 arrived; EXPAND compares the
  // indices of the issuing position.
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      absent[n] = couple_pass ? issue_class_tag[15+n]
                              : issue_gather_tag[8*n +: 8] == {op_place, issue_thread};
    end
  end

  assign kill    = op.neighbor != NO_NEIGHBOR && absent[op.neighbor];
  assign hold_dx = op_valid && op.hold_dx;
  assign hold_sd = op_valid && op.hold_sd;
  assign negate  = op.negate || (op.flag_negate && issue_class_tag[12 + 32'(op.neighbor)]);

  // Class of atom a, or of the shared atom of COUPLE neighbor 0, sits in
  // bits 3:0; atom b or neighbor 1 in 7:4; neighbor 2 in 11:8.
  always_comb begin
    case (op.mass)
      MASS_A, MASS_S0: mass_class = issue_class_tag[3:0];
      MASS_B, MASS_S1: mass_class = issue_class_tag[7:4];
      default:         mass_class = issue_class_tag[11:8];
    endcase
  end

  always_comb begin
    mass_value = '0;
    for (int c = 0; c < 16; c++) begin
      mass_value |= {20{mass_class == 4'(c)}} & inv_mass[20*c +: 20];
    end
  end

  always_comb begin
    logic signed [7:0] scaled_shift;
    scaled_shift = 8'sd0;
    case (op.shift)
      SHIFT_16: round_shift = 7'd36;
      SHIFT_18: round_shift = 7'd38;
      SHIFT_19: round_shift = 7'd39;
      SHIFT_20: round_shift = 7'd40;
      default: begin
        if (op.shift == SHIFT_DIR) begin
          scaled_shift = 8'sd40 + $signed({issue_exponent[6], issue_exponent});
        end else if (op.shift == SHIFT_COUPLE) begin
          scaled_shift = 8'sd34 - $signed({issue_exponent[6], issue_exponent});
        end else begin
          scaled_shift = 8'sd33 - $signed({issue_exponent[6], issue_exponent});
        end
        if (scaled_shift < 8'sd1) begin
          round_shift = 7'd1;
        end else if (scaled_shift > 8'sd64) begin
          round_shift = 7'd64;
        end else begin
          round_shift = scaled_shift[6:0];
        end
      end
    endcase
  end

  // OPERAND SELECT
  logic [19:0] bypass;
  logic [19:0] read_field;
  logic [19:0] thread_v0;
  logic [19:0] thread_v1;
  logic [19:0] thread_v2;
  logic [19:0] operand_a;
  logic [19:0] operand_b;

  assign read_field = (expand_pass && odd_term) ? rd_data[63:44] : rd_data[19:0];
  assign thread_v0  = v0_q[issue_thread];
  assign thread_v1  = v1_q[issue_thread];
  assign thread_v2  = v2_q[issue_thread];

  function automatic logic [19:0] pick(input logic enable, input logic [19:0] value);
    return {20{enable}} & value;
  endfunction

  assign operand_a = pick(op.src_a == SRC_V0, thread_v0) | pick(op.src_a == SRC_V1, thread_v1)
                   | pick(op.src_a == SRC_V2, thread_v2) | pick(op.src_a == SRC_T0, t0_q[0])
                   | pick(op.src_a == SRC_T1, t1_q[0]) | pick(op.src_a == SRC_T2, t2_q[0])
                   | pick(op.src_a == SRC_T3, t3_q[0]) | pick(op.src_a == SRC_ONE, ONE);

  assign operand_b = pick(op.src_b == SRC_F0, f0_q[0]) | pick(op.src_b == SRC_F1, f1_q[0])
                   | pick(op.src_b == SRC_F2, f2_q[0]) | pick(op.src_b == SRC_F3, f3_q[0])
                   | pick(op.src_b == SRC_V0, thread_v0) | pick(op.src_b == SRC_V1, thread_v1)
                   | pick(op.src_b == SRC_V2, thread_v2) | pick(op.src_b == SRC_T3, t3_q[0])
                   | pick(op.src_b == SRC_MASS, mass_value) | pick(op.src_b == SRC_ONE, ONE)
                   | pick(op.src_b == SRC_READ, read_field);

  // OPERAND REGISTER AND CONTROL PIPELINE
  // Writeback falls four cycles after issue, in the same thread phase, so the
  // thread is not carried.
  typedef struct packed {
    logic [1:0] clear;
    logic [2:0] wb;
    logic [6:0] shift;
    logic       clamp;
    logic [3:0] dest;
    logic [2:0] write;
    logic [1:0] neighbor;
    logic [5:0] place;
  } control_t;

  control_t    control_next;
  control_t    stage2_q;       // with the operand register
  control_t    stage3_q;
  control_t    stage4_q;
  control_t    stage5_q;       // with the accumulator
  logic [3:0]  stage_valid_q;
  logic [19:0] operand_a_q;
  logic [19:0] operand_b_q;
  logic        bypass_a_q;     // operand a is the writeback, from late_value_q
  logic        bypass_b_q;
  logic        keep_q;
  logic        negate_q;
  logic        scale_q;

  always_comb begin
    control_next.clear    = op.clear;
    control_next.wb       = op.wb;
    control_next.shift    = round_shift;
    control_next.clamp    = op.clamp;
    control_next.dest     = op.dest;
    control_next.write    = op.write;
    control_next.neighbor = op.neighbor;
    control_next.place    = op_place;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid_q <= '0;
      keep_q        <= 1'b0;
    end else begin
      stage_valid_q <= {stage_valid_q[2:0], op_valid};
      keep_q        <= op_valid && !kill;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage2_q    <= control_next;
    stage3_q    <= stage2_q;
    stage4_q    <= stage3_q;
    stage5_q    <= stage4_q;
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
    bypass_a_q  <= op.src_a == SRC_BYPASS;
    bypass_b_q  <= op.src_b == SRC_BYPASS;
    negate_q    <= negate;
    scale_q     <= op.scale;
  end

  // MULTIPLIER
  // A bypassed operand is taken from late_value_q, which holds the writeback
  // in the same cycle as the operand register. The select moves behind the
  // register, so the writeback drives no operand multiplexer.
  logic [43:0] product;
  logic [19:0] multiplicand;
  logic [19:0] multiplier;

  icu_lane_mul u_mul (
    .clk     (gated_clk),
    .rst     (rst),
    .keep    (keep_q),
    .a       (multiplicand),
    .b       (multiplier),
    .negate  (negate_q),
    .shift   (scale_q),
    .product (product)
  );

  // ACCUMULATOR
  // ring_q[2] holds the sum of the thread whose product is being added, from
  // its previous op four cycles earlier.
  logic [43:0] acc_q;
  logic [2:0][43:0] ring_q;
  logic [43:0] acc_base;

  always_comb begin
    case (stage4_q.clear)
      CLEAR_ZERO:  acc_base = '0;
      CLEAR_THREE: acc_base = THREE;
      default:     acc_base = ring_q[2];
    endcase
  end

  always_ff @(posedge gated_clk) begin
    acc_q     <= acc_base + product;
    ring_q[0] <= acc_q;
    ring_q[1] <= ring_q[0];
    ring_q[2] <= ring_q[1];
  end

  // WRITEBACK
  control_t    done;
  logic        done_valid;
  logic [19:0] rounded;
  logic [19:0] mantissa;
  logic [6:0]  exponent;
  logic [19:0] seed;
  logic [19:0] window_mantissa;
  logic [19:0] norm1_mantissa;
  logic [6:0]  norm1_exponent;
  logic        norm1_valid_q;
  logic [3:0]  norm1_dest_q;

  assign done         = stage5_q;
  assign done_valid   = stage_valid_q[3];

  icu_lane_wb u_wb (
    .clk             (gated_clk),
    .acc             (acc_q),
    .shift           (done.shift),
    .rounded         (rounded),
    .mantissa        (mantissa),
    .exponent        (exponent),
    .seed            (seed),
    .window_mantissa (window_mantissa),
    .norm1_take      (done_valid && done.wb == WB_NORM1),
    .norm1_mantissa  (norm1_mantissa),
    .norm1_exponent  (norm1_exponent)
  );

  always_comb begin
    case (done.wb)
      WB_NORM2:                 bypass = mantissa;
      WB_NORM1:                 bypass = window_mantissa;
      WB_SEED_SET, WB_SEED_ADD: bypass = seed;
      default:                  bypass = (done.clamp && rounded[19]) ? 20'd0 : rounded;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      norm1_valid_q <= 1'b0;
    end else begin
      norm1_valid_q <= done_valid && done.wb == WB_NORM1;
    end
  end

  always_ff @(posedge gated_clk) begin
    norm1_dest_q <= done.dest;
  end

  // LATE WRITES
  // V and the exponent take their results a cycle after writeback, from
  // registers, so that the writeback cycle drives only the bypass and the
  // rotating registers. The thread has moved to entry 3 by then.
  logic        late_valid_q;
  logic        late_exponent_valid_q;
  logic [19:0] late_value_q;
  logic [3:0]  late_dest_q;
  logic        late_add_q;
  logic [6:0]  late_norm_exponent_q;
  logic [1:0]  late_thread;

  assign late_thread = issue_thread - 2'd1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      late_valid_q    <= 1'b0;
      late_exponent_valid_q <= 1'b0;
    end else begin
      late_valid_q    <= done_valid && done.wb == WB_ROUND
                         && (done.dest == DEST_V0 || done.dest == DEST_V1 || done.dest == DEST_V2);
      late_exponent_valid_q <= done_valid && (done.wb == WB_NORM2 || done.wb == WB_SEED_SET
                                        || done.wb == WB_SEED_ADD);
    end
  end

  always_ff @(posedge gated_clk) begin
    late_value_q         <= bypass;
    late_dest_q          <= done.dest;
    late_add_q           <= done.wb == WB_SEED_ADD;
    late_norm_exponent_q <= exponent;
  end

  assign multiplicand = operand_a_q | pick(bypass_a_q, late_value_q);
  assign multiplier   = operand_b_q | pick(bypass_b_q, late_value_q);

  // STORE WRITES
  // Writes to the rotating registers enter at entry 3, which entry 0 moves to.
  // Sources never meet on one register in one cycle: the slot tables and the
  // round programs keep them apart.
  logic        seed_write;
  logic        result_write;
  logic [1:0]  result_thread;
  logic [3:0]  result_dest;
  logic [19:0] result;

  assign seed_write    = done_valid && (done.wb == WB_SEED_SET || done.wb == WB_SEED_ADD);
  assign result_write  = norm1_valid_q || late_valid_q;
  assign result_thread = late_thread;
  assign result_dest   = norm1_valid_q ? norm1_dest_q : late_dest_q;
  assign result        = norm1_valid_q ? norm1_mantissa : late_value_q;

  // Capture decode. DIR and ROT keep working values in T0..T2 and F0..F2
  // while the next round is taken and gathered, so their gathers and takes
  // skip those registers.
  logic        take_fields;
  logic        take_sd;
  logic        got_round_w3;
  logic        got_round_w2;
  logic        got_sol;
  logic        got_own_vector;
  logic        got_neighbor_x;
  logic        got_neighbor_yz;
  logic        got_neighbor_1;
  logic        round_result;
  logic [19:0] f0_next;
  logic [19:0] f1_next;
  logic [19:0] f2_next;
  logic [19:0] f3_next;
  logic [19:0] t0_next;
  logic [19:0] t1_next;
  logic [19:0] t2_next;
  logic [19:0] t3_next;

  assign take_fields     = take && pass_q != PASS_DIR && pass_q != PASS_ROT;
  assign take_sd         = take && pass_q != PASS_DIR;
  assign got_round_w3    = capture && capture_kind == KIND_ROUND_W3 && pass_q != PASS_DIR;
  assign got_round_w2    = capture && capture_kind == KIND_ROUND_W2 && pass_q != PASS_DIR
                           && pass_q != PASS_ROT;
  assign got_sol         = capture && (capture_kind == KIND_ROUND_W0 || capture_kind == KIND_EXPAND_W0);
  assign got_own_vector  = capture && (capture_kind == KIND_COUPLE_W2 || capture_kind == KIND_EXPAND_W1);
  assign got_neighbor_x  = got_round_w2 || (capture && capture_kind == KIND_COUPLE_N2);
  assign got_neighbor_yz = got_neighbor_x || (capture && capture_kind == KIND_COUPLE_N0);
  assign got_neighbor_1  = capture && capture_kind == KIND_COUPLE_N1;
  assign round_result    = done_valid && done.wb == WB_ROUND;

  // Writeback results reach the rotating registers a cycle late, from
  // registers, at entry 2 where the thread has moved to. The seed goes out on
  // the bypass too.
  logic        late_f0_q;
  logic        late_f1_q;
  logic        late_t0_q;
  logic        late_t1_q;
  logic        late_t2_q;
  logic        late_seed_q;
  logic [19:0] late_mantissa_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      late_f0_q   <= 1'b0;
      late_f1_q   <= 1'b0;
      late_t0_q   <= 1'b0;
      late_t1_q   <= 1'b0;
      late_t2_q   <= 1'b0;
      late_seed_q <= 1'b0;
    end else begin
      late_f0_q   <= round_result && done.dest == DEST_F0;
      late_f1_q   <= round_result && done.dest == DEST_F1;
      late_t0_q   <= round_result && done.dest == DEST_T0;
      late_t1_q   <= done_valid && done.dest == DEST_T1;
      late_t2_q   <= seed_write || (done_valid && done.dest == DEST_T2);
      late_seed_q <= seed_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    late_mantissa_q <= mantissa;
  end

  // New values for entry 3, as AND-OR selects: no two sources are active for
  // one register in one cycle.
  always_comb begin
    logic f0_new;
    logic f1_new;
    logic f2_new;
    logic f3_new;
    logic t0_new;
    logic t1_new;
    logic t2_new;
    logic t3_new;

    f0_new  = got_neighbor_x || hold_dx;
    f0_next = pick(!f0_new, f0_q[0]) | pick(got_neighbor_x, rd_data[19:0]) | pick(hold_dx, thread_v0);

    f1_new  = got_neighbor_yz || hold_dx || hold_sd;
    f1_next = pick(!f1_new, f1_q[0]) | pick(got_neighbor_yz, rd_data[39:20]) | pick(hold_dx, thread_v1)
            | pick(hold_sd, t3_q[0]);

    f2_new  = got_neighbor_yz || hold_dx;
    f2_next = pick(!f2_new, f2_q[0]) | pick(got_neighbor_yz, rd_data[59:40]) | pick(hold_dx, thread_v2);

    f3_new  = got_round_w3 || got_sol || got_neighbor_1;
    f3_next = pick(!f3_new, f3_q[0]) | pick(got_round_w3, rd_data[55:36]) | pick(got_sol, rd_data[43:24])
            | pick(got_neighbor_1, rd_data[19:0]);

    t0_new  = got_own_vector || take_fields;
    t0_next = pick(!t0_new, t0_q[0]) | pick(got_own_vector, rd_data[19:0]) | pick(take_fields, f0_q[0]);

    t1_new  = got_own_vector || take_fields;
    t1_next = pick(!t1_new, t1_q[0]) | pick(got_own_vector, rd_data[39:20]) | pick(take_fields, f1_q[0]);

    t2_new  = got_own_vector || take_fields;
    t2_next = pick(!t2_new, t2_q[0]) | pick(got_own_vector, rd_data[59:40]) | pick(take_fields, f2_q[0]);

    t3_new  = take_sd || got_neighbor_1;
    t3_next = pick(!t3_new, t3_q[0]) | pick(take_sd, f3_q[0]) | pick(got_neighbor_1, rd_data[39:20]);
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      f0_q[k]         <= f0_q[k+1];
      f1_q[k]         <= f1_q[k+1];
      f2_q[k]         <= f2_q[k+1];
      f3_q[k]         <= f3_q[k+1];
      t0_q[k]         <= t0_q[k+1];
      t1_q[k]         <= t1_q[k+1];
      t2_q[k]         <= t2_q[k+1];
      t3_q[k]         <= t3_q[k+1];
      gather_tag_q[k] <= gather_tag_q[k+1];
      class_tag_q[k]  <= class_tag_q[k+1];
      exponent_q[k]   <= exponent_q[k+1];
    end

    f0_q[3]         <= f0_next;
    f1_q[3]         <= f1_next;
    f2_q[3]         <= f2_next;
    f3_q[3]         <= f3_next;
    t0_q[3]         <= t0_next;
    t1_q[3]         <= t1_next;
    t2_q[3]         <= t2_next;
    t3_q[3]         <= t3_next;
    gather_tag_q[3] <= gather_tag_q[0];
    class_tag_q[3]  <= class_tag_q[0];
    exponent_q[3]   <= exponent_q[0];

    if (capture) begin
      case (capture_kind)
        KIND_ROUND_W3: begin
          gather_tag_q[3][15:0]  <= rd_data[35:20];
          gather_tag_q[3][19:16] <= rd_data[59:56];
        end
        KIND_ROUND_W2, KIND_COUPLE_W2: begin
          gather_tag_q[3][27:24] <= rd_data[63:60];
        end
        KIND_COUPLE_W0, KIND_EXPAND_W0: begin
          gather_tag_q[3][23:0] <= rd_data[23:0];
        end
        KIND_COUPLE_W1: begin
          gather_tag_q[3][31:28] <= rd_data[63:60];
        end
        KIND_COUPLE_W3: begin
          // Resolve w_s and the flags per neighbor now; the next position
          // overwrites the raw fields before the last coefficient issues.
          class_tag_q[3][3:0]  <= gather_tag_q[0][29] ? rd_data[59:56] : gather_tag_q[0][27:24];
          class_tag_q[3][7:4]  <= gather_tag_q[0][31] ? rd_data[59:56] : gather_tag_q[0][27:24];
          class_tag_q[3][11:8] <= rd_data[63] ? rd_data[59:56] : gather_tag_q[0][27:24];
          class_tag_q[3][12]   <= gather_tag_q[0][28];
          class_tag_q[3][13]   <= gather_tag_q[0][30];
          class_tag_q[3][14]   <= rd_data[62];
          for (int n = 0; n < 3; n++) begin
            class_tag_q[3][15+n] <= gather_tag_q[0][8*n +: 8] == {read_place[5:0], issue_thread};
          end
        end
        default: begin
        end
      endcase
    end

    if (take) begin
      class_tag_q[3] <= {10'd0, gather_tag_q[0][19:16], gather_tag_q[0][27:24]};
    end

    // Late writeback results
    if (late_f0_q) begin
      f0_q[2] <= late_value_q;
    end
    if (late_f1_q) begin
      f1_q[2] <= late_value_q;
    end
    if (late_t0_q) begin
      t0_q[2] <= late_value_q;
    end
    if (late_t1_q || late_seed_q) begin
      t1_q[2] <= pick(late_seed_q, late_mantissa_q) | pick(late_t1_q, late_value_q);
    end
    if (late_t2_q) begin
      t2_q[2] <= late_value_q;
    end

    // Second norm1 cycle and late exponent: the thread sits in entry 3.
    if (late_exponent_valid_q) begin
      exponent_q[2] <= late_add_q ? exponent_q[3] + late_norm_exponent_q : late_norm_exponent_q;
    end
    if (norm1_valid_q) begin
      exponent_q[2] <= norm1_exponent;
      if (norm1_dest_q == DEST_T0) begin
        t0_q[2] <= norm1_mantissa;
      end
    end
  end

  // V takes pair differences, the COUPLE neighbor 1 z component and results
  // over one shared bus: they never fall in one cycle.
  logic [59:0] v_bus;
  logic [2:0]  v_write [4];

  assign v_bus = dx_hit ? dx_data : (capture && capture_kind == KIND_COUPLE_N1) ? rd_data[59:0]
                 : {result, result, result};

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      v_write[t] = 3'd0;
      if (dx_hit && dx_thread == 2'(t)) begin
        v_write[t] = 3'b111;
      end else if (capture && capture_kind == KIND_COUPLE_N1 && issue_thread == 2'(t)) begin
        v_write[t] = 3'b100;
      end else if (result_write && result_thread == 2'(t)) begin
        v_write[t] = {result_dest == DEST_V2, result_dest == DEST_V1, result_dest == DEST_V0};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < 4; t++) begin
      if (v_write[t][0]) begin
        v0_q[t] <= v_bus[19:0];
      end
      if (v_write[t][1]) begin
        v1_q[t] <= v_bus[39:20];
      end
      if (v_write[t][2]) begin
        v2_q[t] <= v_bus[59:40];
      end
      if (take && issue_thread == 2'(t)) begin
        atom_tag_q[t] <= gather_tag_q[0][15:0];
      end
    end
  end

  // BANK WRITES
  logic        write_next;
  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_comb begin
    write_next = done_valid && done.write != WRITE_NONE;
    write_addr = {done.place[2:0], issue_thread, 2'd0};
    write_data = {rounded, rounded, 24'd0};
    write_mask = {40'hFF_FFFF_FFFF, 24'd0};
    case (done.write)
      WRITE_DIR: begin
        write_addr = {done.place[2:0], issue_thread, 2'd2};
        write_data = {4'd0, rounded, f1_q[0], f0_q[0]};
        write_mask = {4'h0, 60'hFFF_FFFF_FFFF_FFFF};
      end
      WRITE_COUPLE: begin
        write_addr = {done.place[2:0], issue_thread, 2'd1};
        write_data = {4'd0, rounded, rounded, rounded};
        write_mask = 64'(20'hFFFFF) << (20 * done.neighbor);
      end
      WRITE_PONG: begin
        write_addr = {done.place[2:0], issue_thread, 2'd3};
        write_data = {44'd0, rounded};
        write_mask = {44'd0, 20'hFFFFF};
      end
      WRITE_SOL: begin
        write_data = {20'd0, rounded, 24'd0};
        write_mask = {20'd0, 20'hFFFFF, 24'd0};
      end
      WRITE_EVEN: begin
        write_data = {thread_v1, rounded, 24'd0};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    wr_bank <= done.place[5:3];
    wr_addr <= write_addr;
    wr_data <= write_data;
    wr_mask <= write_mask;
  end

  // HAND-OFF PORTS
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      {pair_b[8*t +: 8], pair_a[8*t +: 8]} = atom_tag_q[t];
      scat_u[60*t +: 60]                   = {v2_q[t], v1_q[t], v0_q[t]};
    end
  end

  assign pair_act = next_act_q;
  assign scat_act = compute_act_q;
  assign scat_a   = pair_a;
  assign scat_b   = pair_b;

  // STATUS
  logic       busy;
  logic       spare_pending;
  logic [2:0] spare_drain_q;
  logic [3:0] spare_drain_round_q;
  logic       spare_block;

  // Spare-bank results of the round in compute, and of the round before for
  // the few cycles its last writes take to reach the write register.
  assign spare_pending = pair_pass && spare_round && (compute_state_q == COMPUTE_PRE
                         || compute_state_q == COMPUTE_WAIT || compute_state_q == COMPUTE_RUN);
  assign spare_block   = (spare_pending && round_count_next >= compute_round_q + spare_reach)
                         || (spare_drain_q != 3'd0 && round_count_next >= spare_drain_round_q + spare_reach);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      spare_drain_q <= '0;
    end else if (spare_pending && compute_state_q == COMPUTE_RUN && compute_last) begin
      spare_drain_q <= 3'd6;
    end else if (spare_drain_q != 3'd0) begin
      spare_drain_q <= spare_drain_q - 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (spare_pending && compute_state_q == COMPUTE_RUN && compute_last) begin
      spare_drain_round_q <= compute_round_q;
    end
  end

  assign pipeline_empty = stage_valid_q == 4'd0 && !norm1_valid_q && !late_valid_q && !late_exponent_valid_q
                          && !late_f0_q && !late_f1_q && !late_t0_q && !late_t1_q && !late_t2_q && !wr_en;

  assign busy = gather_state_q != GATHER_IDLE || compute_state_q != COMPUTE_IDLE || take_busy_q
                || next_valid_q || read_run_q || issue_run_q || rd_req || capture_valid_q != 3'd0
                || !pipeline_empty || spare_drain_q != 3'd0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lane_idle_q <= 1'b1;
      round_ready <= 1'b1;
    end else begin
      lane_idle_q <= !(pass_start || round_start || busy);
      round_ready <= gather_state_next == GATHER_IDLE && !spare_block;
    end
  end

  assign lane_idle = lane_idle_q;

endmodule
