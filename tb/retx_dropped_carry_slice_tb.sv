// Carry into every upper bit of the slice's dropped-retransmission counter.
`timescale 1ns/1ps

module retx_dropped_carry_slice_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real CLK_HIGH_NS = 0.470;
  localparam logic [3:0] TIMEOUT = 4'd0;
  localparam logic [3:0] FR_THRESH = 4'd1;
  localparam logic [3:0] RETX = 4'd3;
  localparam logic [3:0] RETX_DROPPED = 4'd8;
  localparam logic [6:0] LOST = 7'd5;
  localparam logic [6:0] BLOCKER = 7'd6;
  localparam int BLOCKERS = 4;        // output, skid, payload read and packet stage
  localparam int SETTLE_CYCLES = 40;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         in_first;
  logic         in_last;
  logic [6:0]   in_dest;
  logic         eg_ready;
  logic         ak_valid;
  logic [6:0]   ak_dest;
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
    .in_dest    (in_dest),
    .in_ctx     (5'd0),
    .eg_valid   (),
    .eg_ready   (eg_ready),
    .eg_data    (),
    .eg_first   (),
    .eg_last    (),
    .eg_dest    (),
    .eg_seq     (),
    .eg_retx    (),
    .eg_pidx    (),
    .ak_valid   (ak_valid),
    .ak_dest    (ak_dest),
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

  int faults;
  int lost_next;
  int blocker_next;
  logic [31:0] preset_value;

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

  task automatic read_counter(input logic [3:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  // STORES AND WORDS
  // A one-beat store is two link transfers, the low half with the first flag and the high half
  // with the last.
  // in_ready comes from a register, so its value at a falling edge is the one the next rising
  // edge samples.
  task automatic send_store(input logic [6:0] dest);
    @(negedge clk);
    for (int half = 0; half < 2; half++) begin
      in_valid = 1'b1;
      in_first = half == 0;
      in_last = half == 1;
      in_dest = dest;
      in_data = {dest, 8'(half)};
      while (!in_ready) @(negedge clk);
      @(negedge clk);
    end
    in_valid = 1'b0;
  endtask

  task automatic send_word(input logic [6:0] dest, input int cum, input logic [31:0] sack);
    @(negedge clk);
    ak_valid = 1'b1;
    ak_dest = dest;
    ak_cum = 16'(cum);
    ak_sack = sack;
    @(negedge clk);
    ak_valid = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  // ONE DROPPED REQUEST
  // Two packets of the lost destination go out. With eg_ready low, four more packets fill the
  // transmit pipeline up to its metadata stage. A word that acknowledges only the second packet
  // asks for a fast retransmission of the first, which waits in the metadata stage, and a
  // cumulative word then releases its slot. Once eg_ready returns, the request finds the slot
  // moved on and is dropped. The counter may be preset before eg_ready returns, since no event
  // is pending then.
  task automatic dropped_request(input logic preset_counter, input logic [31:0] value);
    eg_ready = 1'b1;
    repeat (2) send_store(LOST);
    repeat (SETTLE_CYCLES) @(negedge clk);
    eg_ready = 1'b0;
    repeat (BLOCKERS) send_store(BLOCKER);
    repeat (SETTLE_CYCLES) @(negedge clk);
    send_word(LOST, lost_next, 32'h1);
    send_word(LOST, lost_next + 2, 32'h0);
    lost_next += 2;
    if (preset_counter) begin
      @(negedge clk);
      preset_value = value;
      force dut.u_regs.retx_dropped = preset_value;
      @(negedge clk);
      release dut.u_regs.retx_dropped;
    end
    @(negedge clk);
    eg_ready = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    send_word(BLOCKER, blocker_next + BLOCKERS, 32'h0);
    blocker_next += BLOCKERS;
  endtask

  initial begin
    logic [31:0] dropped;
    logic [31:0] retx;
    logic [31:0] expected;
    faults = 0;
    lost_next = 0;
    blocker_next = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_dest = '0;
    eg_ready = 1'b1;
    ak_valid = 1'b0;
    ak_dest = '0;
    ak_cum = '0;
    ak_sack = '0;
    rb_valid = 1'b0;
    rb_write = 1'b0;
    rb_addr = '0;
    rb_wdata = '0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    write_register(TIMEOUT, 32'd0);
    write_register(FR_THRESH, 32'd1);

    // one request from reset
    dropped_request(1'b0, '0);
    read_counter(RETX_DROPPED, dropped);
    read_counter(RETX, retx);
    if (dropped != 32'd1 || retx != 32'd0) begin
      $display("CARRY FAIL: one dropped request from reset reads RETX_DROPPED %0d, RETX %0d, expected 1 and 0",
               dropped, retx);
      faults++;
    end

    // carry into each bit from 1 to 31, and the wrap to zero
    for (int bit_index = 1; bit_index <= 32; bit_index++) begin
      expected = bit_index == 32 ? 32'd0 : 32'd1 << bit_index;
      dropped_request(1'b1, expected - 32'd1);
      read_counter(RETX_DROPPED, dropped);
      if (dropped != expected) begin
        $display("CARRY FAIL: from %08h one dropped request reads RETX_DROPPED %08h, expected %08h",
                 expected - 32'd1, dropped, expected);
        faults++;
      end
    end

    if (faults == 0) begin
      $display("CARRY PASS: RETX_DROPPED carries into bits 1 to 31 and wraps to zero");
    end
    else begin
      $display("CARRY FAIL: %0d of 33 reads wrong", faults);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD_NS * 100000);
    $display("CARRY FAIL: watchdog");
    $finish;
  end

endmodule
