// Two-flop synchronizer for a level signal from another clock domain.
module sync_2ff (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // No reset, so the output follows the source during a reset of either side
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_in;
    second_stage <= first_stage;
  end

  assign sync_out = second_stage;

endmodule
