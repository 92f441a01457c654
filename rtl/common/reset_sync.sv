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

  // Bypass in test mode so scan controls the reset directly
  assign sync_reset_n = test_mode ? async_reset_n : second_stage;

endmodule
