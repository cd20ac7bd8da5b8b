// APB3 slave on pclk that passes each access to the core domain and waits for
// its answer. A request toggle crosses to clk and an acknowledge toggle comes
// back, while the address, write data and read data are held stable. The core
// side acknowledges without executing while the core is in reset (with an
// error) or while the APB side is in reset, so the toggles agree after either.
module pbuf_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    APB_ALIGN,
    APB_IDLE,
    APB_WAIT,
    APB_RESPOND
  } apb_state_t;

  apb_state_t  apb_state;
  logic        apb_rst_n;
  logic [1:0]  settle_count;
  logic        bridge_active;
  logic        request_toggle;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_wdata;
  logic        ready_sync;
  logic        acknowledge_sync;

  logic        request_sync;
  logic        active_sync;
  logic        acknowledge_toggle;
  logic        pending;
  logic        response_error;
  logic [31:0] response_rdata;

  // APB reset
  pbuf_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .sync_rst_n (apb_rst_n)
  );

  // core to APB crossings
  pbuf_sync u_sync_ready (
    .clk (pclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  pbuf_sync u_sync_acknowledge (
    .clk (pclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  // APB side
  // In reset, bridge_active falls one edge before request_toggle is cleared, so
  // the core side is already acknowledging blindly when the toggle moves. After
  // reset, bridge_active rises only once both toggles agree, which keeps a
  // cleared toggle from being taken as a new request.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_ALIGN;
      settle_count <= 2'd0;
      bridge_active <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      hold_write <= 1'b0;
      hold_address <= 12'd0;
      hold_wdata <= 32'd0;
      if (!bridge_active) begin
        request_toggle <= 1'b0;
      end
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;

      case (apb_state)
        APB_ALIGN: begin
          if (settle_count != 2'd3) begin
            settle_count <= settle_count + 2'd1;
          end else if (acknowledge_sync == request_toggle) begin
            bridge_active <= 1'b1;
            apb_state <= APB_IDLE;
          end
        end

        // a transfer starts in its access phase
        APB_IDLE: begin
          if (psel && penable && !ready_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
            apb_state <= APB_RESPOND;
          end else if (psel && penable) begin
            hold_write <= pwrite;
            hold_address <= paddr;
            hold_wdata <= pwdata;
            request_toggle <= ~request_toggle;
            apb_state <= APB_WAIT;
          end
        end

        // An access that the core executed just before a reset was undone by
        // it, so every answer while the core is seen in reset is an error.
        APB_WAIT: begin
          if (acknowledge_sync == request_toggle) begin
            pready <= 1'b1;
            pslverr <= response_error || !ready_sync;
            prdata <= response_rdata;
            apb_state <= APB_RESPOND;
          end
        end

        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // held request, read in the core domain only after the toggle has crossed
  assign reg_write = hold_write;
  assign reg_address = hold_address;
  assign reg_wdata = hold_wdata;

  // APB to core crossings
  pbuf_sync u_sync_request (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  pbuf_sync u_sync_active (
    .clk (clk),
    .d   (bridge_active),
    .q   (active_sync)
  );

  // core side
  // The acknowledge toggle follows the request toggle unconditionally in reset,
  // so it needs no reset value of its own. The response registers change only
  // together with the toggle and stay stable while it crosses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      reg_request <= 1'b0;
      acknowledge_toggle <= request_sync;
      if (request_sync != acknowledge_toggle) begin
        response_error <= 1'b1;
        response_rdata <= 32'd0;
      end
    end else begin
      reg_request <= 1'b0;

      if (pending) begin
        if (reg_done) begin
          pending <= 1'b0;
          acknowledge_toggle <= ~acknowledge_toggle;
          response_error <= reg_error;
          response_rdata <= reg_rdata;
        end
      end else if (!active_sync) begin
        acknowledge_toggle <= request_sync;
        if (request_sync != acknowledge_toggle) begin
          response_error <= 1'b1;
          response_rdata <= 32'd0;
        end
      end else if (request_sync != acknowledge_toggle) begin
        pending <= 1'b1;
        reg_request <= 1'b1;
      end
    end
  end

endmodule
