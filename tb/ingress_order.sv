module ingress_order (
  input  logic         clk,
  input  logic         rst_n,          // the slice's reset
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_op,
  input  logic [6:0]   in_dest,
  input  logic [4:0]   in_ctx,
  input  logic         free_any,
  input  logic [5:0]   free_slot,
  input  logic         query_room,
  input  logic [31:0]  epoch,
  input  logic         read_go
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

  // INGRESS
  // The payload write is granted as in rde_slice.
  logic         in_ready;
  logic [6:0]   query_dest;
  logic         alloc_valid;
  logic [4:0]   alloc_ctx;
  logic         alloc_epoch;
  logic         admit_valid;
  logic [6:0]   admit_dest;
  logic [5:0]   admit_slot;
  logic         complete_valid;
  logic [1:0]   complete_beats;
  logic         command_valid;
  logic [4:0]   command_ctx;
  logic         write_request;
  logic [7:0]   write_address;
  logic [511:0] write_data;
  logic         write_grant;
  logic         buffer_full;

  assign write_grant = write_request && !read_go;

  slice_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_op          (in_op),
    .in_dest        (in_dest),
    .in_ctx         (in_ctx),
    .free_any       (free_any),
    .free_slot      (free_slot),
    .query_dest     (query_dest),
    .query_room     (query_room),
    .epoch          (epoch),
    .alloc_valid    (alloc_valid),
    .alloc_ctx      (alloc_ctx),
    .alloc_epoch    (alloc_epoch),
    .admit_valid    (admit_valid),
    .admit_dest     (admit_dest),
    .admit_slot     (admit_slot),
    .complete_valid (complete_valid),
    .complete_beats (complete_beats),
    .command_valid  (command_valid),
    .command_ctx    (command_ctx),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_grant    (write_grant),
    .buffer_full    (buffer_full)
  );

  // LINK RULES AS ASSUMPTIONS
  logic half_broken;
  logic packet_broken;

  link_rule u_rule (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_op         (in_op),
    .half_broken   (half_broken),
    .packet_broken (packet_broken)
  );

  always_comb begin
    assume (!half_broken && !packet_broken);
  end

  // ADMISSIONS AND COMPLETIONS
  // No two admissions in cycles running, an admission only with room in the
  // store list, and a completion only for an admitted store that has not
  // completed.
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
      assert (!(admit_valid && admit_before));
      assert (!admit_valid || query_room);
      assert (!complete_valid || outstanding != 3'd0);
      assert (outstanding <= 3'd3);
    end
  end

endmodule
