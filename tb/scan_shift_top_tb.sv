// Scan shift testbench of the placed rde_top netlist with its placed slices.
`timescale 1ns/1ps

module scan_shift_top_tb;

  logic        clk;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  scan_shift_check #(.DESIGN("rde_top"), .WIDTH(40)) u_check (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks take the shift clock, as on the tester.  Functional inputs
  // rest at 0 and outputs other than scan_out are left open.
  rde_top dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .hclk            (clk),
    .hresetn         (1'b1),
    .host_valid      (1'b0),
    .host_ready      (),
    .host_data       (512'd0),
    .host_first      (1'b0),
    .host_last       (1'b0),
    .host_op         (2'd0),
    .host_dest       (9'd0),
    .host_ctx        (5'd0),
    .host_done_valid (),
    .host_done_ctx   (),
    .host_done_kind  (),
    .mac_valid       (),
    .mac_ready       (1'b0),
    .mac_data        (),
    .mac_first       (),
    .mac_last        (),
    .mac_dest        (),
    .mac_seq         (),
    .mac_retx        (),
    .mac_path        (),
    .mac_hdr         (),
    .mac_gen         (),
    .ack_valid       (1'b0),
    .ack_ready       (),
    .ack_data        (64'd0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (16'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hrdata      (),
    .ahb_hresp       (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
