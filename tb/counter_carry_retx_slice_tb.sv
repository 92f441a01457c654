// Carry into every upper bit of the slice's transmission counters.
`timescale 1ns/1ps

module counter_carry_retx_slice_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real CLK_HIGH_NS = 0.470;
  localparam logic [3:0] TIMEOUT = 4'd0;
  localparam logic [3:0] FR_THRESH = 4'd1;
  localparam logic [3:0] SENT = 4'd2;
  localparam logic [3:0] RETX = 4'd3;
  localparam logic [6:0] DEST = 7'd5;
  localparam int SETTLE_CYCLES = 12;
  localparam int WAIT_LIMIT = 400;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         in_first;
  logic         in_last;
  logic         eg_valid;
  logic         eg_first;
  logic         eg_retx;
  logic         ak_valid;
  logic [15:0]  ak_cum;
  logic [31:0]  ak_sack;
  logic         rb_valid;
  logic         rb_write;
  logic [3:0]   rb_addr;
  logic [31:0]  rb_wdata;
  logic         rb_rvalid;
  logic [31:0]  rb_rdata;

  rde_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_op      (2'd0),
    .in_dest    (DEST),
    .in_ctx     (5'd0),
    .eg_valid   (eg_valid),
    .eg_ready   (1'b1),
    .eg_data    (),
    .eg_first   (eg_first),
    .eg_last    (),
    .eg_dest    (),
    .eg_seq     (),
    .eg_retx    (eg_retx),
    .eg_pidx    (),
    .ak_valid   (ak_valid),
    .ak_dest    (DEST),
    .ak_cum     (ak_cum),
    .ak_sack    (ak_sack),
    .done_valid (),
    .done_ctx   (),
    .rb_valid   (rb_valid),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_rvalid  (rb_rvalid),
    .rb_rdata   (rb_rdata)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS - CLK_HIGH_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  // EGRESS
  int first_packets;
  int retransmissions;

  always @(posedge clk) begin
    if (rst_n && eg_valid && eg_first) begin
      if (eg_retx) begin
        retransmissions++;
      end
      else begin
        first_packets++;
      end
    end
  end

  // REGISTER BUS
  task automatic register_access(input logic write, input logic [3:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    @(negedge clk);
    rb_valid = 1'b1;
    rb_write = write;
    rb_addr = address;
    rb_wdata = data;
    @(negedge clk);
    rb_valid = 1'b0;
    rb_write = 1'b0;
    while (!rb_rvalid) @(negedge clk);
    value = rb_rdata;
  endtask

  // STIMULUS
  int faults;

  task automatic wait_count(ref int count, input int target, input string what);
    int waited = 0;
    while (count < target && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (count < target) begin
      $display("CARRY FAIL: no %s within %0d cycles", what, WAIT_LIMIT);
      faults++;
    end
  endtask

  // A one-beat store is a low and a high half on the slice link.
  task automatic send_store();
    for (int half = 0; half < 2; half++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_first = half == 0;
      in_last = half == 1;
      in_data = {8{32'(half)}};
      @(posedge clk);
      while (!in_ready) @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic acknowledge(input logic [15:0] cum, input logic [31:0] sack);
    @(negedge clk);
    ak_valid = 1'b1;
    ak_cum = cum;
    ak_sack = sack;
    @(negedge clk);
    ak_valid = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  // The counters are preset between edges while no event is pending, so the
  // stores and the retransmission that follow go through the counters' own adders.
  logic [31:0] preset_sent;
  logic [31:0] preset_retx;

  task automatic preset(input logic [31:0] sent_value, input logic [31:0] retx_value);
    @(negedge clk);
    preset_sent = sent_value;
    preset_retx = retx_value;
    force dut.u_regs.sent = preset_sent;
    force dut.u_regs.retx = preset_retx;
    @(negedge clk);
    release dut.u_regs.sent;
    release dut.u_regs.retx;
  endtask

  // Two stores, then a selective bit for the second, which fast-retransmits
  // the first with FR_THRESH at 1. A cumulative word then retires both.
  task automatic round(input logic [15:0] base, input logic [31:0] expected_sent, input logic [31:0] expected_retx,
                       input string from);
    logic [31:0] sent;
    logic [31:0] retx;
    logic [31:0] ignored;
    int packets_before = first_packets;
    int retx_before = retransmissions;
    send_store();
    send_store();
    wait_count(first_packets, packets_before + 2, "first transmission");
    acknowledge(base, 32'h0000_0001);
    wait_count(retransmissions, retx_before + 1, "fast retransmission");
    repeat (SETTLE_CYCLES) @(negedge clk);
    register_access(1'b0, SENT, '0, sent);
    register_access(1'b0, RETX, '0, retx);
    if (sent != expected_sent || retx != expected_retx) begin
      $display("CARRY FAIL: from %s two stores and one retransmission read SENT %08h, RETX %08h, expected %08h, %08h",
               from, sent, retx, expected_sent, expected_retx);
      faults++;
    end
    acknowledge(base + 16'd2, '0);
    register_access(1'b0, SENT, '0, ignored);
  endtask

  initial begin
    logic [31:0] expected;
    logic [31:0] ignored;
    faults = 0;
    first_packets = 0;
    retransmissions = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    ak_valid = 1'b0;
    ak_cum = '0;
    ak_sack = '0;
    rb_valid = 1'b0;
    rb_write = 1'b0;
    rb_addr = '0;
    rb_wdata = '0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // timer off, fast retransmission on one later mark
    register_access(1'b1, TIMEOUT, 32'd0, ignored);
    register_access(1'b1, FR_THRESH, 32'd1, ignored);

    // one round from zero
    round(16'd0, 32'd2, 32'd1, "reset");
    if (retransmissions != 1) begin
      $display("CARRY FAIL: %0d retransmissions in the first round, expected 1", retransmissions);
      faults++;
    end

    // carry into each bit from 1 to 31, and the wrap to zero
    for (int bit_index = 1; bit_index <= 32; bit_index++) begin
      expected = bit_index == 32 ? 32'd0 : 32'd1 << bit_index;
      preset(expected - 32'd2, expected - 32'd1);
      round(16'(2 * bit_index), expected, expected,
            $sformatf("SENT %08h, RETX %08h", expected - 32'd2, expected - 32'd1));
    end

    if (retransmissions != 33) begin
      $display("CARRY FAIL: %0d retransmissions in all, expected 33", retransmissions);
      faults++;
    end
    if (faults == 0) begin
      $display("CARRY PASS: SENT and RETX carry into bits 1 to 31 and wrap to zero");
    end
    else begin
      $display("CARRY FAIL: %0d faults in 33 rounds", faults);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD_NS * 60000);
    $display("CARRY FAIL: watchdog");
    $finish;
  end

endmodule
