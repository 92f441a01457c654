module host_framing (
  input  logic         clk,
  input  logic         rst_n,          // the core reset
  input  logic         enable,
  input  logic         host_valid,
  input  logic [511:0] host_data,
  input  logic         host_first,
  input  logic         host_last,
  input  logic [1:0]   host_op,
  input  logic [8:0]   host_dest,
  input  logic [4:0]   host_ctx,
  input  logic [3:0]   in_ready,
  input  logic [31:0]  ctx_pending,
  input  logic [31:0]  ctx_fence
);

  // RESETS
  // Each slice's reset is the core reset one cycle later, as in rde_top.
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

  // HOST INGRESS
  logic         host_ready;
  logic [3:0]   in_valid;
  logic [255:0] in_data [4];
  logic [3:0]   in_first;
  logic [3:0]   in_last;
  logic [1:0]   in_op [4];
  logic [6:0]   in_dest [4];
  logic [4:0]   in_ctx [4];
  logic         command_valid;
  logic [4:0]   command_ctx;
  logic         command_quiet;
  logic         store_taken;
  logic         beat_dropped;

  host_ingress u_host_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .enable        (enable),
    .host_valid    (host_valid),
    .host_ready    (host_ready),
    .host_data     (host_data),
    .host_first    (host_first),
    .host_last     (host_last),
    .host_op       (host_op),
    .host_dest     (host_dest),
    .host_ctx      (host_ctx),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_op         (in_op),
    .in_dest       (in_dest),
    .in_ctx        (in_ctx),
    .ctx_pending   (ctx_pending),
    .ctx_fence     (ctx_fence),
    .command_valid (command_valid),
    .command_ctx   (command_ctx),
    .command_quiet (command_quiet),
    .store_taken   (store_taken),
    .beat_dropped  (beat_dropped)
  );

  // LINKS AS THE SLICES SEE THEM
  logic [3:0] half_broken;
  logic [3:0] packet_broken;

  for (genvar slice = 0; slice < 4; slice++) begin : g_link
    link_rule u_rule (
      .clk           (clk),
      .rst_n         (slice_reset_n),
      .in_valid      (in_valid[slice]),
      .in_ready      (in_ready[slice]),
      .in_first      (in_first[slice]),
      .in_last       (in_last[slice]),
      .in_op         (in_op[slice]),
      .half_broken   (half_broken[slice]),
      .packet_broken (packet_broken[slice])
    );
  end

  always_comb begin
    assert (half_broken == 4'b0000);
    assert (packet_broken == 4'b0000);
  end

endmodule
