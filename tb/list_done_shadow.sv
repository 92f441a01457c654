module list_done_shadow (
  input logic       clk,
  input logic       rst_n,
  input logic       admit_valid,
  input logic       complete_valid,
  input logic [7:0] list_valid,
  input logic [7:0] list_done,
  input logic [2:0] list_tail,
  input logic [2:0] list_fill,
  input logic [2:0] list_issue,
  input logic [2:0] list_head,
  input logic [3:0] list_count,
  input logic       store_ready,
  input logic       d_valid,
  input logic       d_store,
  input logic       m_valid,
  input logic       m_store,
  input logic       l_valid,
  input logic       l_store
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // INGRESS ORDER AS ASSUMPTIONS
  // The rules that tb/ingress_order.sv proves at the outputs of slice_ingress.
  // An admission there needs query_room, so the list has room for it.  The
  // room is assumed here without the window half of query_room, which keeps
  // the acknowledgment datapath out of the proof.
  logic       admit_before;
  logic [2:0] outstanding;

  always_ff @(posedge clk) begin
    admit_before <= rst_n && admit_valid;
    if (!rst_n) begin
      outstanding <= 3'd0;
    end
    else begin
      outstanding <= outstanding + 3'(admit_valid) - 3'(complete_valid);
    end
  end

  always_comb begin
    if (rst_n) begin
      assume (!(admit_valid && admit_before));
      assume (!complete_valid || outstanding != 3'd0);
      assume (outstanding <= 3'd3);
      assume (!admit_valid || list_count < 4'd6);
    end
  end

  // MUTANT LIST_DONE
  // The mutant clears the tail's entry in every cycle without an admission.
  logic [7:0] mutant_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mutant_done <= '0;
    end
    else begin
      if (!admit_valid) begin
        mutant_done[list_tail] <= 1'b0;
      end
      if (complete_valid) begin
        mutant_done[list_fill] <= 1'b1;
      end
    end
  end

  // LIST SHAPE
  // Listed entries run from the head to the tail, and the stores in the
  // three stages are those issued and not yet popped.
  logic [2:0] listed;
  logic [2:0] issued;
  logic [1:0] in_flight;

  assign listed = list_tail - list_head;
  assign issued = list_issue - list_head;
  assign in_flight = 2'(d_valid && d_store) + 2'(m_valid && m_store) + 2'(l_valid && l_store);

  always_ff @(posedge clk) begin
    if (started) begin
      assert (list_count <= 4'd6);
      assert (4'(listed) == list_count);
      assert (issued <= listed);
      assert (3'(in_flight) == issued);
      for (int e = 0; e < 8; e++) begin
        assert (list_valid[e] == (3'(e) - list_head < listed));
      end
    end
  end

  // RELATION TO THE MUTANT
  // Stores outstanding lie between fill and tail, the mutant's tail entry is
  // clear unless an admission came in the cycle before, and both agree on
  // every listed entry.
  always_ff @(posedge clk) begin
    if (started) begin
      assert (list_tail - list_fill == outstanding);
      assert (admit_before || !mutant_done[list_tail]);
      for (int e = 0; e < 8; e++) begin
        assert (!list_valid[e] || mutant_done[e] == list_done[e]);
      end
    end
  end

  // STORE READY
  // list_done is read only by store_ready, so an equal store_ready in every cycle
  // keeps every other register and every output of both designs equal.
  always_ff @(posedge clk) begin
    if (started) begin
      assert (store_ready == (list_valid[list_issue] && mutant_done[list_issue]));
    end
  end

endmodule

bind dest_pipe list_done_shadow u_shadow (.*);
