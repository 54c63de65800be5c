// Pilaster-ICU, the integration and constraint unit.
module pilaster_icu #(
  parameter int NUM_LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         force_valid,
  input  logic [105:0] force_data,
  output logic         force_ready,

  output logic         pos_valid,
  output logic [103:0] pos_data,
  input  logic         pos_ready,

  output logic [1:0]   status_error,
  output logic         status_idle,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int NL = NUM_LANES;

  // TEST PINS
  // scan_out is tied low because the flow stitches the chains into the
  // netlist. scan_in and test_mode end in a dangling reduction that keeps the
  // lint quiet and is removed by synthesis.
  logic unused_test_pins;

  assign scan_out = '0;
  assign unused_test_pins = ^{test_mode, scan_in};

  // RESET
  logic rst;
  logic port_rst;

  icu_sync u_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst),
    .port_rst (port_rst)
  );

  // SEQUENCER TO ATOM UNIT AND LANES
  logic         pkt_valid;
  logic         pkt_kind;
  logic [1:0]   pkt_field;
  logic [7:0]   pkt_index;
  logic [95:0]  pkt_payload;
  logic         pkt_ready;
  logic         mass_we;
  logic [3:0]   mass_class;
  logic [17:0]  mass_kick;
  logic [19:0]  mass_inv;
  logic [8:0]   n_atoms;
  logic [8:0]   n_cons;
  logic         pass_start;
  logic [NL-1:0] lane_pass_start;
  logic [2:0]   pass_id;
  logic         round_start;
  logic         scat_flush;
  logic         atom_idle;
  logic         pos_empty;
  logic         collision;
  logic         cfg_we;
  logic [2:0]   cfg_bank;
  logic [6:0]   cfg_addr;
  logic [63:0]  cfg_data;
  logic [319:0] inv_mass;

  // LANE BUSES
  logic [NL-1:0]     round_ready;
  logic [NL-1:0]     lane_idle;
  logic [NL-1:0]     rd_req;
  logic [NL*3-1:0]   rd_bank;
  logic [NL*7-1:0]   rd_addr;
  logic [NL*64-1:0]  rd_data;
  logic [NL-1:0]     wr_en;
  logic [NL*3-1:0]   wr_bank;
  logic [NL*7-1:0]   wr_addr;
  logic [NL*64-1:0]  wr_data;
  logic [NL*64-1:0]  wr_mask;
  logic [NL-1:0]     pair_req;
  logic [NL*4-1:0]   pair_act;
  logic [NL*32-1:0]  pair_a;
  logic [NL*32-1:0]  pair_b;
  logic [NL-1:0]     pair_ack;
  logic [NL-1:0]     scat_req;
  logic [NL*4-1:0]   scat_act;
  logic [NL*32-1:0]  scat_a;
  logic [NL*32-1:0]  scat_b;
  logic [NL*240-1:0] scat_u;
  logic [NL-1:0]     scat_ack;
  logic              dx_valid;
  logic [2:0]        dx_lane;
  logic [1:0]        dx_thread;
  logic [59:0]       dx_data;

  // BANK BUSES
  logic [7:0]   bank_rd_en;
  logic [55:0]  bank_rd_addr;
  logic [511:0] bank_rd_data;

  // STEP SEQUENCER
  icu_step_seq #(
    .NUM_LANES (NL)
  ) u_seq (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .scan_en      (scan_en),
    .force_valid  (force_valid),
    .force_data   (force_data),
    .force_ready  (force_ready),
    .status_error (status_error),
    .status_idle  (status_idle),
    .pkt_valid    (pkt_valid),
    .pkt_kind     (pkt_kind),
    .pkt_field    (pkt_field),
    .pkt_index    (pkt_index),
    .pkt_payload  (pkt_payload),
    .pkt_ready    (pkt_ready),
    .mass_we      (mass_we),
    .mass_class   (mass_class),
    .mass_kick    (mass_kick),
    .mass_inv     (mass_inv),
    .n_atoms      (n_atoms),
    .n_cons       (n_cons),
    .pass_start   (pass_start),
    .lane_pass_start (lane_pass_start),
    .pass_id      (pass_id),
    .round_start  (round_start),
    .scat_flush   (scat_flush),
    .round_ready  (round_ready),
    .lane_idle    (lane_idle),
    .atom_idle    (atom_idle),
    .pos_empty    (pos_empty),
    .collision    (collision),
    .cfg_we       (cfg_we),
    .cfg_bank     (cfg_bank),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data)
  );

  // ATOM UPDATE UNIT
  icu_atom #(
    .NUM_LANES (NL)
  ) u_atom (
    .clk         (clk),
    .rst         (rst),
    .port_rst    (port_rst),
    .scan_en     (scan_en),
    .pkt_valid   (pkt_valid),
    .pkt_kind    (pkt_kind),
    .pkt_field   (pkt_field),
    .pkt_index   (pkt_index),
    .pkt_payload (pkt_payload),
    .pkt_ready   (pkt_ready),
    .mass_we     (mass_we),
    .mass_class  (mass_class),
    .mass_kick   (mass_kick),
    .mass_inv    (mass_inv),
    .inv_mass    (inv_mass),
    .pass_start  (pass_start),
    .pass_id     (pass_id),
    .n_atoms     (n_atoms),
    .atom_idle   (atom_idle),
    .pair_req    (pair_req),
    .pair_act    (pair_act),
    .pair_a      (pair_a),
    .pair_b      (pair_b),
    .pair_ack    (pair_ack),
    .dx_valid    (dx_valid),
    .dx_lane     (dx_lane),
    .dx_thread   (dx_thread),
    .dx_data     (dx_data),
    .scat_req    (scat_req),
    .scat_act    (scat_act),
    .scat_a      (scat_a),
    .scat_b      (scat_b),
    .scat_u      (scat_u),
    .scat_ack    (scat_ack),
    .scat_flush  (scat_flush),
    .pos_valid   (pos_valid),
    .pos_data    (pos_data),
    .pos_ready   (pos_ready),
    .pos_empty   (pos_empty)
  );

  // SOLVER LANES
  for (genvar k = 0; k < NL; k++) begin : g_lane
    icu_lane #(
      .LANE      (k),
      .NUM_LANES (NL)
    ) u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .pass_start  (lane_pass_start[k]),
      .pass_id     (pass_id),
      .n_cons      (n_cons),
      .lane_idle   (lane_idle[k]),
      .round_start (round_start),
      .round_ready (round_ready[k]),
      .rd_req      (rd_req[k]),
      .rd_bank     (rd_bank[k*3 +: 3]),
      .rd_addr     (rd_addr[k*7 +: 7]),
      .rd_data     (rd_data[k*64 +: 64]),
      .wr_en       (wr_en[k]),
      .wr_bank     (wr_bank[k*3 +: 3]),
      .wr_addr     (wr_addr[k*7 +: 7]),
      .wr_data     (wr_data[k*64 +: 64]),
      .wr_mask     (wr_mask[k*64 +: 64]),
      .pair_req    (pair_req[k]),
      .pair_act    (pair_act[k*4 +: 4]),
      .pair_a      (pair_a[k*32 +: 32]),
      .pair_b      (pair_b[k*32 +: 32]),
      .pair_ack    (pair_ack[k]),
      .dx_valid    (dx_valid),
      .dx_lane     (dx_lane),
      .dx_thread   (dx_thread),
      .dx_data     (dx_data),
      .scat_req    (scat_req[k]),
      .scat_act    (scat_act[k*4 +: 4]),
      .scat_a      (scat_a[k*32 +: 32]),
      .scat_b      (scat_b[k*32 +: 32]),
      .scat_u      (scat_u[k*240 +: 240]),
      .scat_ack    (scat_ack[k]),
      .inv_mass    (inv_mass)
    );
  end

  // CROSSBAR
  icu_xbar #(
    .NUM_LANES (NL)
  ) u_xbar (
    .clk          (clk),
    .rst          (rst),
    .req          (rd_req),
    .req_bank     (rd_bank),
    .req_addr     (rd_addr),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data),
    .lane_rd_data (rd_data),
    .collision    (collision)
  );

  // VECTOR BANKS
  // All eight banks exist at every lane count. Banks NUM_LANES to 7 are spare.
  for (genvar k = 0; k < 8; k++) begin : g_bank
    icu_bank #(
      .BANK      (k),
      .NUM_LANES (NL)
    ) u_bank (
      .clk          (clk),
      .rst          (rst),
      .rd_en        (bank_rd_en[k]),
      .rd_addr      (bank_rd_addr[k*7 +: 7]),
      .rd_data      (bank_rd_data[k*64 +: 64]),
      .lane_wr_en   (wr_en),
      .lane_wr_bank (wr_bank),
      .lane_wr_addr (wr_addr),
      .lane_wr_data (wr_data),
      .lane_wr_mask (wr_mask),
      .cfg_we       (cfg_we),
      .cfg_bank     (cfg_bank),
      .cfg_addr     (cfg_addr),
      .cfg_data     (cfg_data)
    );
  end

endmodule
