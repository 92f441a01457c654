// Retransmission timer that walks the slots on idle metadata-read cycles.
module retx_timer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  timeout,
  input  logic [63:0]  live,
  input  logic [63:0]  sent,
  input  logic [63:0]  acked,
  input  logic [63:0]  held,

  output logic         read_valid,
  output logic [5:0]   read_slot,
  input  logic         read_grant,
  // Only the destination, sequence and time fields are checked here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  meta_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         retx_valid,
  output logic [5:0]   retx_slot,
  output logic [6:0]   retx_dest,
  output logic [15:0]  retx_seq,

  output logic [19:0]  now
);

  logic [5:0]  walk;
  logic        waiting;
  logic        candidate;
  logic [19:0] age;

  // Only live, transmitted slots that are not selectively acknowledged are checked
  assign candidate = timeout != 16'd0 && live[walk] && sent[walk] && !acked[walk] && !held[walk];
  assign read_valid = candidate && !waiting;
  assign read_slot = walk;

  // Age counts from the last transmission, in cycles
  assign age = now - meta_read_data[47:28];
  assign retx_valid = waiting && candidate && age > {timeout, 4'd0};
  assign retx_slot = walk;
  assign retx_dest = meta_read_data[6:0];
  assign retx_seq = meta_read_data[22:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= '0;
      waiting <= 1'b0;
      now <= '0;
    end
    else begin
      now <= now + 20'd1;
      if (waiting) begin
        waiting <= 1'b0;
        walk <= walk + 6'd1;
      end
      else if (read_valid && read_grant) begin
        waiting <= 1'b1;
      end
      else if (!candidate) begin
        walk <= walk + 6'd1;
      end
    end
  end

endmodule
