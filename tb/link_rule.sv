module link_rule (
  input  logic       clk,
  input  logic       rst_n,          // the slice's reset
  input  logic       in_valid,
  input  logic       in_ready,
  input  logic       in_first,
  input  logic       in_last,
  input  logic [1:0] in_op,
  output logic       half_broken,
  output logic       packet_broken
);

  localparam logic [1:0] OP_STORE = 2'b00;

  logic       transfer;
  logic       store;
  logic       high_next;   // the next store transfer is a high half
  logic       open;        // a store has started and not ended
  logic [1:0] beats;       // high halves of the open store so far

  assign transfer = rst_n && in_valid && in_ready;
  assign store = in_op == OP_STORE;

  // HALF RULE
  // A store's low half is followed by its own high half, and only a high half
  // ends a store.  Any other transfer is a whole packet.
  assign half_broken = transfer && (high_next ? (in_first || !store) : (store == in_last));

  // PACKET RULE
  // A half without the first flag continues an open store, no packet starts
  // inside one, and the fourth beat ends it.
  assign packet_broken = transfer && (in_first ? open : (!open || !store || (high_next && beats == 2'd3 && !in_last)));

  always @(posedge clk) begin
    if (!rst_n) begin
      high_next <= 1'b0;
      open <= 1'b0;
      beats <= 2'd0;
    end
    else if (transfer) begin
      high_next <= store && !high_next;
      open <= (in_first ? store : open) && !in_last;
      beats <= in_first ? 2'd0 : beats + {1'b0, high_next};
    end
  end

endmodule
