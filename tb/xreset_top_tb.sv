// Four-state run of rde_top from an unknown start through each reset at its minimum length.
`timescale 1ns/1ps

module xreset_top_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real CLK_HIGH_NS = 0.470;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 200;  // clk cycles watched after the last release

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  logic host_ready;
  logic host_done_valid;
  logic mac_valid;
  logic mac_first;
  logic mac_last;
  logic ack_ready;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // Every input is known and idle, and nothing is initialised inside.
  rde_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .host_valid      (1'b0),
    .host_ready      (host_ready),
    .host_data       (512'd0),
    .host_first      (1'b0),
    .host_last       (1'b0),
    .host_op         (2'd0),
    .host_dest       (9'd0),
    .host_ctx        (5'd0),
    .host_done_valid (host_done_valid),
    .host_done_ctx   (),
    .host_done_kind  (),
    .mac_valid       (mac_valid),
    .mac_ready       (1'b1),
    .mac_data        (),
    .mac_first       (mac_first),
    .mac_last        (mac_last),
    .mac_dest        (),
    .mac_seq         (),
    .mac_retx        (),
    .mac_path        (),
    .mac_hdr         (),
    .mac_gen         (),
    .ack_valid       (1'b0),
    .ack_ready       (ack_ready),
    .ack_data        (64'd0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (16'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (40'd0),
    .scan_out        ()
  );

  // CLOCKS
  // hclk starts off the clk grid, since the two are asynchronous.
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS - CLK_HIGH_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.613;
    forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
  end

  // CHECKS
  // A domain is checked at every falling edge of its clock once its reset has
  // been asserted for its minimum length, through release and beyond.
  logic core_checked;
  logic fabric_checked;
  int   core_faults;
  int   fabric_faults;

  initial begin
    core_checked = 1'b0;
    fabric_checked = 1'b0;
    core_faults = 0;
    fabric_faults = 0;
  end

  always @(negedge clk) begin
    if (core_checked && $isunknown({host_ready, host_done_valid, mac_valid, mac_first, mac_last, ack_ready})) begin
      if (core_faults < 8) begin
        $display("XRESET unknown at %0.3f ns: host_ready=%b host_done_valid=%b mac_valid=%b mac_first=%b mac_last=%b ack_ready=%b",
                 $realtime, host_ready, host_done_valid, mac_valid, mac_first, mac_last, ack_ready);
      end
      core_faults++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      if (fabric_faults < 8) begin
        $display("XRESET unknown at %0.3f ns: ahb_hreadyout=%b ahb_hresp=%b", $realtime, ahb_hreadyout, ahb_hresp);
      end
      fabric_faults++;
    end
  end

  // RESETS
  // Both resets are asserted together from time 0, as at power-up, and the
  // one named by +late= is held about 40 ns beyond its minimum.  Then each
  // is applied alone, at its minimum length, while the other domain runs.
  string late;
  int    core_extra;
  int    fabric_extra;
  logic  core_in_reset;
  logic  start_unknown;

  // Idle from the second clk edge of a core reset
  always @(negedge clk) begin
    if (core_in_reset && core_checked && (host_ready !== 1'b0 || ack_ready !== 1'b0 || mac_valid !== 1'b0
                                          || host_done_valid !== 1'b0)) begin
      if (core_faults < 8) begin
        $display("XRESET not idle in core reset at %0.3f ns: host_ready=%b ack_ready=%b mac_valid=%b host_done_valid=%b",
                 $realtime, host_ready, ack_ready, mac_valid, host_done_valid);
      end
      core_faults++;
    end
  end

  task automatic core_reset(int extra);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    core_in_reset = 1'b1;
    repeat (CORE_RESET_CYCLES - 2) @(posedge clk);
    core_checked = 1'b1;
    repeat (extra) @(posedge clk);
    @(negedge clk);
    #0.1 rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic fabric_reset(int extra);
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    fabric_checked = 1'b1;
    repeat (extra) @(posedge hclk);
    @(negedge hclk);
    #0.1 hresetn = 1'b1;
  endtask

  initial begin
    core_in_reset = 1'b0;
    if (!$value$plusargs("late=%s", late)) begin
      late = "none";
    end
    core_extra = late == "core" ? 40 : 0;
    fabric_extra = late == "fabric" ? 16 : 0;
    if (late != "none" && late != "core" && late != "fabric") begin
      $display("XRESET FAIL rde_top: +late=%s is none, core or fabric", late);
      $error("plusarg");
      $finish;
    end

    fork
      core_reset(core_extra);
      fabric_reset(fabric_extra);
      // The run means nothing unless the outputs start unknown.
      #0.1 start_unknown = $isunknown({host_ready, host_done_valid, mac_valid, mac_first, mac_last, ack_ready,
                                       ahb_hreadyout, ahb_hresp});
    join
    repeat (40) @(posedge clk);
    core_reset(0);
    repeat (40) @(posedge clk);
    fabric_reset(0);
    repeat (WATCH_CYCLES) @(posedge clk);

    if (!start_unknown) begin
      $display("XRESET FAIL rde_top: every control output was known before the first clock edge");
      $error("start state");
    end else if (core_faults == 0 && fabric_faults == 0) begin
      $display("XRESET PASS rde_top late=%s: control outputs known from the end of each minimum reset", late);
    end else begin
      $display("XRESET FAIL rde_top late=%s: %0d clk and %0d hclk samples with a control output unknown or not idle",
               late, core_faults, fabric_faults);
      $error("control outputs");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("XRESET FAIL rde_top: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
