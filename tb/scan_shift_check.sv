// Scan shift checker that holds every chain's output to its traced length and inversion.
`timescale 1ns/1ps

module scan_shift_check #(
  parameter string DESIGN = "rde_slice",
  parameter int    WIDTH = 8
) (
  output logic             shift_clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  // CHAINS, LENGTH and INVERTS, traced from the netlist
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;   // 100 MHz shift
  localparam int MARGIN = 256;        // bits compared beyond the longest chain

  logic [WIDTH-1:0] sent [$];
  logic [WIDTH-1:0] seen [$];
  logic [31:0]      pattern [WIDTH];
  int               cycles;
  int               failures;

  // PATTERN
  // A maximal 32-bit Galois LFSR per chain, seeded apart, so that a wrong
  // length or polarity cannot match by chance.
  function automatic logic [31:0] step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  initial begin
    shift_clk = 1'b0;
    scan_in = '0;
    failures = 0;
    if (CHAINS != WIDTH) begin
      $display("SCAN SHIFT FAIL %s: %0d chains traced, %0d scan ports", DESIGN, CHAINS, WIDTH);
      $error("chain count");
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] + MARGIN > cycles) begin
        cycles = LENGTH[chain] + MARGIN;
      end
      pattern[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end

    // SHIFT
    // Inputs change at the falling edge and outputs are sampled 100 ps before it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = step(pattern[chain]);
      end
      sent.push_back(scan_in);
      #(PERIOD_NS / 2) shift_clk = 1'b1;
      #(PERIOD_NS / 2 - 0.1) seen.push_back(scan_out);
      #0.1 shift_clk = 1'b0;
    end

    // CHECK
    // Every flop starts unknown, so a chain's output is unknown for exactly
    // as many cycles as it has flops, and the pattern follows.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int mismatches;
      logic inverts;
      first = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(seen[cycle][chain])) begin
          first = cycle;
          break;
        end
      end
      if (first < 0) begin
        $display("SCAN SHIFT chain %0d: output unknown for all %0d cycles (netlist: %0d flops)",
                 chain, cycles, LENGTH[chain]);
        failures++;
        continue;
      end
      inverts = seen[first][chain] ^ sent[0][chain];
      mismatches = 0;
      for (int cycle = first; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - first][chain] ^ inverts)) begin
          mismatches++;
        end
      end
      $display("SCAN SHIFT chain %0d: %0d cycles, %s, %0d of %0d bits wrong (netlist: %0d flops, %s)",
               chain, first + 1, inverts ? "inverts" : "keeps polarity", mismatches, cycles - first,
               LENGTH[chain], INVERTS[chain] ? "inverts" : "keeps polarity");
      if (first + 1 != LENGTH[chain] || inverts != INVERTS[chain] || mismatches != 0) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS %s: %0d chains flushed in %0d cycles", DESIGN, CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL %s: %0d of %0d chains", DESIGN, failures, CHAINS);
      $error("scan shift");
    end
    $finish;
  end

endmodule
