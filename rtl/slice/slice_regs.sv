// Slice configuration and counter registers on the register bus.
module slice_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [3:0]  rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_rvalid,
  output logic [31:0] rb_rdata,

  output logic [15:0] timeout,
  output logic [5:0]  fr_thresh,

  input  logic        count_sent,
  input  logic        count_retx,
  input  logic        count_retired,
  input  logic        count_dropped,
  input  logic        count_stale,
  input  logic        count_beyond,
  input  logic        count_retx_dropped,
  input  logic [6:0]  slots_free
);

  localparam logic [3:0] TIMEOUT = 4'd0;
  localparam logic [3:0] FR_THRESH = 4'd1;
  localparam logic [3:0] SENT = 4'd2;
  localparam logic [3:0] RETX = 4'd3;
  localparam logic [3:0] ACK_RETIRED = 4'd4;
  localparam logic [3:0] ACK_DROPPED = 4'd5;
  localparam logic [3:0] ACK_STALE = 4'd6;
  localparam logic [3:0] SACK_BEYOND = 4'd7;
  localparam logic [3:0] RETX_DROPPED = 4'd8;
  localparam logic [3:0] SLOTS_FREE = 4'd9;

  // PORT REGISTERS
  logic        request_valid;
  logic        request_write;
  logic [3:0]  request_addr;
  // Write data above the register fields is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] request_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end
    else begin
      request_valid <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= rb_write;
    request_addr <= rb_addr;
    request_wdata <= rb_wdata;
  end

  // COUNTERS
  // Events are registered first, so no counter carry follows the logic that raises them.
  logic [6:0]  events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end
    else begin
      events <= {count_sent, count_retx, count_retired, count_dropped, count_stale, count_beyond, count_retx_dropped};
    end
  end

  logic [31:0] sent;
  logic [31:0] retx;
  logic [31:0] retired;
  logic [31:0] dropped;
  logic [31:0] stale;
  logic [31:0] beyond;
  logic [31:0] retx_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      retx <= '0;
      retired <= '0;
      dropped <= '0;
      stale <= '0;
      beyond <= '0;
      retx_dropped <= '0;
    end
    else begin
      sent <= sent + 32'(events[6]);
      retx <= retx + 32'(events[5]);
      retired <= retired + 32'(events[4]);
      dropped <= dropped + 32'(events[3]);
      stale <= stale + 32'(events[2]);
      beyond <= beyond + 32'(events[1]);
      retx_dropped <= retx_dropped + 32'(events[0]);
    end
  end

  // CONFIGURATION
  logic write_valid;

  assign write_valid = request_valid && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= 16'h0100;
      fr_thresh <= 6'd3;
    end
    else if (write_valid) begin
      if (request_addr == TIMEOUT) begin
        timeout <= request_wdata[15:0];
      end
      if (request_addr == FR_THRESH) begin
        fr_thresh <= request_wdata[5:0];
      end
    end
  end

  // READ RESPONSE
  logic [31:0] read_word;

  always_comb begin
    case (request_addr)
      TIMEOUT: read_word = {16'd0, timeout};
      FR_THRESH: read_word = {26'd0, fr_thresh};
      SENT: read_word = sent;
      RETX: read_word = retx;
      ACK_RETIRED: read_word = retired;
      ACK_DROPPED: read_word = dropped;
      ACK_STALE: read_word = stale;
      SACK_BEYOND: read_word = beyond;
      RETX_DROPPED: read_word = retx_dropped;
      SLOTS_FREE: read_word = {25'd0, slots_free};
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_rvalid <= 1'b0;
    end
    else begin
      rb_rvalid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    rb_rdata <= request_valid && !request_write ? read_word : '0;
  end

endmodule
