// Configuration, counters and register paths to the slices and the peer table.
module top_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Register access from the bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        reply_valid,
  output logic        reply_error,
  output logic [31:0] reply_rdata,

  // Control
  output logic        enable,
  output logic [2:0]  generation,

  // Counter events
  input  logic        store_taken,
  input  logic        beat_dropped,
  input  logic        ack_taken,
  input  logic        ack_malformed,
  input  logic        ack_wrong_generation,
  input  logic        packet_sent,
  input  logic        command_done,

  // Slice register bus
  output logic [3:0]  rb_valid,
  output logic        rb_write,
  output logic [3:0]  rb_addr,
  output logic [31:0] rb_wdata,
  input  logic [3:0]  rb_rvalid,
  input  logic [31:0] rb_rdata [4],

  // Peer table
  output logic        peer_start,
  output logic        peer_write,
  output logic [8:0]  peer_index,
  output logic [63:0] peer_wdata,
  input  logic        peer_done,
  input  logic [63:0] peer_rdata
);

  localparam logic [31:0] DESIGN_ID = 32'h5244_4501;

  // COUNTERS
  // Order follows the map from 0x0010: stores, dropped, taken, malformed, wrong generation, packets, done
  logic [6:0]  count_event;
  logic [31:0] counter [7];
  logic [31:0] counter_read [8];

  assign count_event = {command_done, packet_sent, ack_wrong_generation, ack_malformed,
                        ack_taken, beat_dropped, store_taken};

  always_ff @(posedge clk) begin
    for (int index = 0; index < 7; index++) begin
      if (!rst_n) begin
        counter[index] <= 32'd0;
      end else if (count_event[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  for (genvar index = 0; index < 7; index++) begin : g_counter_read
    assign counter_read[index] = counter[index];
  end

  assign counter_read[7] = 32'd0;

  // DECODE
  logic       target_id;
  logic       target_control;
  logic       target_counter;
  logic [2:0] counter_index;
  logic       target_slice;
  logic       target_slice_bus;
  logic [1:0] slice_index;
  logic [3:0] slice_word;
  logic       target_peer;
  logic       peer_high;

  assign target_id = access_address == 16'h0000;
  assign target_control = access_address == 16'h0004;
  assign counter_index = 3'(access_address[5:2] - 4'd4);
  assign target_counter = (access_address[15:6] == 10'd0) && (access_address[5:2] >= 4'd4)
                       && (access_address[5:2] <= 4'd10);
  assign target_slice = access_address[15:8] == 8'h01;
  assign slice_index = access_address[7:6];
  assign slice_word = access_address[5:2];
  // Words 10 to 15 of a slice block read 0 and are answered here
  assign target_slice_bus = target_slice && (slice_word <= 4'd9);
  assign target_peer = access_address[15:12] == 4'h1;
  assign peer_high = access_address[2];

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    SLICE_WAIT,
    PEER_WAIT
  } state_t;

  state_t      state;
  logic [31:0] peer_staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reply_valid <= 1'b0;
      reply_error <= 1'b0;
      enable <= 1'b0;
      generation <= 3'd0;
      rb_valid <= 4'b0000;
      peer_start <= 1'b0;
    end else begin
      reply_valid <= 1'b0;
      rb_valid <= 4'b0000;
      peer_start <= 1'b0;
      case (state)
        IDLE: begin
          if (access_valid) begin
            reply_error <= 1'b0;
            if (target_slice_bus) begin
              rb_valid[slice_index] <= 1'b1;
              state <= SLICE_WAIT;
            end else if (target_peer && (!access_write || peer_high)) begin
              peer_start <= 1'b1;
              state <= PEER_WAIT;
            end else begin
              reply_valid <= 1'b1;
              reply_error <= !(target_id || target_control || target_counter || target_slice || target_peer);
              if (target_control && access_write) begin
                enable <= access_wdata[0];
                generation <= access_wdata[6:4];
              end
            end
          end
        end
        SLICE_WAIT: begin
          if (rb_rvalid[slice_index]) begin
            reply_valid <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          if (peer_done) begin
            reply_valid <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (target_id) begin
          reply_rdata <= DESIGN_ID;
        end else if (target_control) begin
          reply_rdata <= {25'd0, generation, 3'd0, enable};
        end else if (target_counter) begin
          reply_rdata <= counter_read[counter_index];
        end else begin
          reply_rdata <= 32'd0;
        end
      end
      SLICE_WAIT: begin
        reply_rdata <= rb_rdata[slice_index];
      end
      default: begin
        reply_rdata <= peer_high ? peer_rdata[63:32] : peer_rdata[31:0];
      end
    endcase
  end

  // SLICE BUS AND PEER FIELDS
  always_ff @(posedge clk) begin
    if ((state == IDLE) && access_valid) begin
      rb_write <= access_write;
      rb_addr <= slice_word;
      rb_wdata <= access_wdata;
    end
    if ((state == IDLE) && access_valid && target_peer && access_write && !peer_high) begin
      peer_staging <= access_wdata;
    end
  end

  assign peer_write = access_write;
  assign peer_index = access_address[11:3];
  assign peer_wdata = {access_wdata, peer_staging};

endmodule
