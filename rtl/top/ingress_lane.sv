// Four-beat buffer and half-beat link register toward one slice.
module ingress_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Beats from the decode stage
  input  logic         push,
  input  logic [511:0] push_data,
  input  logic         push_first,
  input  logic         push_last,
  input  logic [1:0]   push_op,
  input  logic [6:0]   push_dest,
  input  logic [4:0]   push_ctx,
  input  logic         close,
  output logic         room,

  // Link to the slice
  output logic         in_valid,
  input  logic         in_ready,
  output logic [255:0] in_data,
  output logic         in_first,
  output logic         in_last,
  output logic [1:0]   in_op,
  output logic [6:0]   in_dest,
  output logic [4:0]   in_ctx
);

  localparam logic [1:0] OP_STORE = 2'b00;

  // BUFFER STATE
  logic [511:0] entry_data  [4];
  logic         entry_first [4];
  logic         entry_last  [4];
  logic [1:0]   entry_op    [4];
  logic [6:0]   entry_dest  [4];
  logic [4:0]   entry_ctx   [4];

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       high_half;   // next transfer of the head entry is its high half
  logic       tail_open;   // newest entry belongs to a store still being received

  // READ SIDE
  logic         head_single;
  logic         head_held;
  logic         can_send;
  logic         link_free;
  logic         load;
  logic         pop;
  logic [511:0] head_data;

  assign head_single = entry_op[read_pointer] != OP_STORE;
  assign head_data = entry_data[read_pointer];

  // The high half of an open store's newest beat waits, because a later close may make it the last
  assign head_held = high_half && (count == 3'd1) && tail_open;
  assign can_send = (count != 3'd0) && !head_held;
  assign link_free = !in_valid || in_ready;
  assign load = can_send && link_free;
  assign pop = load && (head_single || high_half);

  assign room = count != 3'd4;

  // POINTERS AND COUNT
  logic [1:0] tail_pointer;

  assign tail_pointer = write_pointer - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      high_half <= 1'b0;
      tail_open <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
      if (load) begin
        high_half <= !head_single && !high_half;
      end
      if (push) begin
        tail_open <= (push_op == OP_STORE) && !push_last;
      end else if (close) begin
        tail_open <= 1'b0;
      end
    end
  end

  // BUFFER ENTRIES
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic write_here;
    logic payload_clock;

    assign write_here = push && (write_pointer == 2'(index));

    // Commands carry no payload, so only stores clock the payload bank
    clock_gate u_payload_gate (
      .clk     (clk),
      .en      (write_here && (push_op == OP_STORE)),
      .test_en (scan_en),
      .gclk    (payload_clock)
    );

    logic [511:0] data;
    logic         first;
    logic         last;
    logic [1:0]   op;
    logic [6:0]   dest;
    logic [4:0]   ctx;

    always_ff @(posedge payload_clock) begin
      data <= push_data;
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        first <= push_first;
        op <= push_op;
        dest <= push_dest;
        ctx <= push_ctx;
      end
      if (write_here) begin
        last <= push_last;
      end else if (close && (tail_pointer == 2'(index))) begin
        last <= 1'b1;
      end
    end

    assign entry_data[index] = data;
    assign entry_first[index] = first;
    assign entry_last[index] = last;
    assign entry_op[index] = op;
    assign entry_dest[index] = dest;
    assign entry_ctx[index] = ctx;
  end

  // LINK REGISTER
  logic link_clock;

  clock_gate u_link_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (link_clock)
  );

  always_ff @(posedge link_clock) begin
    in_data <= high_half ? head_data[511:256] : head_data[255:0];
    in_op <= entry_op[read_pointer];
    in_dest <= entry_dest[read_pointer];
    in_ctx <= entry_ctx[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else if (link_free) begin
      in_valid <= can_send;
      if (can_send) begin
        in_first <= entry_first[read_pointer] && !high_half;
        in_last <= head_single ? 1'b1 : (high_half && entry_last[read_pointer]);
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !room));
      assert (!close || tail_open);
      assert (!tail_open || (count != 3'd0));
    end
  end

endmodule
