module fresh_slot_check #(
  parameter bit GIVEN = 1'b0            // 1: assumed of the inputs, 0: checked
) (
  input  logic        clk,
  input  logic        seq_valid,
  input  logic [5:0]  seq_slot,
  input  logic [63:0] live,
  input  logic [63:0] sent
);

  // The retransmit timer reads only live, transmitted slots, so a new packet
  // never sequenced into such a slot never writes a row that the timer reads.
  logic fresh;

  assign fresh = !(seq_valid && live[seq_slot] && sent[seq_slot]);

  always_ff @(posedge clk) begin
    if (GIVEN) begin
      fresh_slot_given: assume (fresh);
    end
    else begin
      fresh_slot: assert (fresh)
        else $error("new packet sequenced into a live, transmitted slot");
    end
  end

endmodule
