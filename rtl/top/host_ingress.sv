// Host store stream port, descriptor decode and distribution to the four slice links.
module host_ingress (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           enable,

  // Host store stream
  input  logic           host_valid,
  output logic           host_ready,
  input  logic [511:0]   host_data,
  input  logic           host_first,
  input  logic           host_last,
  input  logic [1:0]     host_op,
  input  logic [8:0]     host_dest,
  input  logic [4:0]     host_ctx,

  // Slice links
  output logic [3:0]     in_valid,
  input  logic [3:0]     in_ready,
  output logic [255:0]   in_data [4],
  output logic [3:0]     in_first,
  output logic [3:0]     in_last,
  output logic [1:0]     in_op [4],
  output logic [6:0]     in_dest [4],
  output logic [4:0]     in_ctx [4],

  // Fence and quiet tracking
  input  logic [31:0]    ctx_pending,
  input  logic [31:0]    ctx_fence,
  output logic           command_valid,
  output logic [4:0]     command_ctx,
  output logic           command_quiet,

  // Counter events
  output logic           store_taken,
  output logic           beat_dropped
);

  localparam logic [1:0] OP_STORE = 2'b00;
  localparam logic [1:0] OP_FENCE = 2'b01;
  localparam logic [1:0] OP_QUIET = 2'b10;

  // PORT REGISTERS
  // A head register and a skid register, so host_ready can come from a register and still
  // allow a beat every cycle. The head feeds the decode straight from flops.
  logic         head_valid;
  logic [511:0] head_data;
  logic         head_first;
  logic         head_last;
  logic [1:0]   head_op;
  logic [8:0]   head_dest;
  logic [4:0]   head_ctx;

  logic         skid_valid;
  logic [511:0] skid_data;
  logic         skid_first;
  logic         skid_last;
  logic [1:0]   skid_op;
  logic [8:0]   skid_dest;
  logic [4:0]   skid_ctx;

  logic port_push;
  logic port_pop;
  logic head_free;
  logic head_load;
  logic skid_load;

  assign port_push = host_valid && host_ready;
  assign head_free = !head_valid || port_pop;
  assign head_load = head_free && (skid_valid || port_push);
  assign skid_load = port_push && !head_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      host_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || port_push;
      end
      skid_valid <= skid_load || (skid_valid && !head_free);
      host_ready <= enable && !(skid_load || (skid_valid && !head_free));
    end
  end

  logic head_clock;
  logic skid_clock;

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clock)
  );

  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clock)
  );

  // A waiting skid beat is older than any new beat, and no beat is taken while it waits
  always_ff @(posedge head_clock) begin
    head_data <= skid_valid ? skid_data : host_data;
    head_first <= skid_valid ? skid_first : host_first;
    head_last <= skid_valid ? skid_last : host_last;
    head_op <= skid_valid ? skid_op : host_op;
    head_dest <= skid_valid ? skid_dest : host_dest;
    head_ctx <= skid_valid ? skid_ctx : host_ctx;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= host_data;
    skid_first <= host_first;
    skid_last <= host_last;
    skid_op <= host_op;
    skid_dest <= host_dest;
    skid_ctx <= host_ctx;
  end

  // HEAD DECODE
  logic       store_open;    // a store has been forwarded without its last beat
  logic [1:0] store_slice;
  logic [1:0] store_beats;   // beats of the open store forwarded so far, minus one
  logic [3:0] lane_room;

  logic head_store;
  logic head_command;
  logic head_continue;
  logic start_ready;
  logic command_ready;
  logic continue_ready;
  logic forward_start;
  logic forward_command;
  logic forward_continue;
  logic drop;
  logic continue_last;

  assign head_store = head_first && (head_op == OP_STORE);
  assign head_command = head_first && ((head_op == OP_FENCE) || (head_op == OP_QUIET));
  assign head_continue = !head_first && store_open;

  // Head-of-line stalls
  assign start_ready = lane_room[head_dest[1:0]] && !ctx_fence[head_ctx];
  assign command_ready = (&lane_room) && !ctx_pending[head_ctx];
  assign continue_ready = lane_room[store_slice];

  assign forward_start = head_valid && head_store && start_ready;
  assign forward_command = head_valid && head_command && command_ready;
  assign forward_continue = head_valid && head_continue && continue_ready;

  // Reserved operations and beats outside an open store are taken and dropped
  assign drop = head_valid && ((head_first && (head_op == 2'b11)) || (!head_first && !store_open));

  assign port_pop = forward_start || forward_command || forward_continue || drop;

  // The fourth beat ends a store even without host_last
  assign continue_last = head_last || (store_beats == 2'd2);

  // A store cut by a new first beat or by disabling is sent with the beats taken so far
  logic cut_by_first;
  logic cut_by_disable;
  logic close_store;

  assign cut_by_first = store_open && head_valid && head_first && port_pop;
  assign cut_by_disable = store_open && !enable && !host_ready && !head_valid && !skid_valid;
  assign close_store = cut_by_first || cut_by_disable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_open <= 1'b0;
      store_slice <= 2'd0;
      store_beats <= 2'd0;
    end else if (forward_start) begin
      store_open <= !head_last;
      store_slice <= head_dest[1:0];
      store_beats <= 2'd0;
    end else if (forward_continue) begin
      store_open <= !continue_last;
      store_beats <= store_beats + 2'd1;
    end else if (close_store) begin
      store_open <= 1'b0;
    end
  end

  // LANES
  logic [3:0] lane_push;
  logic       lane_last;

  assign lane_last = forward_continue ? continue_last : (head_last || forward_command);

  for (genvar slice = 0; slice < 4; slice++) begin : g_lane
    assign lane_push[slice] = forward_command
                           || (forward_start && (head_dest[1:0] == 2'(slice)))
                           || (forward_continue && (store_slice == 2'(slice)));

    ingress_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (lane_push[slice]),
      .push_data  (head_data),
      .push_first (head_first),
      .push_last  (lane_last),
      .push_op    (forward_continue ? OP_STORE : head_op),
      .push_dest  (head_dest[8:2]),
      .push_ctx   (head_ctx),
      .close      (close_store && (store_slice == 2'(slice))),
      .room       (lane_room[slice]),
      .in_valid   (in_valid[slice]),
      .in_ready   (in_ready[slice]),
      .in_data    (in_data[slice]),
      .in_first   (in_first[slice]),
      .in_last    (in_last[slice]),
      .in_op      (in_op[slice]),
      .in_dest    (in_dest[slice]),
      .in_ctx     (in_ctx[slice])
    );
  end

  // EVENTS
  assign command_valid = forward_command;
  assign command_ctx = head_ctx;
  assign command_quiet = head_op == OP_QUIET;
  assign store_taken = forward_start;
  assign beat_dropped = drop;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(port_push && skid_valid));
      assert (!(skid_valid && !head_valid));
    end
  end

endmodule
