// Peer table of path labels and header fields in two single-port banks.
module peer_table (
  input  logic        clk,
  input  logic        rst_n,

  // Egress lookup, data in the next cycle
  input  logic        lookup_valid,
  input  logic [8:0]  lookup_peer,
  output logic [1:0]  lookup_blocked,
  output logic [63:0] lookup_entry,

  // Register access, one at a time
  input  logic        access_start,
  input  logic        access_write,
  input  logic [8:0]  access_peer,
  input  logic [63:0] access_wdata,
  output logic        access_done,
  output logic [63:0] access_rdata
);

  // Bank 0 holds the peers of the north slices (peer bit 1 clear), bank 1 the south
  logic       lookup_bank;
  logic [7:0] lookup_address;
  logic       access_bank;
  logic [7:0] access_address;

  assign lookup_bank = lookup_peer[1];
  assign lookup_address = {lookup_peer[8:2], lookup_peer[0]};
  assign access_bank = access_peer[1];
  assign access_address = {access_peer[8:2], access_peer[0]};

  // ARBITRATION
  // The lookup goes first. An access that loses takes the bank in the next cycle, and lookups of that bank wait.
  logic       access_pending;
  logic [1:0] access_priority;
  logic [1:0] lookup_here;
  logic [1:0] access_here;
  logic [1:0] access_go;

  for (genvar bank = 0; bank < 2; bank++) begin : g_arbiter
    assign lookup_here[bank] = lookup_valid && (lookup_bank == 1'(bank));
    assign access_here[bank] = access_pending && (access_bank == 1'(bank));
    assign access_go[bank] = access_here[bank] && !lookup_here[bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_priority <= 2'b00;
      access_done <= 1'b0;
    end else begin
      if (access_start) begin
        access_pending <= 1'b1;
      end else if (|access_go) begin
        access_pending <= 1'b0;
      end
      access_priority <= access_here & lookup_here;
      access_done <= |access_go;
    end
  end

  assign lookup_blocked = access_priority;

  // BANKS
  logic [63:0] bank_data [2];

  mem_sp_256x64 u_peer_mem_0 (
    .clk          (clk),
    .enable       (lookup_here[0] || access_go[0]),
    .write_enable (access_go[0] && access_write),
    .address      (lookup_here[0] ? lookup_address : access_address),
    .write_data   (access_wdata),
    .read_data    (bank_data[0])
  );

  mem_sp_256x64 u_peer_mem_1 (
    .clk          (clk),
    .enable       (lookup_here[1] || access_go[1]),
    .write_enable (access_go[1] && access_write),
    .address      (lookup_here[1] ? lookup_address : access_address),
    .write_data   (access_wdata),
    .read_data    (bank_data[1])
  );

  // READ DATA
  logic last_lookup_bank;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      last_lookup_bank <= lookup_bank;
    end
  end

  assign lookup_entry = bank_data[last_lookup_bank];
  assign access_rdata = bank_data[access_bank];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lookup_valid && lookup_blocked[lookup_bank]));
      assert (!(access_start && access_pending));
    end
  end

endmodule
