// APB side of the register crossing, on pclk. The bridge holds the address, direction
// and write data from the setup phase and raises request. When the synchronised
// acknowledge arrives it ends the access with the response that the clk side holds, and
// it raises the next request only after acknowledge has been seen low. While the core
// is in reset (core_ready low) every access ends at once with apb_slverr.

module clu_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [12:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        request,
  output logic        request_write,
  output logic [12:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    HELD,
    WAITING
  } bridge_state_t;

  bridge_state_t state;
  logic          acknowledge_seen;
  logic          core_ready_seen;
  logic [1:0]    settle;
  logic          start;
  logic          complete;
  logic          refuse;

  // synchronisers
  clu_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  clu_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  // A setup phase starts an access. So does an access phase that finds the bridge idle,
  // which happens when presetn fell in its middle.
  assign start = (state == IDLE) && apb_sel && (!apb_enable || !apb_ready);

  assign refuse = settle[1] && !core_ready_seen && (state != IDLE);
  assign complete = (state == WAITING) && core_ready_seen && acknowledge_seen;

  // handshake
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state <= IDLE;
      request <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      settle <= 2'b00;
    end else begin
      // The synchronisers restart at 0 after a reset, so nothing is decided until they
      // have seen the clk side for two edges.
      settle <= {settle[0], 1'b1};
      apb_ready <= refuse || complete;
      apb_slverr <= refuse || (complete && response_error);

      if (refuse || complete) begin
        state <= IDLE;
        request <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= HELD;
            end
          end
          HELD: begin
            if (settle[1] && !acknowledge_seen) begin
              state <= WAITING;
              request <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // held access
  always_ff @(posedge pclk) begin
    if (start) begin
      request_write <= apb_write;
      request_address <= apb_addr;
      request_wdata <= apb_wdata;
    end
  end

  // read data is zero outside the completing cycle
  always_ff @(posedge pclk) begin
    apb_rdata <= (complete && !response_error) ? response_rdata : 32'h0;
  end

  // The request words cross to the clk side as held words, so they may change only at a rising pclk edge and
  // hold through the low phase. An asynchronous reset on them would change them while the clk side may be
  // sampling them, and a zero-delay run would show no harm.
  assert property (@(edge pclk) !pclk && !$isunknown($past({request_write, request_address, request_wdata}))
                   |-> $stable({request_write, request_address, request_wdata}));

endmodule
