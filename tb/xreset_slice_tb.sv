// Four-state run of rde_slice from an unknown start through its reset at the minimum length.
`timescale 1ns/1ps

module xreset_slice_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real CLK_HIGH_NS = 0.470;
  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 200;  // clk cycles watched after each release

  logic clk;
  logic rst_n;

  logic in_ready;
  logic eg_valid;
  logic eg_first;
  logic eg_last;
  logic done_valid;
  logic rb_rvalid;

  // Every input is known and idle, and nothing is initialised inside.
  rde_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (256'd0),
    .in_first   (1'b0),
    .in_last    (1'b0),
    .in_op      (2'd0),
    .in_dest    (7'd0),
    .in_ctx     (5'd0),
    .eg_valid   (eg_valid),
    .eg_ready   (1'b1),
    .eg_data    (),
    .eg_first   (eg_first),
    .eg_last    (eg_last),
    .eg_dest    (),
    .eg_seq     (),
    .eg_retx    (),
    .eg_pidx    (),
    .ak_valid   (1'b0),
    .ak_dest    (7'd0),
    .ak_cum     (16'd0),
    .ak_sack    (32'd0),
    .done_valid (done_valid),
    .done_ctx   (),
    .rb_valid   (1'b0),
    .rb_write   (1'b0),
    .rb_addr    (4'd0),
    .rb_wdata   (32'd0),
    .rb_rvalid  (rb_rvalid),
    .rb_rdata   ()
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS - CLK_HIGH_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  // CHECKS
  // Every falling edge once the first reset has run its minimum length.  At
  // the end of each reset the slice must also take nothing and offer nothing.
  logic checked;
  logic in_reset;
  logic start_unknown;
  int   faults;

  initial begin
    checked = 1'b0;
    in_reset = 1'b0;
    faults = 0;
  end

  always @(negedge clk) begin
    if (checked && ($isunknown({in_ready, eg_valid, eg_first, eg_last, done_valid, rb_rvalid})
                    || in_reset && {in_ready, eg_valid, done_valid, rb_rvalid} != 4'b0000)) begin
      if (faults < 8) begin
        $display("XRESET %s at %0.3f ns: in_ready=%b eg_valid=%b eg_first=%b eg_last=%b done_valid=%b rb_rvalid=%b",
                 in_reset ? "in reset" : "after reset", $realtime, in_ready, eg_valid, eg_first, eg_last,
                 done_valid, rb_rvalid);
      end
      faults++;
    end
  end

  // RESETS
  // rst_n is synchronous at the slice.  The first reset starts from the
  // unknown state, and the second comes alone in a running slice.
  task automatic slice_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    checked = 1'b1;
    in_reset = 1'b1;
    @(negedge clk);
    #0.1 rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (WATCH_CYCLES) @(posedge clk);
  endtask

  initial begin
    rst_n = 1'b1;
    // The run means nothing unless the outputs start unknown.
    #0.1 start_unknown = $isunknown({in_ready, eg_valid, eg_first, eg_last, done_valid, rb_rvalid});
    slice_reset();
    slice_reset();

    if (!start_unknown) begin
      $display("XRESET FAIL rde_slice: every control output was known before the first clock edge");
      $error("start state");
    end else if (faults == 0) begin
      $display("XRESET PASS rde_slice: control outputs known from the end of the minimum reset");
    end else begin
      $display("XRESET FAIL rde_slice: %0d samples with a control output unknown or not idle", faults);
      $error("control outputs");
    end
    $finish;
  end

  initial begin
    #2000;
    $display("XRESET FAIL rde_slice: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
