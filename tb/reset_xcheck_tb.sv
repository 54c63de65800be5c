// Four-state reset check of Pilaster-ICU from an all-X start.
module reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES   = 40;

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

  int  edges = 0;
  int  checks = 0;
  int  failures = 0;
  int  low_edge = -1;
  bit  checking = 1'b0;
  bit  stuck = 1'b0;

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
    end
  end

  // CONTROL OUTPUT CHECK
  // Ports are judged from four edges after the first edge that samples rst_n
  // low, when the logic reset has been applied once and the status flops hold it.
  always @(posedge clk) begin
    edges++;
    if (rst_n === 1'b0 && low_edge < 0) begin
      low_edge = edges;
    end
    if (low_edge >= 0 && edges >= low_edge + 4) begin
      checking = 1'b1;
    end
    if (checking) begin
      checks++;
      if ((^{force_ready, pos_valid, status_error, status_idle}) === 1'bx) begin
        failures++;
        if (failures <= 5) begin
          $display("edge %0d: force_ready %b pos_valid %b status_error %b status_idle %b", edges, force_ready,
                   pos_valid, status_error, status_idle);
        end
      end
    end
  end

  // STIMULUS
  task automatic send(input logic [105:0] packet);
    @(negedge clk);
    force_valid = 1'b1;
    force_data = packet;
    @(posedge clk);
    while (force_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    force_valid = 1'b0;
  endtask

  initial begin
    force_valid = 1'b0;
    force_data = '0;
    pos_ready = 1'b1;
    rst_n = 1'bx;
    repeat (3) @(negedge clk);

`ifdef XCHECK_SKIP_RESET
    // Bad input for the check itself: the reset is never applied.
    rst_n = 1'b1;
    low_edge = edges + 1;
`else
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
`endif
    repeat (RUN_CYCLES) @(negedge clk);

    // a dropped force packet, then a configuration start and error clear
    fork
      begin
        send({2'd0, 8'd3, 96'd0});
        send({2'd3, 8'h00, 96'd0});
        send({2'd3, 8'h02, 96'd0});
      end
      begin
        repeat (200) @(negedge clk);
        $display("force port did not take three packets in 200 cycles");
        stuck = 1'b1;
      end
    join_any
    disable fork;
    repeat (RUN_CYCLES) @(negedge clk);

    if (checks == 0) begin
      $display("RESET XCHECK FAIL: no edge was checked");
    end else if (stuck) begin
      $display("RESET XCHECK FAIL: force port stuck, %0d of %0d edges with an unknown control output", failures, checks);
    end else if (failures != 0) begin
      $display("RESET XCHECK FAIL: %0d of %0d edges with an unknown control output", failures, checks);
    end else begin
      $display("RESET XCHECK PASS: %0d edges checked, status_error %b status_idle %b", checks, status_error,
               status_idle);
    end
    $finish;
  end

endmodule
