// APB3 slave that passes each transfer to the core by a four-phase request and acknowledge.
module tnr_apb_bridge (
  input  logic        apb_pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [11:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  output logic        xfer_write,
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error,
  input  logic        core_in_reset
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  // SYNCHRONIZERS
  logic ack_sync;
  logic core_reset_seen;

  tnr_sync u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // This synchronizer runs through an APB reset, so that the first transfer after it already
  // knows whether the core is in reset. Cleared to 0 it would let that transfer raise a request
  // to a core that may leave reset while the bridge gives up on it.
  tnr_sync u_core_rst_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  // TRANSFER CONTROL
  // A transfer starts on psel alone, so that a setup phase lost in the reset release still
  // gets an answer, and penable is not needed.
  state_t state;
  logic   start;
  logic   answered;
  logic   fail;
  logic   finish;
  logic   read_ok;

  // The reset term keeps the transfer registers, which have no reset, from following the bus
  // during an APB reset while the core may still be carrying out the cut transfer.
  assign start = rst_n & (state == IDLE) & apb_psel & ~ack_sync;
  assign answered = (state == WAIT) & ack_sync;
  assign fail = core_reset_seen & (start | ((state == WAIT) & ~ack_sync));
  assign finish = fail | answered;
  assign read_ok = answered & ~resp_error & ~xfer_write;

  always_ff @(posedge apb_pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (fail) begin
              state <= DONE;
            end else begin
              state <= WAIT;
            end
            req <= ~fail;
          end
        end
        WAIT: begin
          if (finish) begin
            state <= DONE;
            req <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      apb_pready <= finish;
      apb_pslverr <= fail | (answered & resp_error);
    end
  end

  // TRANSFER REGISTERS
  // Address, data and direction cross to the core with the request and have no reset, so that
  // neither reset can change them while the core may still sample them.
  logic xfer_gclk;

  tnr_clock_gate u_xfer_gate (
    .clk     (apb_pclk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (xfer_gclk)
  );

  always_ff @(posedge xfer_gclk) begin
    xfer_addr <= apb_paddr;
    xfer_wdata <= apb_pwdata;
    xfer_write <= apb_pwrite;
  end

  // READ DATA
  logic prdata_gclk;

  tnr_clock_gate u_prdata_gate (
    .clk     (apb_pclk),
    .en      (finish | apb_pready),
    .test_en (scan_en),
    .gclk    (prdata_gclk)
  );

  always_ff @(posedge prdata_gclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= read_ok ? resp_rdata : 32'd0;
    end
  end

endmodule
