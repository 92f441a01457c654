module formal_reset (
  input  logic clk,
  input  logic rst_n
);

  // The proof starts from any register values, as the chip does, so the
  // first cycle must be a reset.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

endmodule

bind transmit_unit formal_reset u_formal_reset (.clk (clk), .rst_n (rst_n));
