// Carry into every upper bit of the slice's acknowledgment counters.
`timescale 1ns/1ps

module counter_carry_slice_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real CLK_HIGH_NS = 0.470;
  localparam logic [3:0] ACK_RETIRED = 4'd4;
  localparam logic [3:0] ACK_STALE = 4'd6;
  localparam int SETTLE_CYCLES = 12;  // ack port to counter update is 7 cycles

  logic        clk;
  logic        rst_n;
  logic        ak_valid;
  logic [15:0] ak_cum;
  logic        rb_valid;
  logic [3:0]  rb_addr;
  logic        rb_rvalid;
  logic [31:0] rb_rdata;

  rde_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_data    (256'd0),
    .in_first   (1'b0),
    .in_last    (1'b0),
    .in_op      (2'd0),
    .in_dest    (7'd0),
    .in_ctx     (5'd0),
    .eg_valid   (),
    .eg_ready   (1'b1),
    .eg_data    (),
    .eg_first   (),
    .eg_last    (),
    .eg_dest    (),
    .eg_seq     (),
    .eg_retx    (),
    .eg_pidx    (),
    .ak_valid   (ak_valid),
    .ak_dest    (7'd5),
    .ak_cum     (ak_cum),
    .ak_sack    (32'd0),
    .done_valid (),
    .done_ctx   (),
    .rb_valid   (rb_valid),
    .rb_write   (1'b0),
    .rb_addr    (rb_addr),
    .rb_wdata   (32'd0),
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

  task automatic read_counter(input logic [3:0] address, output logic [31:0] value);
    @(negedge clk);
    rb_valid = 1'b1;
    rb_addr = address;
    @(negedge clk);
    rb_valid = 1'b0;
    while (!rb_rvalid) @(negedge clk);
    value = rb_rdata;
  endtask

  // STALE WORD
  // Destination 5 has never been written, so its una is 0 and a cum of 0xFFFF
  // is 2^16 - 1 behind it: the word is retired and counted as stale.
  task automatic stale_word();
    @(negedge clk);
    ak_valid = 1'b1;
    ak_cum = 16'hFFFF;
    @(negedge clk);
    ak_valid = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  // The counters are preset between edges, while no event is pending, and
  // released before the next word, so the counter's own adder takes the carry.
  task automatic preset(input logic [31:0] value);
    @(negedge clk);
    force dut.u_regs.stale = value;
    force dut.u_regs.retired = value;
    @(negedge clk);
    release dut.u_regs.stale;
    release dut.u_regs.retired;
  endtask

  initial begin
    logic [31:0] stale;
    logic [31:0] retired;
    logic [31:0] expected;
    faults = 0;
    rst_n = 1'b0;
    ak_valid = 1'b0;
    ak_cum = '0;
    rb_valid = 1'b0;
    rb_addr = '0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // one word from zero
    stale_word();
    read_counter(ACK_STALE, stale);
    read_counter(ACK_RETIRED, retired);
    if (stale != 32'd1 || retired != 32'd1) begin
      $display("CARRY FAIL: one stale word from reset reads ACK_STALE %0d, ACK_RETIRED %0d", stale, retired);
      faults++;
    end

    // carry into each bit from 1 to 31, and the wrap to zero
    for (int bit_index = 1; bit_index <= 32; bit_index++) begin
      expected = bit_index == 32 ? 32'd0 : 32'd1 << bit_index;
      preset(expected - 32'd1);
      stale_word();
      read_counter(ACK_STALE, stale);
      read_counter(ACK_RETIRED, retired);
      if (stale != expected || retired != expected) begin
        $display("CARRY FAIL: from %08h one stale word reads ACK_STALE %08h, ACK_RETIRED %08h, expected %08h",
                 expected - 32'd1, stale, retired, expected);
        faults++;
      end
    end

    if (faults == 0) begin
      $display("CARRY PASS: ACK_STALE and ACK_RETIRED carry into bits 1 to 31 and wrap to zero");
    end
    else begin
      $display("CARRY FAIL: %0d of 33 reads wrong", faults);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD_NS * 20000);
    $display("CARRY FAIL: watchdog");
    $finish;
  end

endmodule
