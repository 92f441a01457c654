// Fence and quiet completion tracking for the 32 issuing contexts.
module ctx_complete (
  input  logic        clk,
  input  logic        rst_n,

  // Commands entering the slice links
  input  logic        command_valid,
  input  logic [4:0]  command_ctx,
  input  logic        command_quiet,

  // Per-slice done reports
  input  logic [3:0]  done_valid,
  input  logic [4:0]  done_ctx [4],

  // State for the ingress stalls
  output logic [31:0] ctx_pending,
  output logic [31:0] ctx_fence,

  // Completions
  output logic        host_done_valid,
  output logic [4:0]  host_done_ctx,
  output logic        host_done_kind
);

  // DONE PORT REGISTERS
  logic [3:0] report_valid;
  logic [4:0] report_ctx [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 4'b0000;
    end else begin
      report_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      report_ctx[slice] <= done_ctx[slice];
    end
  end

  // COMPLETION SELECT
  logic [31:0] pending;
  logic [31:0] quiet;
  logic [3:0]  reported [32];
  logic [31:0] complete;
  logic        select_valid;
  logic [4:0]  select_ctx;

  for (genvar context_index = 0; context_index < 32; context_index++) begin : g_complete
    assign complete[context_index] = pending[context_index] && (&reported[context_index]);
  end

  // Lowest context first
  always_comb begin
    select_valid = 1'b0;
    select_ctx = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (complete[index]) begin
        select_valid = 1'b1;
        select_ctx = 5'(index);
      end
    end
  end

  // CONTEXT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 32'd0;
      quiet <= 32'd0;
      for (int index = 0; index < 32; index++) begin
        reported[index] <= 4'b0000;
      end
    end else begin
      for (int index = 0; index < 32; index++) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (report_valid[slice] && (report_ctx[slice] == 5'(index)) && pending[index]) begin
            reported[index][slice] <= 1'b1;
          end
        end
        if (select_valid && (select_ctx == 5'(index))) begin
          pending[index] <= 1'b0;
          reported[index] <= 4'b0000;
        end
        if (command_valid && (command_ctx == 5'(index))) begin
          pending[index] <= 1'b1;
          quiet[index] <= command_quiet;
          reported[index] <= 4'b0000;
        end
      end
    end
  end

  assign ctx_pending = pending;
  assign ctx_fence = pending & ~quiet;

  // COMPLETION OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_done_valid <= 1'b0;
      host_done_ctx <= 5'd0;
      host_done_kind <= 1'b0;
    end else begin
      host_done_valid <= select_valid;
      if (select_valid) begin
        host_done_ctx <= select_ctx;
        host_done_kind <= quiet[select_ctx];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(command_valid && pending[command_ctx]));
    end
  end

endmodule
