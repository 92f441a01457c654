// Scan shift testbench of the placed rde_slice netlist.
`timescale 1ns/1ps

module scan_shift_slice_tb;

  logic       clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift_check #(.DESIGN("rde_slice"), .WIDTH(8)) u_check (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs rest at 0 and outputs other than scan_out are left open.
  rde_slice dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_data    (256'd0),
    .in_first   (1'b0),
    .in_last    (1'b0),
    .in_op      (2'd0),
    .in_dest    (7'd0),
    .in_ctx     (5'd0),
    .eg_valid   (),
    .eg_ready   (1'b0),
    .eg_data    (),
    .eg_first   (),
    .eg_last    (),
    .eg_dest    (),
    .eg_seq     (),
    .eg_retx    (),
    .eg_pidx    (),
    .ak_valid   (1'b0),
    .ak_dest    (7'd0),
    .ak_cum     (16'd0),
    .ak_sack    (32'd0),
    .done_valid (),
    .done_ctx   (),
    .rb_valid   (1'b0),
    .rb_write   (1'b0),
    .rb_addr    (4'd0),
    .rb_wdata   (32'd0),
    .rb_rvalid  (),
    .rb_rdata   ()
  );

endmodule
