`timescale 1ns/1ps

module transmit_unit_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real CLK_HIGH_NS = 0.470;
  localparam int CYCLES = 40000;
  localparam int RESET_AT = 20000;       // one reset in the middle of the run

  logic         clk;
  logic         rst_n;
  logic         seq_valid;
  logic [5:0]   seq_slot;
  logic [6:0]   seq_dest;
  logic [15:0]  seq_number;
  logic [1:0]   seq_beats;
  logic         fast_valid;
  logic [5:0]   fast_slot;
  logic [6:0]   fast_dest;
  logic [15:0]  fast_seq;
  logic [15:0]  timeout;
  logic [63:0]  live;
  logic [63:0]  ready;
  logic [63:0]  sent;
  logic [63:0]  acked;
  logic [63:0]  held;
  logic         read_go;
  logic [7:0]   read_address;
  logic [511:0] read_data;
  logic         buffer_full;
  logic         sent_valid;
  logic [5:0]   sent_slot;
  logic         read_end_valid;
  logic [5:0]   read_end_slot;
  logic         read_end_first;
  logic [63:0]  reading;
  logic         count_sent;
  logic         count_retx;
  logic         count_retx_dropped;
  logic         eg_valid;
  logic         eg_ready;
  logic [511:0] eg_data;
  logic         eg_first;
  logic         eg_last;
  logic [6:0]   eg_dest;
  logic [15:0]  eg_seq;
  logic         eg_retx;
  logic [2:0]   eg_pidx;

  transmit_unit dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .seq_valid          (seq_valid),
    .seq_slot           (seq_slot),
    .seq_dest           (seq_dest),
    .seq_number         (seq_number),
    .seq_beats          (seq_beats),
    .fast_valid         (fast_valid),
    .fast_slot          (fast_slot),
    .fast_dest          (fast_dest),
    .fast_seq           (fast_seq),
    .timeout            (timeout),
    .live               (live),
    .ready              (ready),
    .sent               (sent),
    .acked              (acked),
    .held               (held),
    .read_go            (read_go),
    .read_address       (read_address),
    .read_data          (read_data),
    .buffer_full        (buffer_full),
    .sent_valid         (sent_valid),
    .sent_slot          (sent_slot),
    .read_end_valid     (read_end_valid),
    .read_end_slot      (read_end_slot),
    .read_end_first     (read_end_first),
    .reading            (reading),
    .count_sent         (count_sent),
    .count_retx         (count_retx),
    .count_retx_dropped (count_retx_dropped),
    .eg_valid           (eg_valid),
    .eg_ready           (eg_ready),
    .eg_data            (eg_data),
    .eg_first           (eg_first),
    .eg_last            (eg_last),
    .eg_dest            (eg_dest),
    .eg_seq             (eg_seq),
    .eg_retx            (eg_retx),
    .eg_pidx            (eg_pidx)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS - CLK_HIGH_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  // SLOT MODEL
  // A slot is written once while free, sent, acknowledged at random and freed
  // once no stage reads it.  Fast requests name a sent slot with its own
  // header, and now and then a stale one.
  logic [6:0]  slot_dest [64];
  logic [15:0] slot_seq [64];
  logic [15:0] next_seq;

  function automatic int pick(input logic [63:0] mask);
    int start;
    start = $urandom_range(63);
    for (int step = 0; step < 64; step++) begin
      if (mask[(start + step) % 64]) begin
        return (start + step) % 64;
      end
    end
    return -1;
  endfunction

  task automatic clear_slots();
    live = '0;
    ready = '0;
    sent = '0;
    acked = '0;
    held = '0;
  endtask

  task automatic drive_cycle();
    int slot;

    seq_valid = 1'b0;
    fast_valid = 1'b0;
    read_data = {16{$urandom()}};
    eg_ready = $urandom_range(3) != 0;
    buffer_full = $urandom_range(9) == 0;

    if ($urandom_range(3) == 0) begin
      slot = pick(~live);
      if (slot >= 0) begin
        seq_valid = 1'b1;
        seq_slot = 6'(slot);
        seq_dest = 7'($urandom());
        seq_number = next_seq;
        seq_beats = 2'($urandom());
        slot_dest[slot] = seq_dest;
        slot_seq[slot] = seq_number;
        next_seq = next_seq + 16'd1;
      end
    end

    if ($urandom_range(15) == 0) begin
      slot = pick(sent & ~acked);
      if (slot >= 0) begin
        fast_valid = 1'b1;
        fast_slot = 6'(slot);
        fast_dest = slot_dest[slot];
        fast_seq = slot_seq[slot] ^ 16'($urandom_range(7) == 0);
      end
    end
  endtask

  task automatic update_slots();
    int slot;

    if (sent_valid) begin
      sent[sent_slot] = 1'b1;
    end
    if (seq_valid) begin
      live[seq_slot] = 1'b1;
      ready[seq_slot] = 1'b1;
    end
    if ($urandom_range(7) == 0) begin
      slot = pick(sent & ~acked);
      if (slot >= 0) begin
        acked[slot] = 1'b1;
      end
    end
    if ($urandom_range(7) == 0) begin
      slot = pick(sent & ~reading);
      if (slot >= 0 && $urandom_range(3) == 0) begin
        live[slot] = 1'b0;
        ready[slot] = 1'b0;
        sent[slot] = 1'b0;
        acked[slot] = 1'b0;
        held[slot] = 1'b0;
      end
    end
    if ($urandom_range(31) == 0) begin
      held[$urandom_range(63)] ^= 1'b1;
    end
    held = held & live;
  endtask

  // COUNTS
  // The checker's own history shows how often each of its conditions came up.
  int waiting_cycles;
  int repeated_reads;
  int quiet_cycles;
  int retransmissions;

  always @(posedge clk) begin
    if (rst_n) begin
      waiting_cycles += int'(dut.u_tx_sched.u_meta_reread_check.waiting);
      repeated_reads += int'(dut.u_tx_sched.u_meta_reread_check.repeat_read);
      quiet_cycles += int'(dut.u_tx_sched.u_meta_reread_check.after_waiting);
      retransmissions += int'(count_retx);
    end
  end

  // STIMULUS
  initial begin
    rst_n = 1'b0;
    timeout = 16'd1;
    next_seq = '0;
    clear_slots();
    drive_cycle();
    seq_valid = 1'b0;
    fast_valid = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive_cycle();
      @(posedge clk);
      #0.1;
      if (cycle == RESET_AT) begin
        rst_n = 1'b0;
        clear_slots();
        repeat (2) @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      else begin
        update_slots();
      end
      if (cycle % 5000 == 0) begin
        timeout = 16'($urandom_range(3));
      end
    end

    $display("REREAD waiting cycles %0d, repeated reads %0d, quiet cycles %0d, retransmissions %0d",
             waiting_cycles, repeated_reads, quiet_cycles, retransmissions);
    if (waiting_cycles > 0 && repeated_reads > 0 && quiet_cycles > 0 && retransmissions > 0) begin
      $display("REREAD PASS: %0d cycles of the transmit unit under the reread checks", CYCLES);
    end
    else begin
      $display("REREAD FAIL: a condition of the reread checks never came up");
    end
    $finish;
  end

  initial begin
    #(CLK_PERIOD_NS * (CYCLES + 1000));
    $display("REREAD FAIL: watchdog");
    $finish;
  end

endmodule
