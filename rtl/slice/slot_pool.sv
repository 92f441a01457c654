// Payload slot pool with the free map, slot tags and per-slot transmission state.
module slot_pool (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         alloc_valid,
  input  logic [4:0]   alloc_ctx,
  input  logic         alloc_epoch,
  output logic         free_any,
  output logic [5:0]   free_slot,

  input  logic [63:0]  release_mask,
  input  logic [63:0]  acked_mask,
  input  logic         sequenced_valid,
  input  logic [5:0]   sequenced_slot,
  input  logic         sent_valid,
  input  logic [5:0]   sent_slot,
  input  logic         read_end_valid,
  input  logic [5:0]   read_end_slot,
  input  logic         read_end_first,
  input  logic [63:0]  reading,

  output logic [63:0]  live,
  output logic [63:0]  ready,
  output logic [63:0]  sent,
  output logic [63:0]  acked,
  output logic [63:0]  held,
  output logic [319:0] tag_ctx,
  output logic [63:0]  tag_epoch,
  output logic [6:0]   slots_free
);

  logic [63:0] free;
  logic [63:0] queued;
  logic [63:0] alloc_one_hot;
  logic [63:0] sequenced_one_hot;
  logic [63:0] sent_one_hot;
  logic [63:0] first_end_one_hot;
  logic [63:0] blocked;
  logic [63:0] free_next;
  logic [63:0] held_next;
  logic [5:0]  lowest_next;

  assign alloc_one_hot = alloc_valid ? 64'd1 << free_slot : '0;
  assign sequenced_one_hot = sequenced_valid ? 64'd1 << sequenced_slot : '0;
  assign sent_one_hot = sent_valid ? 64'd1 << sent_slot : '0;
  assign first_end_one_hot = read_end_valid && read_end_first ? 64'd1 << read_end_slot : '0;

  // RELEASE
  // A released slot that is queued or being read waits in the held map until that read ends.
  assign blocked = queued | reading;
  assign free_next = (free & ~alloc_one_hot) | ((release_mask | held) & ~blocked);
  assign held_next = (held | release_mask) & blocked;

  // LOWEST FREE SLOT
  always_comb begin
    lowest_next = '0;
    for (int s = 63; s >= 0; s--) begin
      if (free_next[s]) begin
        lowest_next = 6'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      held <= '0;
      queued <= '0;
      ready <= '0;
      sent <= '0;
      acked <= '0;
      free_any <= 1'b1;
      free_slot <= '0;
      slots_free <= 7'd64;
    end
    else begin
      free <= free_next;
      held <= held_next;
      queued <= (queued | alloc_one_hot) & ~first_end_one_hot;
      ready <= (ready | sequenced_one_hot) & ~alloc_one_hot;
      sent <= (sent | sent_one_hot) & ~alloc_one_hot;
      acked <= (acked | acked_mask) & ~alloc_one_hot;
      free_any <= free_next != '0;
      free_slot <= lowest_next;
      slots_free <= popcount(free);
    end
  end

  function automatic logic [6:0] popcount (input logic [63:0] vector);
    popcount = '0;
    for (int s = 0; s < 64; s++) begin
      popcount = popcount + 7'(vector[s]);
    end
  endfunction

  // TAGS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (alloc_one_hot[s]) begin
        tag_ctx[5*s +: 5] <= alloc_ctx;
        tag_epoch[s] <= alloc_epoch;
      end
    end
  end

  assign live = ~free;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!alloc_valid || free[free_slot])
        else $error("slot allocated while in use");
      assert ((release_mask & (free | held)) == '0)
        else $error("slot released twice");
      assert (!alloc_valid || free_any)
        else $error("allocation with no free slot");
    end
  end

endmodule
