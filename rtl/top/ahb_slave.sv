// AHB-Lite slave for the configuration registers, on hclk.
module ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,   // bit 0 only tells SEQ from NONSEQ, which are served alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Access toward the bridge, held until done
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  input  logic        done,
  input  logic        done_error,
  input  logic [31:0] done_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   size_ok;
  logic   address_phase;
  logic   early_start;   // address phase taken in the reset release window
  logic   start_held;

  // Only NONSEQ and SEQ are served
  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];

  // ADDRESS PHASE
  always_ff @(posedge hclk) begin
    if ((state == IDLE) && address_phase) begin
      request_write <= ahb_hwrite;
      request_address <= ahb_haddr;
      size_ok <= ahb_hsize == 3'b010;
    end
  end

  // DATA PHASE
  // The reset synchronizer releases two cycles after hresetn, so an address phase seen in reset
  // is taken and held through the second cycle. A master issues none while its own reset is
  // asserted. The hold needs ahb_hready low, which only this wait state gives, so a power-up
  // value of early_start cannot lower ahb_hreadyout in reset.
  // A rejected access waits one cycle and then gives the two-cycle ERROR response.
  assign start_held = early_start && !ahb_hready;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= (address_phase || start_held) ? START : IDLE;
      ahb_hreadyout <= !(address_phase || start_held);
      ahb_hresp <= 1'b0;
      request <= 1'b0;
      early_start <= address_phase;
    end else begin
      early_start <= 1'b0;
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            state <= START;
          end
        end
        START: begin
          if (!size_ok || (request_address[1:0] != 2'b00)) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (done) begin
            request <= 1'b0;
            if (done_error) begin
              ahb_hresp <= 1'b1;
              state <= ERROR;
            end else begin
              ahb_hreadyout <= 1'b1;
              state <= IDLE;
            end
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if ((state == WAIT) && done && !done_error) begin
      ahb_hrdata <= done_rdata;
    end
  end

endmodule
