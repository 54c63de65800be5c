// Self-checking top-level testbench of Pilaster-ICU, driven by a stream of packets and expected positions.
module pilaster_icu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int SETTLE_CYCLES   = 32;      // a barrier waits this long after the last force transfer or reset
  localparam int IDLE_SLACK      = 16;      // status_idle may lag a step start or end by this many cycles
  localparam int WATCHDOG_CYCLES = 40000;   // no transfer and no stream progress for this long ends the run
  localparam int DRAIN_CYCLES    = 64;      // quiet time after the last barrier, to catch extra packets
  localparam int LOCK_HOLD       = 3;       // negative edges after rst_n falls before the next packet is shown

  // STREAM LINE KINDS
  localparam byte LINE_PACKET   = "P";
  localparam byte LINE_OUTPUT   = "O";
  localparam byte LINE_BARRIER  = "B";
  localparam byte LINE_ERROR    = "X";
  localparam byte LINE_RESET    = "R";
  localparam byte LINE_CUT      = "K";
  localparam byte LINE_JOIN     = "J";
  localparam byte LINE_LABEL    = "F";
  localparam byte LINE_WAIT     = "W";
  localparam byte LINE_SAME     = "S";

  // RESET PHASES SEEN AT THE PORTS
  localparam int PHASE_RUN     = 0;
  localparam int PHASE_LOW     = 1;
  localparam int PHASE_RELEASE = 2;

  // CONFIGURATION STATES
  localparam int CONFIG_LOCKED     = 0;
  localparam int CONFIG_LOADING    = 1;
  localparam int CONFIG_CONFIGURED = 2;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         force_valid = 1'b0;
  logic [105:0] force_data = '0;
  logic         force_ready;
  logic         pos_valid;
  logic [103:0] pos_data;
  logic         pos_ready = 1'b0;
  logic [1:0]   status_error;
  logic         status_idle;
  logic [7:0]   scan_out;

  pilaster_icu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .force_valid  (force_valid),
    .force_data   (force_data),
    .force_ready  (force_ready),
    .pos_valid    (pos_valid),
    .pos_data     (pos_data),
    .pos_ready    (pos_ready),
    .status_error (status_error),
    .status_idle  (status_idle),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // OPTIONS
  bit    running = 1'b0;
  bit    finished = 1'b0;
  string case_name;
  int    seed;
  bit    gaps_on;
  bit    stall_on;
  bit    workload_on;
  real   period_ns;

  // STREAM
  byte          line_kind[$];
  logic [105:0] line_packet[$];
  int           line_argument[$];                 // output index, cut count, error value or label index
  bit           line_on_output[$];               // K counts position packets
  int           line_join[$];                     // K: index of its J
  int           line_delay[$];                    // K: cycles from the count to the reset
  int           line_number[$];
  logic [103:0] expected[$];
  int           expected_line[$];
  string        label_text[$];
  int           line_total;
  int           max_cycles;

  // RANDOM GAPS AND STALLS
  int unsigned random_state;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // RUN STATE
  int           cycle;
  int           progress_cycle;
  int           force_transfers;
  int           position_transfers;
  int           released;                         // O lines the stream has reached
  int           matched;                          // O lines compared with a received packet
  logic [103:0] unmatched[$];                     // received before their O line was reached
  int           stream_index;
  bit           presenting;
  int           present_base;
  int           present_hold;
  int           gap_index;
  int           gap_left;
  bit           after_reset;
  int           reset_left;
  bit           cut_armed;
  bit           cut_on_output;
  int           cut_count;
  int           cut_base;
  int           cut_join;
  int           cut_delay;
  bit           cut_waiting;                      // count reached, reset after cut_left cycles
  int           cut_left;
  bit           sink_hold;                        // pos_ready held low until rst_n rises
  bit           closing;                          // rst_n is low and packets flow until the port closes
  bit           same_edge;                        // next packet goes with the next position packet
  bit           same_edge_shown;
  bit           timed;                            // from a W line to the next barrier: no gaps
  int           drain_left;
  int           stall_left;
  int           stall_seen_positions;
  int           stall_seen_step;

  // PORT HISTORY AND RESET WINDOW
  int           reset_phase;
  int           reset_low_edge;                   // first edge that sampled rst_n low
  int           reset_high_edge;                  // first edge that sampled rst_n high again
  int           quiet_since;
  bit           ready_seen;
  bit           ports_defined;                    // the first reset has reached the ports
  bit           last_pos_valid;
  bit           last_pos_ready;
  logic [103:0] last_pos_data;

  // PORT-LEVEL MODEL OF STEPS
  int           model_config;
  int           model_atoms;
  bit           model_step;
  int           model_forces;
  int           model_positions;
  bit           model_taken[256];
  logic [105:0] model_queue[$];
  int           idle_change_cycle;
  int           step_end_cycle;                   // edge of the step's last position packet
  int           steps_started;

  // STEP INTERVAL FIGURE
  int           last_step_end;
  bit           interval_clean;
  int           longest_interval;
  int           intervals;

  // FAILURE
  function automatic void fail_now(input string message);
    if (!finished) begin
      if (line_total == 0) begin
        $display("BENCH FAIL %s", message);
      end else if (stream_index < line_total && line_number[stream_index] == 0) begin
        $display("BENCH FAIL cycle %0d, reset preamble: %s", cycle, message);
      end else if (stream_index < line_total) begin
        $display("BENCH FAIL cycle %0d, stream line %0d: %s", cycle, line_number[stream_index], message);
      end else begin
        $display("BENCH FAIL cycle %0d, end of stream: %s", cycle, message);
      end
      finished = 1'b1;
      running = 1'b0;
      $finish;
    end
  endfunction

  // STREAM PARSING
  function automatic bit hex_digit(input byte character, output logic [3:0] nibble);
    nibble = 4'd0;
    if (character >= "0" && character <= "9") begin
      nibble = 4'(int'(character) - "0");
      return 1'b1;
    end
    if (character >= "a" && character <= "f") begin
      nibble = 4'(int'(character) - "a" + 10);
      return 1'b1;
    end
    if (character >= "A" && character <= "F") begin
      nibble = 4'(int'(character) - "A" + 10);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit parse_hex(input string text, input int digits, output logic [107:0] value);
    logic [3:0] nibble;
    value = '0;
    if (text.len() != digits) begin
      return 1'b0;
    end
    for (int i = 0; i < digits; i++) begin
      if (!hex_digit(text[i], nibble)) begin
        return 1'b0;
      end
      value = {value[103:0], nibble};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(input string text, output int value);
    value = 0;
    if (text.len() == 0 || text.len() > 6) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") begin
        return 1'b0;
      end
      value = value * 10 + int'(text[i]) - "0";
    end
    return 1'b1;
  endfunction

  function automatic void add_line(input byte kind, input logic [105:0] packet, input int argument,
                                   input bit on_output, input int number);
    line_kind.push_back(kind);
    line_packet.push_back(packet);
    line_argument.push_back(argument);
    line_on_output.push_back(on_output);
    line_join.push_back(-1);
    line_delay.push_back(0);
    line_number.push_back(number);
  endfunction

  function automatic string parse_line(input string text, input int number, inout int open_cut);
    string       body;
    string       word[4];
    int          count;
    int          cut;
    int          delay;
    bit          on_output;
    int          start;
    logic [107:0] value;

    // strip comment and line end
    body = text;
    for (int i = 0; i < body.len(); i++) begin
      if (body[i] == "#") begin
        body = body.substr(0, i - 1);
        break;
      end
    end
    count = 0;
    for (int i = 0; i < 4; i++) begin
      word[i] = "";
    end
    start = -1;
    for (int i = 0; i <= body.len(); i++) begin
      if (i == body.len() || body[i] == " " || body[i] == "\t") begin
        if (start >= 0) begin
          if (count < 4) begin
            word[count] = body.substr(start, i - 1);
          end
          count++;
          start = -1;
        end
      end else if (start < 0) begin
        start = i;
      end
    end
    if (count == 0) begin
      return "";
    end

    if (word[0] == "P") begin
      if (count != 2 || !parse_hex(word[1], 27, value) || value[107:106] != 2'b00) begin
        return "bad P line";
      end
      add_line(LINE_PACKET, value[105:0], 0, 1'b0, number);
    end else if (word[0] == "O") begin
      if (count != 2 || !parse_hex(word[1], 26, value)) begin
        return "bad O line";
      end
      add_line(LINE_OUTPUT, '0, expected.size(), 1'b0, number);
      expected.push_back(value[103:0]);
      expected_line.push_back(number);
    end else if (word[0] == "B" || word[0] == "R") begin
      if (count != 1) begin
        return "bad B or R line";
      end
      add_line(word[0] == "B" ? LINE_BARRIER : LINE_RESET, '0, 0, 1'b0, number);
    end else if (word[0] == "X") begin
      if (count != 2 || !parse_hex(word[1], 1, value) || value > 3) begin
        return "bad X line";
      end
      add_line(LINE_ERROR, '0, int'(value[1:0]), 1'b0, number);
    end else if (word[0] == "K") begin
      on_output = 1'b0;
      delay = 0;
      if (count < 2 || count > 4 || !parse_decimal(word[1], cut)) begin
        return "bad K line";
      end
      for (int i = 2; i < count; i++) begin
        if (i == 2 && word[i] == "out") begin
          on_output = 1'b1;
        end else if (i != count - 1 || word[i].len() < 2 || word[i][0] != "+"
                     || !parse_decimal(word[i].substr(1, word[i].len() - 1), delay) || delay == 0) begin
          return "bad K line";
        end
      end
      if (open_cut >= 0) begin
        return "K inside another K";
      end
      open_cut = line_kind.size();
      add_line(LINE_CUT, '0, cut, on_output, number);
      line_delay[open_cut] = delay;
    end else if (word[0] == "J") begin
      if (count != 1 || open_cut < 0) begin
        return "J without K";
      end
      line_join[open_cut] = line_kind.size();
      open_cut = -1;
      add_line(LINE_JOIN, '0, 0, 1'b0, number);
    end else if (word[0] == "W") begin
      if (count != 2 || !parse_decimal(word[1], cut)) begin
        return "bad W line";
      end
      add_line(LINE_WAIT, '0, cut, 1'b0, number);
    end else if (word[0] == "S") begin
      if (count != 1) begin
        return "bad S line";
      end
      add_line(LINE_SAME, '0, 0, 1'b0, number);
    end else if (word[0] == "F") begin
      start = 1;
      while (start < body.len() && (body[start] == " " || body[start] == "\t")) begin
        start++;
      end
      add_line(LINE_LABEL, '0, label_text.size(), 1'b0, number);
      label_text.push_back(start < body.len() ? body.substr(start, body.len() - 1) : "");
    end else begin
      return {"unknown directive ", word[0]};
    end
    return "";
  endfunction

  task automatic read_stream(input string path);
    int    file;
    int    number;
    int    open_cut;
    string text;
    string problem;

    // A force packet while locked must set status_error[1], and the reset
    // that follows must clear it before the stream starts.
    add_line(LINE_PACKET, {2'd0, 8'd0, 96'd0}, 0, 1'b0, 0);
    add_line(LINE_BARRIER, '0, 0, 1'b0, 0);
    add_line(LINE_ERROR, '0, 2, 1'b0, 0);
    add_line(LINE_RESET, '0, 0, 1'b0, 0);

    file = $fopen(path, "r");
    if (file == 0) begin
      fail_now({"cannot open ", path});
      return;
    end
    number = 0;
    open_cut = -1;
    while ($fgets(text, file) > 0) begin
      number++;
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r")) begin
        text = text.substr(0, text.len() - 2);
      end
      problem = parse_line(text, number, open_cut);
      if (problem != "") begin
        $fclose(file);
        fail_now($sformatf("%s, line %0d of %s: %s", problem, number, path, text));
        return;
      end
    end
    $fclose(file);
    if (open_cut >= 0) begin
      fail_now($sformatf("K on line %0d has no J", line_number[open_cut]));
      return;
    end
    if (expected.size() == 0) begin
      fail_now({"no O line in ", path});
      return;
    end
    for (int i = 0; i < line_kind.size(); i++) begin
      if (line_kind[i] == LINE_SAME && (i + 1 >= line_kind.size() || line_kind[i + 1] != LINE_PACKET)) begin
        fail_now($sformatf("S on line %0d is not followed by a P line", line_number[i]));
        return;
      end
    end
    line_total = line_kind.size();
  endtask

  // MODEL OF STEP START AND END
  function automatic void model_reset();
    model_config = CONFIG_LOCKED;
    model_atoms = 0;
    model_step = 1'b0;
    model_forces = 0;
    model_positions = 0;
    model_queue.delete();
    idle_change_cycle = cycle;
    last_step_end = -1;
  endfunction

  function automatic void model_start_step(input int index);
    for (int i = 0; i < 256; i++) begin
      model_taken[i] = 1'b0;
    end
    model_taken[index] = 1'b1;
    model_step = 1'b1;
    model_forces = 1;
    model_positions = 0;
    idle_change_cycle = cycle;
    steps_started++;
  endfunction

  function automatic void model_control(input logic [7:0] opcode, input logic [95:0] operand);
    int atoms;
    int constraints;
    case (opcode)
      8'h00: begin
        model_config = CONFIG_LOADING;
      end
      8'h01: begin
        if (model_config == CONFIG_LOADING) begin
          model_config = CONFIG_CONFIGURED;
        end
      end
      8'h03: begin
        atoms = int'(operand[8:0]);
        constraints = int'(operand[24:16]);
        if (model_config != CONFIG_LOCKED && atoms >= 1 && atoms <= 256 && constraints <= 256) begin
          model_atoms = atoms;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Packets are decoded in transfer order. A force packet that arrives after
  // every force of the running step stays at the head until the step ends.
  function automatic void model_advance();
    logic [105:0] packet;
    int           index;
    while (model_queue.size() > 0) begin
      packet = model_queue[0];
      index = int'(packet[103:96]);
      if (model_step) begin
        if (packet[105:104] == 2'd0) begin
          if (model_forces == model_atoms) begin
            break;
          end
          if (index < model_atoms && !model_taken[index]) begin
            model_taken[index] = 1'b1;
            model_forces++;
          end
        end
        void'(model_queue.pop_front());
        continue;
      end
      void'(model_queue.pop_front());
      if (packet[105:104] == 2'd0) begin
        if (model_config == CONFIG_CONFIGURED && index < model_atoms) begin
          model_start_step(index);
        end
      end else if (packet[105:104] == 2'd3) begin
        model_control(packet[103:96], packet[95:0]);
      end
    end
  endfunction

  // POSITION MATCHING
  function automatic void compare_position(input logic [103:0] packet);
    if (packet !== expected[matched]) begin
      fail_now($sformatf("position %0d (O line %0d) expected %026h got %026h", matched,
                         expected_line[matched], expected[matched], packet));
      return;
    end
    matched++;
  endfunction

  function automatic void release_expected();
    released++;
    if (unmatched.size() > 0) begin
      compare_position(unmatched.pop_front());
    end
  endfunction

  // PORT MONITOR
  function automatic void track_reset();
    if (!rst_n) begin
      if (reset_phase != PHASE_LOW) begin
        reset_phase = PHASE_LOW;
        reset_low_edge = cycle;
      end
      if (cycle == reset_low_edge + 3) begin
        model_reset();
        unmatched.delete();
        ports_defined = 1'b1;
      end
    end else if (reset_phase == PHASE_LOW) begin
      reset_phase = PHASE_RELEASE;
      reset_high_edge = cycle;
      ready_seen = 1'b0;
    end
  endfunction

  function automatic void check_reset_window();
    bit ports_closed;
    bit status_cleared;
    ports_closed = (reset_phase == PHASE_LOW && cycle >= reset_low_edge + 3) ||
                   (reset_phase == PHASE_RELEASE && cycle <= reset_high_edge + 3);
    status_cleared = (reset_phase == PHASE_LOW && cycle >= reset_low_edge + 4) ||
                     (reset_phase == PHASE_RELEASE && cycle <= reset_high_edge + 3);
    if (ports_closed && (force_ready || pos_valid)) begin
      fail_now($sformatf("force_ready %0b pos_valid %0b while the logic is in reset", force_ready, pos_valid));
      return;
    end
    if (status_cleared && (status_error != 2'b00 || !status_idle)) begin
      fail_now($sformatf("status_error %0d status_idle %0b during reset", status_error, status_idle));
      return;
    end
    if (reset_phase == PHASE_RELEASE && cycle >= reset_high_edge + 4) begin
      if (force_ready) begin
        ready_seen = 1'b1;
      end
      if (cycle == reset_high_edge + 6) begin
        if (!ready_seen) begin
          fail_now("force_ready did not rise within six edges of the reset release");
          return;
        end
        reset_phase = PHASE_RUN;
        quiet_since = cycle;
      end
    end
  endfunction

  function automatic void check_position_hold();
    if (reset_phase == PHASE_RUN && last_pos_valid && !last_pos_ready) begin
      if (!pos_valid) begin
        fail_now("pos_valid fell without a transfer");
      end else if (pos_data !== last_pos_data) begin
        fail_now($sformatf("pos_data changed from %026h to %026h while pos_ready was 0", last_pos_data, pos_data));
      end
    end
  endfunction

  function automatic void take_force();
    force_transfers++;
    quiet_since = cycle;
    progress_cycle = cycle;
    if (force_data[105:104] != 2'd0) begin
      interval_clean = 1'b0;
    end
    model_queue.push_back(force_data);
    model_advance();
  endfunction

  function automatic void take_position();
    position_transfers++;
    progress_cycle = cycle;
    if (status_idle) begin
      fail_now("status_idle is 1 while a position packet is transferred");
      return;
    end
    if (!model_step) begin
      fail_now("position packet outside a step");
      return;
    end
    if (model_forces < model_atoms) begin
      fail_now($sformatf("position packet after %0d of %0d forces", model_forces, model_atoms));
      return;
    end
    if (matched < released) begin
      compare_position(pos_data);
    end else begin
      unmatched.push_back(pos_data);
    end
    model_positions++;
    if (model_positions == model_atoms) begin
      model_step = 1'b0;
      idle_change_cycle = cycle;
      step_end_cycle = cycle;
      if (last_step_end >= 0 && interval_clean) begin
        intervals++;
        if (workload_on) begin
          $display("cycle %0d: step ended %0d cycles after the previous one", cycle, cycle - last_step_end);
        end
        if (cycle - last_step_end > longest_interval) begin
          longest_interval = cycle - last_step_end;
        end
      end
      last_step_end = cycle;
      interval_clean = 1'b1;
      model_advance();
    end
  endfunction

  // status_idle rises at the edge after the last position packet, so a
  // packet transferred at that edge is already decided outside the step.
  function automatic void check_step_end();
    if (step_end_cycle < 0 || reset_phase != PHASE_RUN || !rst_n) begin
      step_end_cycle = -1;
      return;
    end
    if (cycle == step_end_cycle + 1 && status_idle) begin
      fail_now("status_idle rose in the edge of the last position packet");
    end else if (cycle == step_end_cycle + 2) begin
      if (!status_idle) begin
        fail_now("status_idle did not rise at the edge after the last position packet");
      end
      step_end_cycle = -1;
    end
  endfunction

  function automatic void check_idle();
    if (reset_phase == PHASE_RUN && cycle - idle_change_cycle > IDLE_SLACK && status_idle != !model_step) begin
      fail_now($sformatf("status_idle %0b but a step is %0s", status_idle, model_step ? "running" : "not running"));
    end
  endfunction

  always @(posedge clk) begin
    if (running) begin
      cycle++;
      track_reset();
      check_reset_window();
      check_position_hold();
      // A packet shown for S must go with a position packet in this edge.
      if (same_edge_shown && !(force_valid && force_ready && pos_valid && pos_ready)) begin
        fail_now($sformatf("S: force_ready %0b pos_valid %0b, the packet and a position did not meet",
                           force_ready, pos_valid));
      end
      same_edge_shown = 1'b0;
      // Flops start from any value, so the ports mean nothing until the
      // first reset has reached them, three edges after rst_n falls.
      if (ports_defined && force_valid && force_ready) begin
        take_force();
      end
      if (ports_defined && pos_valid && pos_ready) begin
        take_position();
      end
      check_step_end();
      check_idle();
      last_pos_valid = pos_valid;
      last_pos_ready = pos_ready;
      last_pos_data = pos_data;
      if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
        fail_now($sformatf("watchdog, no progress for %0d cycles", WATCHDOG_CYCLES));
      end else if (cycle > max_cycles) begin
        fail_now($sformatf("watchdog, run longer than %0d cycles", max_cycles));
      end
    end
  end

  // RESET DRIVER
  // An open reset leaves the force source running until force_ready falls,
  // so that packets are still in the skid buffer, the sequencer and the atom
  // unit when the logic enters reset.
  function automatic void start_reset(input bit open);
    if (matched < released) begin
      fail_now($sformatf("reset with %0d expected position packets not received", released - matched));
      return;
    end
    rst_n = 1'b0;
    reset_left = 4 + random_below(5);
    after_reset = 1'b1;
    closing = open;
    if (!open) begin
      present_hold = LOCK_HOLD;
      presenting = 1'b0;
      force_valid = 1'b0;
    end
    cut_armed = 1'b0;
    cut_waiting = 1'b0;
    same_edge = 1'b0;
    interval_clean = 1'b0;
    progress_cycle = cycle;
  endfunction

  function automatic void drive_reset();
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        sink_hold = 1'b0;
      end
    end
    if (present_hold > 0) begin
      present_hold--;
    end
  endfunction

  // POSITION SINK
  // Long stalls start at a position transfer or as the first packet of a
  // step appears, so that they fall inside the position stream.
  function automatic void drive_sink();
    if (sink_hold || same_edge) begin
      pos_ready = 1'b0;
      return;
    end
    if (!stall_on || workload_on) begin
      pos_ready = 1'b1;
      return;
    end
    if (stall_left == 0) begin
      if (position_transfers != stall_seen_positions) begin
        stall_seen_positions = position_transfers;
        if (random_below(64) == 0) begin
          stall_left = 200 + random_below(400);
        end
      end else if (pos_valid && model_step && model_positions == 0 && stall_seen_step != steps_started) begin
        stall_seen_step = steps_started;
        if (random_below(2) == 0) begin
          stall_left = 200 + random_below(400);
        end
      end
      if (stall_left == 0 && random_below(4) == 0) begin
        stall_left = 1 + random_below(6);
      end
    end
    pos_ready = stall_left == 0;
    if (stall_left > 0) begin
      stall_left--;
    end
  endfunction

  // FORCE SOURCE
  function automatic int draw_gap();
    int choice;
    if (!gaps_on || workload_on) begin
      return 0;
    end
    choice = int'(random_below(16));
    if (choice < 9) begin
      return 0;
    end
    if (choice < 14) begin
      return 1 + int'(random_below(4));
    end
    if (choice < 15) begin
      return 5 + int'(random_below(20));
    end
    return 40 + int'(random_below(60));
  endfunction

  function automatic bit barrier_met();
    if (reset_phase != PHASE_RUN || reset_left > 0 || !status_idle || model_step || matched < released ||
        cycle - quiet_since < SETTLE_CYCLES) begin
      return 1'b0;
    end
    if (unmatched.size() > 0) begin
      fail_now($sformatf("%0d position packets without an O line", unmatched.size()));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // The first packet after a reset is shown while the ports are closed, so it
  // is valid in the first cycle force_ready is 1.
  function automatic bit try_present();
    if (present_hold > 0) begin
      return 1'b0;
    end
    if (workload_on && matched < released) begin
      return 1'b0;
    end
    if (gap_index != stream_index) begin
      gap_index = stream_index;
      gap_left = (after_reset || same_edge || timed) ? 0 : draw_gap();
    end
    if (gap_left > 0) begin
      gap_left--;
      return 1'b0;
    end
    // S: show the packet and raise pos_ready together, so both transfer at
    // the next edge. Both flops hold until that edge.
    if (same_edge) begin
      if (!model_step) begin
        fail_now("S: the step ended before its packet could meet a position packet");
        return 1'b0;
      end
      if (!pos_valid || !force_ready) begin
        return 1'b0;
      end
      pos_ready = 1'b1;
      same_edge = 1'b0;
      same_edge_shown = 1'b1;
    end
    force_valid = 1'b1;
    force_data = line_packet[stream_index];
    presenting = 1'b1;
    present_base = force_transfers;
    after_reset = 1'b0;
    return 1'b1;
  endfunction

  function automatic void finish_run();
    $display("case %s: %0d packets sent, %0d positions matched, %0d steps, %0d cycles", case_name,
             force_transfers, matched, steps_started, cycle);
    if (workload_on) begin
      if (intervals == 0) begin
        fail_now("no step interval measured in the workload run");
        return;
      end
      $display("FIGURE step_cycles %0d", longest_interval);
    end
    $display("BENCH PASS");
    finished = 1'b1;
    running = 1'b0;
    $finish;
  endfunction

  function automatic void walk_stream();
    bit blocked;
    int start_index;

    // presented packet taken
    if (presenting && force_transfers != present_base) begin
      presenting = 1'b0;
      force_valid = 1'b0;
      stream_index++;
    end

    // cut by reset, at once or cut_delay cycles after the count
    if (cut_armed && !cut_waiting) begin
      if ((!cut_on_output && force_transfers - cut_base >= cut_count) ||
          (cut_on_output && position_transfers - cut_base >= cut_count)) begin
        if (cut_delay == 0) begin
          start_reset(1'b0);
          stream_index = cut_join + 1;
        end else begin
          cut_waiting = 1'b1;
          cut_left = cut_delay;
          sink_hold = cut_on_output;
        end
      end
    end else if (cut_waiting) begin
      cut_left--;
      if (cut_left == 0) begin
        start_reset(1'b1);
      end
    end

    // The port closes at the third edge that samples rst_n low.
    if (closing && reset_phase == PHASE_LOW && cycle >= reset_low_edge + 2) begin
      closing = 1'b0;
      presenting = 1'b0;
      force_valid = 1'b0;
      stream_index = cut_join + 1;
    end

    start_index = stream_index;
    blocked = 1'b0;
    while (!finished && !blocked && !presenting && stream_index < line_total) begin
      case (line_kind[stream_index])
        LINE_OUTPUT: begin
          release_expected();
          stream_index++;
        end
        LINE_LABEL: begin
          $display("cycle %0d: %s", cycle, label_text[line_argument[stream_index]]);
          stream_index++;
        end
        LINE_ERROR: begin
          if (status_error != 2'(line_argument[stream_index])) begin
            fail_now($sformatf("status_error %0d, expected %0d", status_error, line_argument[stream_index]));
          end
          stream_index++;
        end
        LINE_CUT: begin
          cut_armed = 1'b1;
          cut_on_output = line_on_output[stream_index];
          cut_count = line_argument[stream_index];
          cut_base = cut_on_output ? position_transfers : force_transfers;
          cut_join = line_join[stream_index];
          cut_delay = line_delay[stream_index];
          stream_index++;
        end
        LINE_JOIN: begin
          if ((cut_armed && (cut_on_output || cut_waiting)) || closing) begin
            blocked = 1'b1;
          end else if (cut_armed) begin
            fail_now($sformatf("K asks for %0d force transfers but only %0d were sent", cut_count,
                               force_transfers - cut_base));
          end else begin
            stream_index++;
          end
        end
        LINE_RESET: begin
          start_reset(1'b0);
          stream_index++;
        end
        LINE_WAIT: begin
          if (model_step && model_positions < line_argument[stream_index]) begin
            blocked = 1'b1;
          end else begin
            timed = 1'b1;
            stream_index++;
          end
        end
        LINE_SAME: begin
          // The sink has already moved in this cycle, so hold it here too.
          same_edge = 1'b1;
          pos_ready = 1'b0;
          stream_index++;
        end
        LINE_BARRIER: begin
          if (barrier_met()) begin
            timed = 1'b0;
            stream_index++;
          end else begin
            blocked = 1'b1;
          end
        end
        default: begin
          blocked = !try_present();
        end
      endcase
    end
    if (stream_index != start_index) begin
      progress_cycle = cycle;
    end

    // implicit barrier and drain at the end
    if (!finished && stream_index >= line_total && !presenting) begin
      if (drain_left < 0) begin
        if (barrier_met()) begin
          drain_left = DRAIN_CYCLES;
        end
      end else if (drain_left > 0) begin
        drain_left--;
      end else if (unmatched.size() > 0 || matched != expected.size()) begin
        fail_now($sformatf("%0d of %0d O lines matched, %0d extra packets", matched, expected.size(),
                           unmatched.size()));
      end else begin
        finish_run();
      end
    end
  endfunction

  always @(negedge clk) begin
    if (running) begin
      drive_reset();
      drive_sink();
      walk_stream();
    end
  end

  // START
  initial begin
    real   high_ns;
    real   low_ns;
    string options;

    // state
    running = 1'b0;
    finished = 1'b0;
    clk = 1'b0;
    rst_n = 1'b0;
    force_valid = 1'b0;
    force_data = '0;
    pos_ready = 1'b0;
    cycle = 0;
    progress_cycle = 0;
    force_transfers = 0;
    position_transfers = 0;
    released = 0;
    matched = 0;
    stream_index = 0;
    presenting = 1'b0;
    present_base = 0;
    present_hold = LOCK_HOLD;
    gap_index = -1;
    gap_left = 0;
    after_reset = 1'b1;
    reset_left = 8;
    cut_armed = 1'b0;
    cut_on_output = 1'b0;
    cut_count = 0;
    cut_base = 0;
    cut_join = 0;
    cut_delay = 0;
    cut_waiting = 1'b0;
    cut_left = 0;
    sink_hold = 1'b0;
    closing = 1'b0;
    same_edge = 1'b0;
    same_edge_shown = 1'b0;
    timed = 1'b0;
    drain_left = -1;
    stall_left = 0;
    stall_seen_positions = 0;
    stall_seen_step = 0;
    reset_phase = PHASE_RUN;
    reset_low_edge = 0;
    reset_high_edge = 0;
    quiet_since = 0;
    ready_seen = 1'b0;
    ports_defined = 1'b0;
    last_pos_valid = 1'b0;
    last_pos_ready = 1'b0;
    last_pos_data = '0;
    steps_started = 0;
    step_end_cycle = -1;
    interval_clean = 1'b0;
    longest_interval = 0;
    intervals = 0;
    line_total = 0;
    model_reset();

    // options
    seed = 1;
    period_ns = 0.889;
    case_name = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    gaps_on = $test$plusargs("gaps") != 0;
    stall_on = $test$plusargs("stall") != 0;
    workload_on = $test$plusargs("workload") != 0;
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    if (!$value$plusargs("case=%s", case_name) || case_name == "") begin
      fail_now("no +case=NAME given");
    end
    if (period_ns < 0.1 || period_ns > 100.0) begin
      fail_now($sformatf("period_ns %f out of range", period_ns));
    end
    if (!finished) begin
      read_stream({"tests/cases/", case_name, "/stream.txt"});
    end
    max_cycles = 100000 + 64 * line_total;

    // clock
    if (!finished) begin
      options = "";
      if (gaps_on) begin
        options = {options, " +gaps"};
      end
      if (stall_on) begin
        options = {options, " +stall"};
      end
      if (workload_on) begin
        options = {options, " +workload"};
      end
      $display("case %s: %0d stream lines, %0d expected positions, seed %0d, period %0.3f ns%s", case_name,
               line_total, expected.size(), seed, period_ns, options);
      high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
      low_ns = period_ns - high_ns;
      running = 1'b1;
      while (running) begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
    end
  end

endmodule
