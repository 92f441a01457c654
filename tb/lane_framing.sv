module lane_framing (
  input  logic         clk,
  input  logic         rst_n,          // the lanes' reset
  input  logic         push,
  input  logic [511:0] push_data,
  input  logic         push_first,
  input  logic         push_last,
  input  logic [1:0]   push_op,
  input  logic [6:0]   push_dest,
  input  logic [4:0]   push_ctx,
  input  logic         close,
  input  logic         in_ready
);

  localparam logic [1:0] OP_STORE = 2'b00;

  // RESETS
  // The slice's reset is the lanes' reset one cycle later, as in rde_top.
  logic started = 1'b0;
  logic slice_reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    slice_reset_n <= rst_n;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !slice_reset_n);
    end
  end

  // LANE
  logic         room;
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_first;
  logic         in_last;
  logic [1:0]   in_op;
  logic [6:0]   in_dest;
  logic [4:0]   in_ctx;

  ingress_lane u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push       (push),
    .push_data  (push_data),
    .push_first (push_first),
    .push_last  (push_last),
    .push_op    (push_op),
    .push_dest  (push_dest),
    .push_ctx   (push_ctx),
    .close      (close),
    .room       (room),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_op      (in_op),
    .in_dest    (in_dest),
    .in_ctx     (in_ctx)
  );

  // PUSH SIDE
  // Beats are pushed only into room, and a close ends a store whose newest
  // beat is in the lane and not last.
  logic store_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_open <= 1'b0;
    end
    else if (push) begin
      store_open <= push_op == OP_STORE && !push_last;
    end
    else if (close) begin
      store_open <= 1'b0;
    end
  end

  always_comb begin
    if (rst_n) begin
      assume (!(push && !room));
      assume (!close || store_open);
    end
  end

  // LINK AS THE SLICE SEES IT
  logic half_broken;
  logic packet_broken;

  link_rule u_rule (
    .clk           (clk),
    .rst_n         (slice_reset_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_op         (in_op),
    .half_broken   (half_broken),
    .packet_broken (packet_broken)
  );

  always_comb begin
    assert (!half_broken);
  end

endmodule
