module meta_reread_check (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [5:0]  timer_read_slot,
  input  logic        timer_read_grant,
  input  logic [63:0] meta_read_data,

  input  logic        issue,
  input  logic        t1_valid,
  input  logic        meta_read,
  input  logic [5:0]  meta_read_slot,
  input  logic        meta_write,
  input  logic [5:0]  meta_write_slot
);

  logic       clean_read;
  logic       read_before;            // last cycle read a row and did not write it
  logic [5:0] read_before_slot;
  logic       repeat_read;            // two such reads of one row in a row
  logic [63:0] data_before;
  logic       waiting;                // the timer's waiting cycle
  logic       after_waiting;          // the cycle after it, with no issue in between

  assign clean_read = meta_read && !(meta_write && meta_write_slot == meta_read_slot);

  // HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_before <= 1'b0;
      repeat_read <= 1'b0;
      waiting <= 1'b0;
      after_waiting <= 1'b0;
    end
    else begin
      read_before <= clean_read;
      repeat_read <= clean_read && read_before && meta_read_slot == read_before_slot;
      waiting <= timer_read_grant;
      after_waiting <= waiting && !issue;
    end
  end

  always_ff @(posedge clk) begin
    read_before_slot <= meta_read_slot;
    data_before <= meta_read_data;
  end

  // PROPERTIES
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_collision: assert (!(meta_read && meta_write && meta_read_slot == meta_write_slot))
        else $fatal(1, "metadata read meets a write of the same row");
      row_kept: assert (!waiting || (read_before && read_before_slot == timer_read_slot))
        else $fatal(1, "timer waits on a row that was not read, or was written, in the grant cycle");
      same_data: assert (!repeat_read || meta_read_data == data_before)
        else $fatal(1, "second read of an unwritten metadata row returns other data");
      data_unused: assert (!after_waiting || (!t1_valid && !waiting))
        else $fatal(1, "metadata read data used in the cycle after the timer's waiting cycle");
    end
  end

endmodule

bind tx_sched meta_reread_check u_meta_reread_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .timer_read_slot  (timer_read_slot),
  .timer_read_grant (timer_read_grant),
  .meta_read_data   (meta_read_data),
  .issue            (issue),
  .t1_valid         (t1_valid),
  .meta_read        (meta_read),
  .meta_read_slot   (meta_read_slot),
  .meta_write       (meta_write),
  .meta_write_slot  (meta_write_slot)
);
