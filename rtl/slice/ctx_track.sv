// Per-context epoch and pending state for fence and quiet, with the completion report.
module ctx_track (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         command_valid,
  input  logic [4:0]   command_ctx,
  output logic [31:0]  epoch,

  input  logic [63:0]  live,
  input  logic [319:0] tag_ctx,
  input  logic [63:0]  tag_epoch,

  output logic         done_valid,
  output logic [4:0]   done_ctx
);

  logic [31:0] pending;
  logic [31:0] report;

  function automatic logic busy (
    input logic [4:0]   ctx,
    input logic         current,
    input logic [63:0]  slot_live,
    input logic [319:0] slot_ctx,
    input logic [63:0]  slot_epoch
  );
    busy = 1'b0;
    for (int s = 0; s < 64; s++) begin
      busy = busy | (slot_live[s] && slot_ctx[5*s +: 5] == ctx && slot_epoch[s] != current);
    end
  endfunction

  // CHECKS
  // One check follows each new command, a second walks every context in turn.
  logic        new_valid;
  logic [4:0]  new_ctx;
  logic [4:0]  walk_ctx;
  logic        new_busy;
  logic        walk_busy;
  logic        new_epoch;
  logic        walk_epoch;
  logic [4:0]  walk_checked;
  logic        new_result_valid;
  logic [4:0]  new_checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      walk_ctx <= '0;
      new_result_valid <= 1'b0;
    end
    else begin
      new_valid <= command_valid;
      walk_ctx <= walk_ctx + 5'd1;
      new_result_valid <= new_valid;
    end
  end

  always_ff @(posedge clk) begin
    new_ctx <= command_ctx;
    new_checked <= new_ctx;
    walk_checked <= walk_ctx;
    new_epoch <= epoch[new_ctx];
    walk_epoch <= epoch[walk_ctx];
    new_busy <= busy(new_ctx, epoch[new_ctx], live, tag_ctx, tag_epoch);
    walk_busy <= busy(walk_ctx, epoch[walk_ctx], live, tag_ctx, tag_epoch);
  end

  // A check counts only if the epoch did not flip while it ran
  logic [31:0] finished;

  always_comb begin
    finished = '0;
    if (new_result_valid && !new_busy && epoch[new_checked] == new_epoch) begin
      finished[new_checked] = 1'b1;
    end
    if (!walk_busy && epoch[walk_checked] == walk_epoch) begin
      finished[walk_checked] = 1'b1;
    end
    finished = finished & pending;
  end

  // REPORT
  logic [4:0] report_ctx;
  logic       report_any;

  always_comb begin
    report_ctx = '0;
    for (int c = 31; c >= 0; c--) begin
      if (report[c]) begin
        report_ctx = 5'(c);
      end
    end
  end

  assign report_any = report != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
      pending <= '0;
      report <= '0;
      done_valid <= 1'b0;
    end
    else begin
      if (command_valid) begin
        epoch[command_ctx] <= !epoch[command_ctx];
      end
      pending <= (pending & ~finished) | (command_valid ? 32'd1 << command_ctx : '0);
      report <= (report | finished) & ~(report_any ? 32'd1 << report_ctx : '0);
      done_valid <= report_any;
    end
  end

  always_ff @(posedge clk) begin
    done_ctx <= report_ctx;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!command_valid || !pending[command_ctx] || finished[command_ctx])
        else $error("second command for a context while one is pending");
    end
  end

endmodule
