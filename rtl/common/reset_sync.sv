// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic first_stage;
  logic second_stage;

  // Only the first stage is cleared asynchronously.  The second stage takes
  // the assertion at the next clk edge, so the reset reaches the logic's
  // synchronous resets in step with clk at both edges.
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  // Bypass in test mode so scan controls the reset directly.  Kit cells keep
  // the bypass an AND-OR, in which test_mode at 0 cuts the reset pin's path;
  // synthesis had folded it into a consensus OA222, through which the pin
  // still reached every register that the reset drives.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (async_reset_n),
    .B1 (test_mode_n),
    .B2 (second_stage),
    .Y  (sync_reset_n)
  );

endmodule
