// Atom update unit: kick and drift, atom-state writes, pair differences, correction scatter and position output.
module icu_atom
  import icu_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_rst,
  input  logic                     scan_en,

  input  logic                     pkt_valid,
  input  logic                     pkt_kind,
  input  logic [1:0]               pkt_field,
  input  logic [7:0]               pkt_index,
  input  logic [95:0]              pkt_payload,
  output logic                     pkt_ready,

  input  logic                     mass_we,
  input  logic [3:0]               mass_class,
  input  logic [17:0]              mass_kick,
  input  logic [19:0]              mass_inv,
  output logic [319:0]             inv_mass,

  input  logic                     pass_start,
  input  logic [2:0]               pass_id,
  input  logic [8:0]               n_atoms,
  output logic                     atom_idle,

  input  logic [NUM_LANES-1:0]     pair_req,
  input  logic [NUM_LANES*4-1:0]   pair_act,
  input  logic [NUM_LANES*32-1:0]  pair_a,
  input  logic [NUM_LANES*32-1:0]  pair_b,
  output logic [NUM_LANES-1:0]     pair_ack,
  output logic                     dx_valid,
  output logic [2:0]               dx_lane,
  output logic [1:0]               dx_thread,
  output logic [59:0]              dx_data,

  input  logic [NUM_LANES-1:0]     scat_req,
  input  logic [NUM_LANES*4-1:0]   scat_act,
  input  logic [NUM_LANES*32-1:0]  scat_a,
  input  logic [NUM_LANES*32-1:0]  scat_b,
  input  logic [NUM_LANES*240-1:0] scat_u,
  output logic [NUM_LANES-1:0]     scat_ack,
  input  logic                     scat_flush,

  output logic                     pos_valid,
  output logic [103:0]             pos_data,
  input  logic                     pos_ready,
  output logic                     pos_empty
);

  localparam int NL = NUM_LANES;
  localparam int ENTRIES = 4;
  localparam int QUEUE_DEPTH = 4;

  // Most data registers below sit behind a clock gate whose enable is their
  // own load condition, so they need no load multiplexer. Each gate is also
  // open during reset, which loads don't-care values into them.

  // RAM TAGS
  // A read carries its tag from the port register to the read data register.
  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_KICK,
    TAG_FIELD,
    TAG_PAIR_A,
    TAG_PAIR_B,
    TAG_FILL,
    TAG_OUT
  } tag_t;

  tag_t       tag1;
  tag_t       tag2;
  tag_t       tag3;
  logic [9:0] info1;                   // atom and field, lane and thread, entry, or output index
  logic [9:0] info2;
  logic [9:0] info3;

  // MASS TABLE
  // Mass classes keep their contents through a reset, so the table keeps a
  // load enable behind its gate.
  logic [15:0][17:0] kick_table;
  logic [15:0][19:0] inv_table;
  logic        mass_clk;

  icu_clock_gate u_mass_gate (
    .clk         (clk),
    .enable      (mass_we | rst),
    .test_enable (scan_en),
    .gated_clk   (mass_clk)
  );

  always_ff @(posedge mass_clk) begin
    if (mass_we) begin
      kick_table[mass_class] <= mass_kick;
      inv_table[mass_class] <= mass_inv;
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_inv_mass
    assign inv_mass[20*c +: 20] = inv_table[c];
  end

  // MERGE BUFFER ENTRIES
  // Entry 0 also holds the kick or field result on its way to the RAM and
  // atom a of a pair. The merge buffer is empty outside SCATTER.
  logic [ENTRIES-1:0] ent_valid;
  logic [ENTRIES-1:0] ent_ready;       // read data has arrived
  logic [ENTRIES-1:0][7:0] ent_atom;
  logic [ENTRIES-1:0][2:0] ent_pending;   // corrections queued or in the multiplier
  logic [95:0]        ent_pos [ENTRIES];
  logic [95:0]        ent_vel [ENTRIES];
  logic [3:0]         ent_class [ENTRIES];

  // RAM PORT
  logic               ram_en;
  logic               ram_we;
  logic [7:0]         ram_addr;
  logic [ENTRIES-1:0] ram_wsel;        // one-hot entry that supplies write data
  logic [255:0]       ram_wdata;
  logic [255:0]       ram_rdata;

  always_comb begin
    ram_wdata = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      ram_wdata[195:0] |= {ent_class[e], ent_vel[e], ent_pos[e]} & {196{ram_wsel[e]}};
    end
  end

  icu_ram_atom u_ram (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // ENGINE STATE
  logic        write_back0;            // entry 0 holds a kick or field result for the RAM
  logic        pkt_last;               // a packet read was issued last cycle
  logic        field_busy;             // an atom-state write is between its read and its write
  logic        mul_kick;
  logic        mul_scat;
  logic [7:0]  mul_atom;
  logic [7:0]  pair_mask;              // reads left: bit 2t atom a, bit 2t+1 atom b of thread t
  logic [7:0]  scat_mask;              // corrections left, in the same order
  logic        out_active;
  logic [8:0]  out_index;
  logic        flush_mode;
  logic [2:0]  queue_count;
  logic        a0_valid;
  logic        fifo_credit;

  // PORT REQUESTS
  logic               scat_port_req;
  logic               scat_port_we;
  logic [7:0]         scat_port_addr;
  logic [1:0]         scat_port_entry;
  logic               pair_rd_req;
  logic [7:0]         pair_rd_atom;
  logic [2:0]         pair_pick;
  logic [2:0]         pair_lane;
  logic               out_rd_req;
  logic               pkt_take;

  logic grant_scat;
  logic grant_pair;
  logic grant_out;

  // Only one engine is active in a pass. The fixed order below only matters
  // for the kick write, which must never wait.
  assign grant_scat = scat_port_req & ~write_back0;
  assign grant_pair = pair_rd_req & ~write_back0 & ~scat_port_req;
  assign grant_out = out_rd_req & ~write_back0 & ~scat_port_req & ~pair_rd_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_en <= 1'b0;
      tag1 <= TAG_NONE;
      tag2 <= TAG_NONE;
      tag3 <= TAG_NONE;
    end else begin
      ram_en <= write_back0 | grant_scat | grant_pair | grant_out | pkt_take;
      tag2 <= tag1;
      tag3 <= tag2;
      if (write_back0) begin
        tag1 <= TAG_NONE;
      end else if (grant_scat & scat_port_we) begin
        tag1 <= TAG_NONE;
      end else if (grant_scat) begin
        tag1 <= TAG_FILL;
      end else if (grant_pair & pair_pick[0]) begin
        tag1 <= TAG_PAIR_B;
      end else if (grant_pair) begin
        tag1 <= TAG_PAIR_A;
      end else if (grant_out) begin
        tag1 <= TAG_OUT;
      end else if (pkt_take & pkt_kind) begin
        tag1 <= TAG_FIELD;
      end else if (pkt_take) begin
        tag1 <= TAG_KICK;
      end else begin
        tag1 <= TAG_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_we <= write_back0 | (grant_scat & scat_port_we);
    ram_wsel <= write_back0 ? ENTRIES'(1) : ENTRIES'(1) << scat_port_entry;
    info2 <= info1;
    info3 <= info2;
    if (write_back0) begin
      ram_addr <= ent_atom[0];
    end else if (grant_scat) begin
      ram_addr <= scat_port_addr;
      info1 <= {8'd0, scat_port_entry};
    end else if (grant_pair) begin
      ram_addr <= pair_rd_atom;
      info1 <= {5'd0, pair_lane, pair_pick[2:1]};
    end else if (grant_out) begin
      ram_addr <= out_index[7:0];
      info1 <= {2'd0, out_index[7:0]};
    end else begin
      ram_addr <= pkt_index;
      info1 <= {pkt_field, pkt_index};
    end
  end

  // READ DATA REGISTER
  // The RAM output is registered before any arithmetic. The kick factor of
  // the atom's class is looked up on the way, which is only a multiplexer.
  logic [195:0] rdata;
  logic [17:0]  kick_factor;
  logic         read_clk;

  icu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((tag2 != TAG_NONE) | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= ram_rdata[195:0];
    kick_factor <= kick_of(ram_rdata[195:192]);
  end

  // Stage 2 reads positions and velocities from a copy of its own, so that
  // the sums do not share the load of the entry fills.
  logic [191:0] rdata_sum;

  icu_fanout_reg #(
    .WIDTH (192)
  ) u_rdata_copy (
    .clk (read_clk),
    .d   (ram_rdata[191:0]),
    .q   (rdata_sum)
  );

  // PACKET PAYLOAD
  // A kick needs its force three cycles after the next packet may have
  // replaced payload_a, so the payload moves on to payload_b on the way.
  logic [95:0] payload_a;
  logic [95:0] payload_b;
  logic        payload_a_clk;
  logic        payload_b_clk;

  icu_clock_gate u_payload_a_gate (
    .clk         (clk),
    .enable      (pkt_take | rst),
    .test_enable (scan_en),
    .gated_clk   (payload_a_clk)
  );

  icu_clock_gate u_payload_b_gate (
    .clk         (clk),
    .enable      ((tag2 == TAG_KICK) | (tag2 == TAG_FIELD) | rst),
    .test_enable (scan_en),
    .gated_clk   (payload_b_clk)
  );

  always_ff @(posedge payload_a_clk) begin
    payload_a <= pkt_payload;
  end

  always_ff @(posedge payload_b_clk) begin
    payload_b <= payload_a;
  end

  // PACKETS
  logic rmw_busy;
  logic engines_busy;

  assign rmw_busy = write_back0 | field_busy | mul_kick
                  | (tag1 == TAG_KICK) | (tag2 == TAG_KICK) | (tag3 == TAG_KICK);
  assign engines_busy = (pair_mask != 8'd0) | (scat_mask != 8'd0) | out_active | flush_mode
                      | (ent_valid != '0) | (queue_count != 3'd0) | a0_valid | mul_scat;

  // Packet reads are at least two cycles apart, so the read data register
  // still holds a kicked atom in the cycle after its multiplier stage, and the
  // write five cycles after each read falls in the free cycle between reads.
  assign pkt_ready = ~write_back0 & ~pkt_last & ~field_busy & ~engines_busy & (~pkt_kind | ~rmw_busy);
  assign pkt_take = pkt_valid & pkt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_last <= 1'b0;
      field_busy <= 1'b0;
      write_back0 <= 1'b0;
    end else begin
      pkt_last <= pkt_take;
      if (pkt_take & pkt_kind) begin
        field_busy <= 1'b1;
      end else if (write_back0) begin
        field_busy <= 1'b0;
      end
      write_back0 <= mul_kick | (tag3 == TAG_FIELD);
    end
  end

  // LANE VIEWS
  logic [3:0]   lane_pair_act [NL];
  logic [31:0]  lane_pair_a [NL];
  logic [31:0]  lane_pair_b [NL];
  logic [3:0]   lane_scat_act [NL];
  logic [31:0]  lane_scat_a [NL];
  logic [31:0]  lane_scat_b [NL];
  logic [239:0] lane_scat_u [NL];

  for (genvar l = 0; l < NL; l++) begin : g_lane_view
    assign lane_pair_act[l] = pair_act[4*l +: 4];
    assign lane_pair_a[l] = pair_a[32*l +: 32];
    assign lane_pair_b[l] = pair_b[32*l +: 32];
    assign lane_scat_act[l] = scat_act[4*l +: 4];
    assign lane_scat_a[l] = scat_a[32*l +: 32];
    assign lane_scat_b[l] = scat_b[32*l +: 32];
    assign lane_scat_u[l] = scat_u[240*l +: 240];
  end

  // PAIR SERVICE
  logic [31:0]   pair_atoms_a;
  logic [31:0]   pair_atoms_b;
  logic [NL-1:0] pair_ack_q;
  logic [NL-1:0] pair_waiting;
  logic [NL-1:0] pair_above;           // lanes after the one served last
  logic [NL-1:0] pair_choice;          // one-hot, round robin
  logic [3:0]    pair_choice_act;
  logic [31:0]   pair_choice_a;
  logic [31:0]   pair_choice_b;
  logic          pair_free;
  logic          pair_capture;
  logic [7:0]    pair_left;

  assign pair_rd_req = pair_mask != 8'd0;
  assign pair_pick = lowest_bit(pair_mask);
  assign pair_rd_atom = pick_atom(pair_atoms_a, pair_atoms_b, pair_pick);
  assign pair_left = grant_pair ? pair_mask & ~(8'd1 << pair_pick) : pair_mask;
  assign pair_free = pair_left == 8'd0;
  assign pair_waiting = pair_req & ~pair_ack_q;
  assign pair_choice = round_robin(pair_waiting, pair_above);
  assign pair_capture = pair_free & (pair_waiting != '0);
  assign pair_ack = pair_ack_q;

  always_comb begin
    pair_choice_act = '0;
    pair_choice_a = '0;
    pair_choice_b = '0;
    for (int l = 0; l < NL; l++) begin
      pair_choice_act |= lane_pair_act[l] & {4{pair_choice[l]}};
      pair_choice_a |= lane_pair_a[l] & {32{pair_choice[l]}};
      pair_choice_b |= lane_pair_b[l] & {32{pair_choice[l]}};
    end
  end

  // SCATTER SERIALIZER
  logic [31:0]   scat_atoms_a;
  logic [31:0]   scat_atoms_b;
  logic [239:0]  scat_vectors;
  logic [NL-1:0] scat_ack_q;
  logic [NL-1:0] scat_waiting;
  logic [NL-1:0] scat_above;
  logic [NL-1:0] scat_choice;
  logic [3:0]    scat_choice_act;
  logic [31:0]   scat_choice_a;
  logic [31:0]   scat_choice_b;
  logic [239:0]  scat_choice_u;
  logic [2:0]    scat_pick;
  logic [2:0]    scat_after;           // pick once the current one is consumed
  logic [2:0]    scat_first;           // pick of a newly captured hand-off
  logic          scat_consume;
  logic [7:0]    scat_left;
  logic          scat_free;
  logic          scat_capture;
  logic          corr_valid;
  logic [7:0]    corr_atom;
  logic [7:0]    corr_atom_next;
  logic          corr_neg;
  logic [59:0]   corr_u;
  logic [59:0]   thread_u [4];

  for (genvar t = 0; t < 4; t++) begin : g_thread_u
    assign thread_u[t] = scat_vectors[60*t +: 60];
  end

  assign scat_pick = lowest_bit(scat_mask);
  assign corr_valid = scat_mask != 8'd0;
  assign corr_neg = ~scat_pick[0];
  assign corr_u = thread_u[scat_pick[2:1]];
  assign scat_left = scat_consume ? scat_mask & ~(8'd1 << scat_pick) : scat_mask;
  assign scat_free = scat_left == 8'd0;
  assign scat_waiting = scat_req & ~scat_ack_q;
  assign scat_choice = round_robin(scat_waiting, scat_above);
  assign scat_capture = scat_free & (scat_waiting != '0);
  assign scat_ack = scat_ack_q;

  // The atom of the next correction is held in its own register. Decoding it
  // from the mask put a priority encoder and an 8:1 select in front of the
  // merge buffer compare, which decides the RAM port in the same cycle.
  assign scat_after = lowest_bit(scat_mask & (scat_mask - 8'd1));
  assign scat_first = lowest_bit(both_sides(scat_choice_act));

  always_comb begin
    if (scat_capture) begin
      corr_atom_next = pick_atom(scat_choice_a, scat_choice_b, scat_first);
    end else if (scat_consume) begin
      corr_atom_next = pick_atom(scat_atoms_a, scat_atoms_b, scat_after);
    end else begin
      corr_atom_next = corr_atom;
    end
  end

  always_ff @(posedge clk) begin
    corr_atom <= corr_atom_next;
  end

  always_comb begin
    scat_choice_act = '0;
    scat_choice_a = '0;
    scat_choice_b = '0;
    scat_choice_u = '0;
    for (int l = 0; l < NL; l++) begin
      scat_choice_act |= lane_scat_act[l] & {4{scat_choice[l]}};
      scat_choice_a |= lane_scat_a[l] & {32{scat_choice[l]}};
      scat_choice_b |= lane_scat_b[l] & {32{scat_choice[l]}};
      scat_choice_u |= lane_scat_u[l] & {240{scat_choice[l]}};
    end
  end

  // LANE HAND-OFF REGISTERS
  logic pair_clk;
  logic scat_clk;

  icu_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_capture | rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  icu_clock_gate u_scat_gate (
    .clk         (clk),
    .enable      (scat_capture | rst),
    .test_enable (scan_en),
    .gated_clk   (scat_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_lane <= lowest_lane(pair_choice);
    pair_atoms_a <= pair_choice_a;
    pair_atoms_b <= pair_choice_b;
  end

  always_ff @(posedge scat_clk) begin
    scat_atoms_a <= scat_choice_a;
    scat_atoms_b <= scat_choice_b;
    scat_vectors <= scat_choice_u;
  end

  // A lane drops its request one cycle after it sees the acknowledge, so the
  // acknowledged lane is masked for that cycle.
  // Lanes are served round robin. With a fixed order, a low lane's next round
  // was taken ahead of the high lanes still waiting on the current round,
  // and every round then waited for the last lane.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_mask <= 8'd0;
      scat_mask <= 8'd0;
      pair_ack_q <= '0;
      scat_ack_q <= '0;
      pair_above <= '1;
      scat_above <= '1;
    end else begin
      if (pass_start) begin
        pair_above <= '1;
        scat_above <= '1;
      end else begin
        if (pair_capture) begin
          pair_above <= ~(pair_choice | (pair_choice - NL'(1)));
        end
        if (scat_capture) begin
          scat_above <= ~(scat_choice | (scat_choice - NL'(1)));
        end
      end
      pair_ack_q <= pair_capture ? pair_choice : '0;
      scat_ack_q <= scat_capture ? scat_choice : '0;
      pair_mask <= pair_capture ? both_sides(pair_choice_act) : pair_left;
      scat_mask <= scat_capture ? both_sides(scat_choice_act) : scat_left;
    end
  end

  // MERGE BUFFER LOOKUP
  logic [ENTRIES-1:0] hit_vector;
  logic               hit;
  logic [1:0]         hit_entry;
  logic [1:0]         next_victim;     // replacement pointer
  logic [ENTRIES-1:0] clean;
  logic [ENTRIES-1:0] spare;
  logic               any_free;
  logic               any_clean;
  logic               any_spare;
  logic [1:0]         victim;
  logic [1:0]         evict_entry;
  logic               queue_room;
  logic               enqueue;
  logic [1:0]         enqueue_entry;
  logic               allocate;
  logic [ENTRIES-1:0] rotated;
  logic               fill_now;
  logic               evict_now;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_lookup
    assign hit_vector[e] = ent_valid[e] & (ent_atom[e] == corr_atom);
    assign clean[e] = ent_valid[e] & ent_ready[e] & (ent_pending[e] == 3'd0);
  end

  assign hit = corr_valid & (hit_vector != '0);
  assign hit_entry = lowest_entry(hit_vector);
  assign queue_room = queue_count != 3'(QUEUE_DEPTH);
  assign any_free = ent_valid != '1;
  assign any_clean = clean != '0;
  assign victim = lowest_entry(~ent_valid);

  // The buffer keeps one entry free: whenever all four are taken, a clean
  // entry is written back in a cycle the port is otherwise unused, so a miss
  // needs only its read and a hit costs no port cycle. The entry a hit uses
  // in this cycle is never the one written back.
  assign spare = clean & ~(hit ? ENTRIES'(1) << hit_entry : '0);
  assign any_spare = spare != '0;
  assign rotated = ENTRIES'({spare, spare} >> next_victim);
  assign evict_entry = any_free ? lowest_entry(clean) : next_victim + lowest_entry(rotated);
  assign fill_now = corr_valid & queue_room & ~hit & any_free;
  assign evict_now = ~fill_now & ((~any_free & any_spare) | (flush_mode & ~corr_valid & any_clean));

  always_comb begin
    scat_port_req = fill_now | evict_now;
    scat_port_we = ~fill_now;
    scat_port_entry = fill_now ? victim : evict_entry;
    scat_port_addr = fill_now ? corr_atom : ent_atom[evict_entry];
  end

  assign allocate = grant_scat & ~scat_port_we;
  assign enqueue = (queue_room & hit) | allocate;
  assign enqueue_entry = hit ? hit_entry : victim;
  assign scat_consume = enqueue;

  // CORRECTION QUEUE
  logic [62:0] queue_store [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [62:0] queue_head;
  logic [1:0]  head_entry;
  logic        head_neg;
  logic [59:0] head_u;
  logic        a0_load;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic slot_clk;

    icu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((enqueue & (queue_write == 2'(q))) | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [62:0] slot_q;

    always_ff @(posedge slot_clk) begin
      slot_q <= {enqueue_entry, corr_neg, corr_u};
    end

    assign queue_store[q] = slot_q;
  end

  always_comb begin
    queue_head = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      queue_head |= queue_store[q] & {63{queue_read == 2'(q)}};
    end
  end

  assign head_entry = queue_head[62:61];
  assign head_neg = queue_head[60];
  assign head_u = queue_head[59:0];
  assign a0_load = (queue_count != 3'd0) & ent_ready[head_entry];

  // ENTRY CONTROL
  logic [1:0] mul_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      ent_valid <= '0;
      ent_ready <= '0;
      next_victim <= 2'd0;
      flush_mode <= 1'b0;
      queue_count <= 3'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        ent_pending[e] <= 3'd0;
      end
    end else begin
      if (grant_scat & scat_port_we) begin
        ent_valid[scat_port_entry] <= 1'b0;
      end
      if (allocate) begin
        ent_valid[victim] <= 1'b1;
        ent_ready[victim] <= 1'b0;
        next_victim <= victim + 2'd1;
      end
      if (tag3 == TAG_FILL) begin
        ent_ready[info3[1:0]] <= 1'b1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        ent_pending[e] <= ent_pending[e] + 3'((enqueue & (enqueue_entry == 2'(e))) ? 1 : 0)
                                         - 3'((mul_scat & (mul_entry == 2'(e))) ? 1 : 0);
      end

      if (scat_flush) begin
        flush_mode <= 1'b1;
      end else if ((ent_valid == '0) & ~corr_valid & (queue_count == 3'd0) & ~a0_valid & ~mul_scat) begin
        flush_mode <= 1'b0;
      end

      if (enqueue) begin
        queue_write <= queue_write + 2'd1;
      end
      if (a0_load) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(enqueue) - 3'(a0_load);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      ent_atom[victim] <= corr_atom;
    end else if (mul_kick) begin
      ent_atom[0] <= mul_atom;
    end else if (tag3 == TAG_FIELD) begin
      ent_atom[0] <= info3[7:0];
    end
  end

  // MULTIPLIER INPUT STAGE
  logic [1:0]  a0_entry;
  logic        a0_neg;
  logic [59:0] a0_u;
  logic [18:0] a0_w;
  logic [3:0]  head_class;
  logic        a0_clk;

  always_comb begin
    head_class = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_class |= ent_class[e] & {4{head_entry == 2'(e)}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a0_valid <= 1'b0;
    end else begin
      a0_valid <= a0_load;
    end
  end

  icu_clock_gate u_a0_gate (
    .clk         (clk),
    .enable      (a0_load | rst),
    .test_enable (scan_en),
    .gated_clk   (a0_clk)
  );

  // The inverse mass is below 2, so its sign bit is always zero.
  always_ff @(posedge a0_clk) begin
    a0_entry <= head_entry;
    a0_neg <= head_neg;
    a0_u <= head_u;
    a0_w <= inv_of(head_class);
  end

  // MULTIPLIER STAGE 1
  // Both products are f*k (kick) or 4u*w (scatter), so both round at bit 20:
  // rne(w*u, 18) equals rne(4*w*u, 20).
  logic                       mul_in_kick;
  logic [2:0]                 operand_neg;     // scatter of atom a: the multiplier forms -4u*w
  logic [2:0][51:0]           product_sum;
  logic [2:0][51:0]           product_carry;
  logic [2:0]                 product_tie;     // exact tie with an odd round-half-up result
  logic                       mul_clk;

  // CONTROL COPIES
  // The kick, entry select and sign of stage 2 and the kick select of stage 1
  // each drive a whole slice of the datapath. Every 16 to 32 bits get a flop
  // of their own from icu_fanout_reg, which synthesis keeps apart, so no
  // buffer tree stands between the control and the sum. Each copy loads as
  // the flop it stands for.
  localparam int KICK_COPIES = 6;              // a coordinate's pos, vel and w halves
  localparam int SELECT_COPIES = 4 * ENTRIES;  // a coordinate's pos and vel halves, by entry
  localparam int NEG_COPIES = 2;               // halves of a coordinate's rounding constant
  localparam int TIE_COPIES = 3;               // thirds of a coordinate's high rows

  logic [2:0][1:0]                  in_kick_copy;   // operand a and operand b
  logic [2:0][KICK_COPIES-1:0]      kick_copy;
  logic [2:0][SELECT_COPIES-1:0]    select_copy;
  logic [2:0][NEG_COPIES-1:0]       neg_copy;
  logic [2:0][TIE_COPIES-1:0]       tie_high_copy;  // tie of a product that is not negated
  logic [2:0][TIE_COPIES-1:0]       tie_high_next;
  logic                             in_kick_next;
  logic [ENTRIES-1:0]               select_next;
  logic                             neg_next;

  assign in_kick_next = ~rst & (tag2 == TAG_KICK);

  always_ff @(posedge clk) begin
    mul_in_kick <= in_kick_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_kick <= 1'b0;
      mul_scat <= 1'b0;
    end else begin
      mul_kick <= mul_in_kick;
      mul_scat <= a0_valid;
    end
  end

  icu_fanout_reg #(
    .WIDTH (3 * (2 + KICK_COPIES))
  ) u_kick_copies (
    .clk (clk),
    .d   ({{6{in_kick_next}}, {3*KICK_COPIES{~rst & mul_in_kick}}}),
    .q   ({in_kick_copy, kick_copy})
  );

  icu_clock_gate u_mul_gate (
    .clk         (clk),
    .enable      (mul_in_kick | a0_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (mul_clk)
  );

  logic [SELECT_COPIES-1:0]         select_spread;  // four copies of each entry's bit

  assign select_next = mul_in_kick ? '0 : ENTRIES'(1) << a0_entry;
  assign neg_next = ~mul_in_kick & a0_neg;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_select_spread
    assign select_spread[4*e +: 4] = {4{select_next[e]}};
  end

  icu_fanout_reg #(
    .WIDTH (3 * (SELECT_COPIES + NEG_COPIES + TIE_COPIES))
  ) u_select_copies (
    .clk (mul_clk),
    .d   ({{3{select_spread}}, {3*NEG_COPIES{neg_next}}, tie_high_next}),
    .q   ({select_copy, neg_copy, tie_high_copy})
  );

  // The sign of a scatter correction enters the Booth digits in stage 1,
  // so stage 2 sees the negated product and needs the sign only in its
  // rounding constant (place-3 had the sign on 312 XOR gates in stage 2).
  for (genvar c = 0; c < 3; c++) begin : g_mul
    logic signed [31:0] operand_a;
    logic [18:0]        operand_b;
    logic [51:0]        sum;
    logic [51:0]        carry;
    logic [31:0]        lowest_a;
    logic [18:0]        lowest_b;
    logic               tie;
    logic               above_a;
    logic               above_b;

    assign operand_a = in_kick_copy[c][0] ? payload_b[32*c +: 32]
                                          : {{10{a0_u[20*c+19]}}, a0_u[20*c +: 20], 2'b00};
    assign operand_b = in_kick_copy[c][1] ? {1'b0, kick_factor} : a0_w;
    assign operand_neg[c] = ~in_kick_copy[c][1] & a0_neg;

    icu_atom_mul u_mul (
      .multiplicand (operand_a),
      .multiplier   (operand_b),
      .negate       (operand_neg[c]),
      .sum          (sum),
      .carry        (carry)
    );

    // TIE DETECT
    // The product sits exactly halfway at bit 20 when the trailing zeros of
    // the operands add up to 19. Bit 20 of the product is then the XOR of the
    // bits just above the lowest ones, so stage 2 gets its tie fix from a flop
    // instead of from a carry chain over the low 20 bits.
    assign lowest_a = lowest_one32(operand_a);
    assign lowest_b = 19'(lowest_one32(32'(operand_b)));

    always_comb begin
      tie = 1'b0;
      above_a = 1'b0;
      above_b = 1'b0;
      for (int i = 1; i < 20; i++) begin
        tie |= lowest_a[i] & lowest_b[19-i];
      end
      for (int i = 0; i < 32; i++) begin
        above_a |= lowest_a[i] & (i == 31 ? operand_a[31] : operand_a[i+1]);
      end
      for (int i = 0; i < 18; i++) begin
        above_b |= lowest_b[i] & operand_b[i+1];
      end
    end

    assign tie_high_next[c] = {TIE_COPIES{tie & ~(above_a ^ above_b) & ~operand_neg[c]}};

    always_ff @(posedge mul_clk) begin
      product_sum[c] <= sum;
      product_carry[c] <= carry;
      product_tie[c] <= tie & ~(above_a ^ above_b);
    end
  end

  always_ff @(posedge mul_clk) begin
    mul_entry <= mul_in_kick ? 2'd0 : a0_entry;
    mul_atom <= info3[7:0];
  end

  // MULTIPLIER STAGE 2 AND ACCUMULATE
  // Kick: v + q, x + v + q. Scatter: vel + delta, pos + delta, with
  // delta = -q for atom a. Each result is one carry-save sum over bits 51:0
  // with the base at bit 20, so the carry out of the rounded bits moves
  // through the final adder instead of ahead of it. Synthesis maps each
  // coordinate's slice on its own.
  logic [95:0] sum_first;              // velocity result
  logic [95:0] sum_second;             // position result
  logic [59:0] difference;

  for (genvar c = 0; c < 3; c++) begin : g_accumulate
    logic [32*ENTRIES-1:0] entry_pos;
    logic [32*ENTRIES-1:0] entry_vel;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign entry_pos[32*e +: 32] = ent_pos[e][32*c +: 32];
      assign entry_vel[32*e +: 32] = ent_vel[e][32*c +: 32];
    end

    icu_atom_slice #(
      .ENTRIES (ENTRIES)
    ) u_slice (
      .term_sum   (product_sum[c]),
      .term_carry (product_carry[c]),
      .take_back  (product_tie[c]),
      .take_high  (tie_high_copy[c]),
      .neg        (neg_copy[c]),
      .kick       (kick_copy[c]),
      .select     (select_copy[c]),
      .read_pos   (rdata_sum[32*c +: 32]),
      .read_vel   (rdata_sum[96+32*c +: 32]),
      .entry_pos  (entry_pos),
      .entry_vel  (entry_vel),
      .sum_first  (sum_first[32*c +: 32]),
      .sum_second (sum_second[32*c +: 32]),
      .difference (difference[20*c +: 20])
    );
  end

  // ENTRY DATA
  // An entry loads either the stage-2 sums or the read data, with the field
  // of an atom-state write put in place.
  logic               read_field;
  logic [95:0]        read_pos;
  logic [95:0]        read_vel;
  logic [3:0]         read_class;
  logic               take_sum;
  logic [ENTRIES-1:0] ent_load;

  assign read_field = tag3 == TAG_FIELD;
  assign read_pos = (read_field & (info3[9:8] == FIELD_POSITION)) ? payload_b : rdata[95:0];
  assign read_vel = (read_field & (info3[9:8] == FIELD_VELOCITY)) ? payload_b : rdata[191:96];
  assign read_class = (read_field & (info3[9:8] == FIELD_CLASS)) ? payload_b[3:0] : rdata[195:192];
  assign take_sum = mul_kick | mul_scat;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic sum_here;
    logic fill_here;

    // A fill of one entry can meet the sums of another in the same cycle.
    assign sum_here = take_sum & (mul_entry == 2'(e));
    assign fill_here = (tag3 == TAG_FILL) & (info3[1:0] == 2'(e));

    if (e == 0) begin : g_first
      assign ent_load[e] = fill_here | sum_here | read_field | (tag3 == TAG_PAIR_A);
    end else begin : g_other
      assign ent_load[e] = fill_here | sum_here;
    end

    icu_clock_gate u_gate (
      .clk         (clk),
      .enable      (ent_load[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [95:0] pos_q;
    logic [95:0] vel_q;
    logic [3:0]  class_q;

    always_ff @(posedge entry_clk) begin
      pos_q <= sum_here ? sum_second : read_pos;
      vel_q <= sum_here ? sum_first : read_vel;
      if (~(sum_here & mul_scat)) begin
        class_q <= read_class;
      end
    end

    assign ent_pos[e] = pos_q;
    assign ent_vel[e] = vel_q;
    assign ent_class[e] = class_q;
  end

  // PAIR DIFFERENCES
  logic        dx_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      dx_valid <= 1'b0;
    end else begin
      dx_valid <= tag3 == TAG_PAIR_B;
    end
  end

  icu_clock_gate u_dx_gate (
    .clk         (clk),
    .enable      ((tag3 == TAG_PAIR_B) | rst),
    .test_enable (scan_en),
    .gated_clk   (dx_clk)
  );

  always_ff @(posedge dx_clk) begin
    dx_data <= difference;
    dx_lane <= info3[4:2];
    dx_thread <= info3[1:0];
  end

  // POSITION OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      out_active <= 1'b0;
      out_index <= 9'd0;
    end else if (pass_start & (pass_id == PASS_OUT)) begin
      out_active <= n_atoms != 9'd0;
      out_index <= 9'd0;
    end else if (grant_out) begin
      out_index <= out_index + 9'd1;
      out_active <= out_index + 9'd1 != n_atoms;
    end
  end

  assign out_rd_req = out_active & fifo_credit;

  icu_pos_fifo u_fifo (
    .clk       (clk),
    .rst       (rst),
    .port_rst  (port_rst),
    .scan_en   (scan_en),
    .reserve   (grant_out),
    .credit    (fifo_credit),
    .push      (tag3 == TAG_OUT),
    .push_data ({info3[7:0], rdata[95:0]}),
    .pos_valid (pos_valid),
    .pos_data  (pos_data),
    .pos_ready (pos_ready),
    .empty     (pos_empty)
  );

  // IDLE
  logic busy;

  assign busy = pkt_take | rmw_busy | engines_busy | pair_capture | scat_capture | dx_valid
              | (tag1 != TAG_NONE) | (tag2 != TAG_NONE) | (tag3 != TAG_NONE) | ram_en
              | pass_start | scat_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      atom_idle <= 1'b1;
    end else begin
      atom_idle <= ~busy;
    end
  end

  // HELPERS
  function automatic logic [17:0] kick_of(input logic [3:0] mass_class_in);
    kick_of = '0;
    for (int c = 0; c < 16; c++) begin
      kick_of |= kick_table[c] & {18{mass_class_in == 4'(c)}};
    end
  endfunction

  function automatic logic [18:0] inv_of(input logic [3:0] mass_class_in);
    logic [19:0] entry;
    inv_of = '0;
    for (int c = 0; c < 16; c++) begin
      entry = inv_table[c];
      inv_of |= entry[18:0] & {19{mass_class_in == 4'(c)}};
    end
  endfunction

  function automatic logic [2:0] lowest_bit(input logic [7:0] mask);
    lowest_bit = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (mask[k]) begin
        lowest_bit = 3'(k);
      end
    end
  endfunction

  function automatic logic [2:0] lowest_lane(input logic [NL-1:0] mask);
    lowest_lane = 3'd0;
    for (int k = NL - 1; k >= 0; k--) begin
      if (mask[k]) begin
        lowest_lane = 3'(k);
      end
    end
  endfunction

  // Lowest waiting lane after the last one served, else the lowest waiting.
  function automatic logic [NL-1:0] round_robin(input logic [NL-1:0] waiting, input logic [NL-1:0] above);
    logic [NL-1:0] later;
    later = waiting & above;
    if (later != '0) begin
      round_robin = later & (~later + NL'(1));
    end else begin
      round_robin = waiting & (~waiting + NL'(1));
    end
  endfunction

  function automatic logic [1:0] lowest_entry(input logic [ENTRIES-1:0] mask);
    lowest_entry = 2'd0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (mask[k]) begin
        lowest_entry = 2'(k);
      end
    end
  endfunction

  function automatic logic [7:0] pick_atom(input logic [31:0] atoms_a, input logic [31:0] atoms_b,
                                           input logic [2:0] pick);
    logic [7:0] atom_of [8];
    for (int t = 0; t < 4; t++) begin
      atom_of[2*t] = atoms_a[8*t +: 8];
      atom_of[2*t+1] = atoms_b[8*t +: 8];
    end
    pick_atom = atom_of[pick];
  endfunction

  function automatic logic [7:0] both_sides(input logic [3:0] active);
    for (int t = 0; t < 4; t++) begin
      both_sides[2*t] = active[t];
      both_sides[2*t+1] = active[t];
    end
  endfunction

  function automatic logic [31:0] lowest_one32(input logic [31:0] value);
    logic [31:0] below;
    below = value << 1;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      below = below | (below << distance);
    end
    return value & ~below;
  endfunction


`ifndef SYNTHESIS
  // One engine at a time on the port, and one entry per atom.
  logic [4:0] port_users;

  assign port_users = {write_back0, scat_port_req, pair_rd_req, out_rd_req, pkt_take};

  always @(posedge clk) begin
    if (~rst) begin
      assert ((port_users & (port_users - 5'd1)) == 5'd0);
      assert (~corr_valid | (corr_atom == pick_atom(scat_atoms_a, scat_atoms_b, scat_pick)));
      assert (mul_in_kick == (tag3 == TAG_KICK));
      for (int c = 0; c < 3; c++) begin
        logic [51:0] term_sum;
        logic [51:0] term_carry;
        logic [1:0]  neg;
        logic [20:0] low;
        term_sum = product_sum[c];
        term_carry = product_carry[c];
        neg = neg_copy[c];
        low = {1'b0, term_sum[19:0]} + {1'b0, term_carry[19:0]};
        // A negated product has the opposite parity at bit 20.
        assert (~(mul_kick | mul_scat) | (product_tie[c] == ((low[19:0] == 20'h80000)
                & ~(term_sum[20] ^ term_carry[20] ^ low[20] ^ neg[0]))));
      end
      for (int e = 0; e < ENTRIES; e++) begin
        for (int f = e + 1; f < ENTRIES; f++) begin
          assert (~(ent_valid[e] & ent_valid[f] & (ent_atom[e] == ent_atom[f])));
        end
      end
    end
  end
`endif

endmodule
