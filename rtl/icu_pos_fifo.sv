// Position output FIFO with its output register, filled against credits.
module icu_pos_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  input  logic         reserve,          // a RAM read was issued for a further packet
  output logic         credit,           // an entry is free for a further read
  input  logic         push,
  input  logic [103:0] push_data,

  output logic         pos_valid,
  output logic [103:0] pos_data,
  input  logic         pos_ready,
  output logic         empty
);

  localparam int DEPTH = 8;

  logic [103:0] storage [DEPTH];
  logic [3:0]   write_ptr;               // bit 3 is the wrap bit
  logic [3:0]   read_ptr;
  logic [3:0]   used;                    // stored packets plus reads in flight
  logic         out_valid;
  logic         stored;
  logic         pop;
  logic         move;

  // pos_valid is the output register's valid flop itself; port_rst clears it
  // one edge before the logic enters reset and holds it until one edge after.
  assign pos_valid = out_valid;
  assign pop = out_valid & pos_ready;
  assign stored = write_ptr != read_ptr;
  assign move = stored & (~out_valid | pop);
  assign credit = used != 4'(DEPTH);

  // CONTROL
  logic [3:0] used_next;
  logic       out_valid_next;

  assign used_next = used + {3'd0, reserve} - {3'd0, move};
  assign out_valid_next = ~port_rst & (move | (out_valid & ~pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      used <= 4'd0;
      out_valid <= 1'b0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (move) begin
        read_ptr <= read_ptr + 4'd1;
      end
      used <= used_next;
      out_valid <= out_valid_next;
      empty <= (used_next == 4'd0) & ~out_valid_next;
    end
  end

  // STORAGE
  // Each slot has its own gate, so a slot register needs no load multiplexer.
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic         slot_clk;
    logic [103:0] slot_q;

    icu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_ptr[2:0] == 3'(k))) | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= push_data;
    end

    assign storage[k] = slot_q;
  end

  // OUTPUT REGISTER
  // pos_ready reaches only the read pointer, the count and this register.
  logic [103:0] head;
  logic         out_clk;

  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head |= storage[k] & {104{read_ptr[2:0] == 3'(k)}};
    end
  end

  icu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (move | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pos_data <= head;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (~rst) begin
      assert (~(push & (write_ptr - read_ptr == 4'(DEPTH))));
      assert (~(reserve & ~credit));
    end
  end
`endif

endmodule
