// Scan shift through the eight chains of the Pilaster-ICU netlist.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int      CHAINS     = 8;
  localparam realtime HALF_CYCLE = 2.5ns;  // 200 MHz shift clock

  logic         clk;
  logic         rst_n;
  logic         force_valid;
  logic [105:0] force_data;
  logic         force_ready;
  logic         pos_valid;
  logic [103:0] pos_data;
  logic         pos_ready;
  logic [1:0]   status_error;
  logic         status_idle;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];          // flops, from the trace
  int invert [CHAINS];          // 1 where scan_out is the inverse of scan_in
  int longest;
  bit stream [CHAINS][$];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int seed;
  int cycles;
  bit expected;
  bit failed;

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    force_valid = 1'b0;
    force_data = '0;
    pos_ready = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // CHAIN TABLE
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])
          || !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k]) || length[k] < 1) begin
        $display("SCAN SHIFT FAIL: no length or inversion for chain %0d on the command line", k);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
    end

    // SHIFT
    // One random stream per chain runs for twice the longest chain, so every
    // chain is loaded and then unloaded in full. Each output bit is compared
    // with the bit shifted in length cycles earlier.
    #(HALF_CYCLE);
    cycles = 2 * longest + 4;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          expected = stream[k][cycle - length[k]] ^ invert[k][0];
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0) first_mismatch[k] = cycle;
            mismatches[k]++;
          end
        end
        stream[k].push_back(1'($urandom));
        scan_in[k] = stream[k][cycle];
      end
      #(HALF_CYCLE) clk = 1'b1;
      #(HALF_CYCLE) clk = 1'b0;
    end

    // RESULT
    failed = 1'b0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0) begin
        $display("SCAN SHIFT chain %0d length %0d inverted %0d compared %0d PASS",
                 k, length[k], invert[k], cycles - length[k]);
      end else begin
        $display("SCAN SHIFT chain %0d length %0d inverted %0d compared %0d FAIL (%0d mismatches, first at cycle %0d)",
                 k, length[k], invert[k], cycles - length[k], mismatches[k], first_mismatch[k]);
        failed = 1'b1;
      end
    end
    if (failed) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
