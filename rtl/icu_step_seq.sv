// Step sequencer: force-port intake, configuration decode and the pass schedule.
module icu_step_seq
  import icu_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_rst,
  input  logic                 scan_en,

  input  logic                 force_valid,
  input  logic [105:0]         force_data,
  output logic                 force_ready,

  output logic [1:0]           status_error,
  output logic                 status_idle,

  output logic                 pkt_valid,
  output logic                 pkt_kind,
  output logic [1:0]           pkt_field,
  output logic [7:0]           pkt_index,
  output logic [95:0]          pkt_payload,
  input  logic                 pkt_ready,

  output logic                 mass_we,
  output logic [3:0]           mass_class,
  output logic [17:0]          mass_kick,
  output logic [19:0]          mass_inv,
  output logic [8:0]           n_atoms,
  output logic [8:0]           n_cons,

  output logic                 pass_start,
  output logic [NUM_LANES-1:0] lane_pass_start,   // a copy of pass_start for each lane
  output logic [2:0]           pass_id,
  output logic                 round_start,
  output logic                 scat_flush,
  input  logic [NUM_LANES-1:0] round_ready,
  input  logic [NUM_LANES-1:0] lane_idle,
  input  logic                 atom_idle,
  input  logic                 pos_empty,
  input  logic                 collision,

  output logic                 cfg_we,
  output logic [2:0]           cfg_bank,
  output logic [6:0]           cfg_addr,
  output logic [63:0]          cfg_data
);

  localparam int POSITIONS = num_positions(NUM_LANES);
  localparam logic [3:0] LAST_PASS = 4'd14;

  // FORCE PORT SKID BUFFER
  logic         ready_q;
  logic         head_valid;
  logic [105:0] head_data;
  logic         skid_valid;
  logic [105:0] skid_data;
  logic         take;
  logic         head_pop;
  logic         head_free;

  // force_ready is the ready flop itself. port_rst clears it one edge before
  // the logic enters reset and holds it clear until one edge after.
  assign force_ready = ready_q;
  assign take = force_valid & ready_q;
  assign head_free = ~head_valid | head_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      ready_q <= 1'b0;
    end else if (head_free) begin
      ready_q <= 1'b1;
    end else if (take) begin
      ready_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      skid_data <= force_data;
    end
    if (head_free) begin
      head_data <= skid_valid ? skid_data : force_data;
    end
  end

  // HEAD PACKET FIELDS
  logic [1:0]  head_type;
  logic [7:0]  head_index;
  logic [95:0] head_payload;

  assign head_type = head_data[105:104];
  assign head_index = head_data[103:96];
  assign head_payload = head_data[95:0];

  logic is_force;
  logic is_atom;
  logic is_control;

  assign is_force = head_type == PKT_FORCE;
  assign is_atom = head_type == PKT_ATOM;
  assign is_control = head_type == PKT_CONTROL;

  logic op_cfg_start;
  logic op_cfg_done;
  logic op_err_clear;
  logic op_sizes;
  logic op_atom_field;
  logic op_mass;

  assign op_cfg_start = head_index == OP_CFG_START;
  assign op_cfg_done = head_index == OP_CFG_DONE;
  assign op_err_clear = head_index == OP_ERR_CLEAR;
  assign op_sizes = head_index == OP_SIZES;
  assign op_atom_field = head_index == OP_ATOM_FIELD;
  assign op_mass = head_index[7:4] == OP_MASS_HIGH;

  logic [8:0] sizes_atoms;
  logic [8:0] sizes_cons;
  logic       sizes_ok;
  logic       field_ok;
  logic       mass_ok;
  logic       atom_in_range;
  logic       cons_in_range;

  assign sizes_atoms = head_payload[8:0];
  assign sizes_cons = head_payload[24:16];
  assign sizes_ok = (sizes_atoms != 9'd0) & (sizes_atoms <= 9'd256) & (sizes_cons <= 9'd256);
  assign field_ok = head_payload[1:0] != 2'd3;
  assign mass_ok = ~head_payload[51];
  assign atom_in_range = {1'b0, head_index} < n_atoms;
  assign cons_in_range = {1'b0, head_index} < n_cons;

  // CONFIGURATION STATE
  typedef enum logic [1:0] {
    LOCKED,
    LOADING,
    CONFIGURED
  } config_state_t;

  config_state_t config_state;
  logic          running;          // a step is in progress
  logic [1:0]    atom_field;
  logic [255:0]  force_seen;       // duplicate-force bitmap of the step
  logic [8:0]    force_count;

  // PASS STATE
  logic [3:0] pass_number;
  logic [3:0] rounds_started;
  logic       flushed;
  logic [1:0] blind;               // cycles left in which idle and ready inputs are stale
  logic       kick_open;

  assign kick_open = running & (pass_id == PASS_COUPLE) & (force_count != n_atoms);

  // PACKET DECISION
  logic can_start;
  logic drop;
  logic start_step;
  logic hand_force;
  logic hand_atom;
  logic take_start;
  logic take_done;
  logic take_clear;
  logic take_sizes;
  logic take_field;
  logic take_mass;
  logic take_constraint;

  assign can_start = (config_state == CONFIGURED) & ~running & atom_idle & (blind == 2'd0);

  always_comb begin
    drop = 1'b0;
    start_step = 1'b0;
    hand_force = 1'b0;
    hand_atom = 1'b0;
    take_start = 1'b0;
    take_done = 1'b0;
    take_clear = 1'b0;
    take_sizes = 1'b0;
    take_field = 1'b0;
    take_mass = 1'b0;
    take_constraint = 1'b0;

    if (head_valid) begin
      if (is_force) begin
        if ((config_state != CONFIGURED) | ~atom_in_range) begin
          drop = 1'b1;
        end else if (~running) begin
          start_step = can_start;
        end else if (kick_open) begin
          if (force_seen[head_index]) begin
            drop = 1'b1;
          end else begin
            hand_force = 1'b1;
          end
        end
      end else if (running) begin
        drop = 1'b1;
      end else if (config_state == LOCKED) begin
        if (is_control & op_cfg_start) begin
          take_start = 1'b1;
        end else begin
          drop = 1'b1;
        end
      end else if (is_control) begin
        if (op_cfg_start) begin
          take_start = 1'b1;
        end else if (op_cfg_done) begin
          take_done = config_state == LOADING;
          drop = config_state != LOADING;
        end else if (op_err_clear) begin
          take_clear = 1'b1;
        end else if (op_sizes) begin
          take_sizes = sizes_ok;
          drop = ~sizes_ok;
        end else if (op_atom_field) begin
          take_field = field_ok;
          drop = ~field_ok;
        end else if (op_mass) begin
          take_mass = mass_ok;
          drop = ~mass_ok;
        end else begin
          drop = 1'b1;
        end
      end else if (is_atom) begin
        hand_atom = atom_in_range;
        drop = ~atom_in_range;
      end else begin
        // constraint word
        take_constraint = cons_in_range;
        drop = ~cons_in_range;
      end
    end
  end

  assign pkt_valid = hand_force | hand_atom;
  assign pkt_kind = is_atom;
  assign pkt_field = atom_field;
  assign pkt_index = head_index;
  assign pkt_payload = head_payload;

  assign head_pop = drop | (pkt_valid & pkt_ready) | take_start | take_done | take_clear
                  | take_sizes | take_field | take_mass | take_constraint;

  // CONFIGURATION TABLES
  // Sizes, the atom field and the force bitmap sit behind one clock gate.
  logic tables_enable;
  logic tables_clk;
  logic step_begin;

  assign tables_enable = take_sizes | take_field | step_begin | (hand_force & pkt_ready) | rst;

  icu_clock_gate u_tables_gate (
    .clk         (clk),
    .enable      (tables_enable),
    .test_enable (scan_en),
    .gated_clk   (tables_clk)
  );

  always_ff @(posedge tables_clk) begin
    if (rst) begin
      n_atoms <= 9'd0;
      n_cons <= 9'd0;
      atom_field <= FIELD_POSITION;
    end else begin
      if (take_sizes) begin
        n_atoms <= sizes_atoms;
        n_cons <= sizes_cons;
      end
      if (take_field) begin
        atom_field <= head_payload[1:0];
      end
    end
  end

  always_ff @(posedge tables_clk) begin
    if (step_begin) begin
      force_seen <= '0;
    end else if (hand_force & pkt_ready) begin
      force_seen[head_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_state <= LOCKED;
    end else if (take_start) begin
      config_state <= LOADING;
    end else if (take_done) begin
      config_state <= CONFIGURED;
    end
  end

  // BANK AND MASS WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_we <= 1'b0;
      mass_we <= 1'b0;
    end else begin
      cfg_we <= take_constraint;
      mass_we <= take_mass;
    end
  end

  always_ff @(posedge clk) begin
    if (take_constraint) begin
      cfg_bank <= head_index[7:5];
      cfg_addr <= {head_index[4:0], head_payload[65:64]};
      cfg_data <= head_payload[63:0];
    end
    if (take_mass) begin
      mass_class <= head_index[3:0];
      mass_kick <= head_payload[17:0];
      mass_inv <= head_payload[51:32];
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      status_error <= 2'b00;
    end else begin
      status_error[0] <= (status_error[0] & ~take_clear) | collision;
      status_error[1] <= (status_error[1] & ~take_clear) | drop;
    end
  end

  assign status_idle = ~running;

  // PASS SEQUENCER
  logic lanes_idle;
  logic lanes_ready;
  logic round_pass;
  logic rounds_done;
  logic issue_round;
  logic issue_flush;
  logic pass_end;
  logic step_end;

  assign lanes_idle = &lane_idle;
  assign lanes_ready = &round_ready;
  assign round_pass = (pass_id == PASS_DIR) | (pass_id == PASS_RHS) | (pass_id == PASS_ROT)
                    | (pass_id == PASS_SCATTER);
  // RHS and ROT end with a closing round that carries no group. The spare-bank
  // writes of the last round wait for it, and it cannot start while a lane
  // still has spare-bank writes of the round before pending.
  logic [3:0] rounds_total;

  assign rounds_total = ((pass_id == PASS_RHS) | (pass_id == PASS_ROT)) ? 4'(POSITIONS + 1) : 4'(POSITIONS);
  assign rounds_done = rounds_started == rounds_total;

  // Every lane is idle when a pass starts, so its round_ready is already 1
  // and the first round goes out in the cycle after pass_start, without the
  // blind cycles.
  logic first_round;

  assign first_round = running & pass_start & round_pass & (rounds_started == 4'd0);

  always_comb begin
    issue_round = 1'b0;
    issue_flush = 1'b0;
    pass_end = 1'b0;
    if (first_round) begin
      issue_round = 1'b1;
    end else if (running & (blind == 2'd0)) begin
      if (round_pass & ~rounds_done) begin
        issue_round = lanes_ready;
      end else if ((pass_id == PASS_SCATTER) & ~flushed) begin
        issue_flush = lanes_idle;
      end else if (pass_id == PASS_COUPLE) begin
        pass_end = lanes_idle & atom_idle & (force_count == n_atoms);
      end else if (pass_id == PASS_OUT) begin
        pass_end = atom_idle & pos_empty;
      end else begin
        pass_end = lanes_idle & atom_idle;
      end
    end
  end

  assign step_begin = start_step;
  assign step_end = pass_end & (pass_number == LAST_PASS);

  // PASS START COPIES
  // pass_start reaches every lane across the die. Each lane loads its own
  // copy, which follows pass_start exactly.
  icu_fanout_reg #(
    .WIDTH (NUM_LANES)
  ) u_pass_copies (
    .clk (clk),
    .d   ({NUM_LANES{~rst & (step_begin | (~step_end & pass_end))}}),
    .q   (lane_pass_start)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      pass_number <= 4'd0;
      pass_id <= PASS_OUT;
      pass_start <= 1'b0;
      round_start <= 1'b0;
      scat_flush <= 1'b0;
      rounds_started <= 4'd0;
      flushed <= 1'b0;
      blind <= 2'd0;
      force_count <= 9'd0;
    end else begin
      pass_start <= 1'b0;
      round_start <= issue_round;
      scat_flush <= issue_flush;

      if (blind != 2'd0) begin
        blind <= blind - 2'd1;
      end

      if (hand_force & pkt_ready) begin
        force_count <= force_count + 9'd1;
      end

      if (step_begin) begin
        running <= 1'b1;
        pass_number <= 4'd0;
        pass_id <= PASS_DIR;
        pass_start <= 1'b1;
        rounds_started <= 4'd0;
        flushed <= 1'b0;
        blind <= 2'd3;
        force_count <= 9'd0;
      end else if (step_end) begin
        running <= 1'b0;
      end else if (pass_end) begin
        pass_number <= pass_number + 4'd1;
        pass_id <= pass_of(pass_number + 4'd1);
        pass_start <= 1'b1;
        rounds_started <= 4'd0;
        flushed <= 1'b0;
        blind <= 2'd3;
      end else if (issue_round) begin
        rounds_started <= rounds_started + 4'd1;
        blind <= 2'd3;
      end else if (issue_flush) begin
        flushed <= 1'b1;
        blind <= 2'd3;
      end
    end
  end

  function automatic logic [2:0] pass_of(input logic [3:0] number);
    case (number)
      4'd0:    return PASS_DIR;
      4'd1:    return PASS_COUPLE;
      4'd2:    return PASS_RHS;
      4'd3:    return PASS_EXP_ODD;
      4'd4:    return PASS_EXP_EVEN;
      4'd5:    return PASS_EXP_ODD;
      4'd6:    return PASS_EXP_EVEN;
      4'd7:    return PASS_SCATTER;
      4'd8:    return PASS_ROT;
      4'd9:    return PASS_EXP_ODD;
      4'd10:   return PASS_EXP_EVEN;
      4'd11:   return PASS_EXP_ODD;
      4'd12:   return PASS_EXP_EVEN;
      4'd13:   return PASS_SCATTER;
      default: return PASS_OUT;
    endcase
  endfunction

`ifndef SYNTHESIS
  // The atom unit takes forces only in KICK, each atom at most once, and
  // atom-state writes only outside a step.
  always @(posedge clk) begin
    if (~rst & pkt_valid) begin
      assert (pkt_kind ? ~running : (running & (pass_id == PASS_COUPLE) & ~force_seen[pkt_index]));
    end
  end

  // The first round of a pass relies on every lane being ready already.
  always @(posedge clk) begin
    if (~rst & first_round) begin
      assert (lanes_ready);
    end
  end
`endif

endmodule
