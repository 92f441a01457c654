// Acknowledgment port, field checks and routing to the owning slice.
module ack_parse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  generation,

  // Acknowledgment stream
  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [63:0] ack_data,

  // Slice links
  output logic [3:0]  ak_valid,
  output logic [6:0]  ak_dest [4],
  output logic [15:0] ak_cum  [4],
  output logic [31:0] ak_sack [4],

  // Counter events
  output logic        word_taken,
  output logic        word_malformed,
  output logic        word_wrong_generation
);

  // PORT REGISTER
  logic        word_valid;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_ready <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      ack_ready <= 1'b1;
      word_valid <= ack_valid && ack_ready;
    end
  end

  always_ff @(posedge clk) begin
    word <= ack_data;
  end

  // FIELD CHECKS
  logic [1:0]  word_kind;
  logic [2:0]  word_generation;
  logic [8:0]  word_dest;
  logic [15:0] word_cum;
  logic [1:0]  word_reserved;
  logic [31:0] word_sack;
  logic        well_formed;
  logic        accepted;

  assign word_kind = word[63:62];
  assign word_generation = word[61:59];
  assign word_dest = word[58:50];
  assign word_cum = word[49:34];
  assign word_reserved = word[33:32];
  assign word_sack = word[31:0];

  assign well_formed = (word_kind == 2'b01) && (word_reserved == 2'b00);
  assign accepted = word_valid && well_formed && (word_generation == generation);

  assign word_taken = accepted;
  assign word_malformed = word_valid && !well_formed;
  assign word_wrong_generation = word_valid && well_formed && (word_generation != generation);

  // ROUTE TO SLICE
  for (genvar slice = 0; slice < 4; slice++) begin : g_route
    logic route_here;
    logic link_clock;

    assign route_here = accepted && (word_dest[1:0] == 2'(slice));

    clock_gate u_link_gate (
      .clk     (clk),
      .en      (route_here),
      .test_en (scan_en),
      .gclk    (link_clock)
    );

    logic [6:0]  dest;
    logic [15:0] cum;
    logic [31:0] sack;

    always_ff @(posedge link_clock) begin
      dest <= word_dest[8:2];
      cum <= word_cum;
      sack <= word_sack;
    end

    assign ak_dest[slice] = dest;
    assign ak_cum[slice] = cum;
    assign ak_sack[slice] = sack;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ak_valid[slice] <= 1'b0;
      end else begin
        ak_valid[slice] <= route_here;
      end
    end
  end

endmodule
