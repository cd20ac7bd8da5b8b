// MBIST sequencer. A start from APB or the TAP stops admission, waits until
// every ring is empty and nothing is in flight, then raises mbist_run to all
// slices until each reports done. Admission stays stopped for four more cycles
// while the slices reinitialize, and the status keeps the result.
module pbuf_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_apb,
  input  logic        start_tap,
  input  logic        splitter_idle,
  input  logic        egress_idle,
  input  logic [7:0]  hdr_credit_full,
  input  logic [7:0]  slice_done,
  input  logic [7:0]  slice_fail,
  output logic        admit_stop,
  output logic        mbist_run,
  output logic [17:0] status,

  // status word for the TAP
  input  logic        tap_request,
  output logic        tap_answer,
  output logic [17:0] tap_status
);

  typedef enum logic [1:0] {
    MBIST_IDLE,
    MBIST_DRAIN,
    MBIST_RUN,
    MBIST_EXIT
  } mbist_state_t;

  mbist_state_t state;
  logic         tap_sync;
  logic         tap_last;
  logic         start_request;
  logic         drained;
  logic [2:0]   drain_count;
  logic [7:0]   done_sample;
  logic [7:0]   fail_sample;
  logic [1:0]   exit_count;
  logic         busy;
  logic         reinitialized;
  logic [7:0]   done;
  logic [7:0]   fail;

  // TAP start, rising edge in clk
  pbuf_sync u_sync_start (
    .clk (clk),
    .d   (start_tap),
    .q   (tap_sync)
  );

  always_ff @(posedge clk) begin
    tap_last <= tap_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= start_apb || (tap_sync && !tap_last);
    end
  end

  // input registers
  always_ff @(posedge clk) begin
    drained <= splitter_idle && egress_idle && (&hdr_credit_full);
    done_sample <= slice_done;
    fail_sample <= slice_fail;
  end

  // sequence
  // The drain condition must hold for eight cycles in a row, because a packet
  // admitted in the cycle that admit_stop rises reaches the idle and credit
  // flags a few cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MBIST_IDLE;
      admit_stop <= 1'b0;
      mbist_run <= 1'b0;
      drain_count <= 3'd0;
      exit_count <= 2'd0;
      busy <= 1'b0;
      reinitialized <= 1'b0;
      done <= 8'd0;
      fail <= 8'd0;
    end else begin
      case (state)
        MBIST_IDLE: begin
          if (start_request) begin
            state <= MBIST_DRAIN;
            admit_stop <= 1'b1;
            drain_count <= 3'd0;
            busy <= 1'b1;
            reinitialized <= 1'b0;
            done <= 8'd0;
            fail <= 8'd0;
          end
        end

        MBIST_DRAIN: begin
          if (!drained) begin
            drain_count <= 3'd0;
          end else if (drain_count != 3'd7) begin
            drain_count <= drain_count + 3'd1;
          end else begin
            state <= MBIST_RUN;
            mbist_run <= 1'b1;
          end
        end

        MBIST_RUN: begin
          done <= done_sample;
          fail <= fail_sample & done_sample;
          if (&done_sample) begin
            state <= MBIST_EXIT;
            mbist_run <= 1'b0;
            exit_count <= 2'd0;
          end
        end

        default: begin
          exit_count <= exit_count + 2'd1;
          if (exit_count == 2'd3) begin
            state <= MBIST_IDLE;
            admit_stop <= 1'b0;
            busy <= 1'b0;
            reinitialized <= 1'b1;
          end
        end
      endcase
    end
  end

  assign status = {reinitialized, busy, fail, done};

  // status word for the TAP
  // Each request toggle from the TAP is answered with a toggle and a copy of
  // the status word, which then holds until the next request, so the TAP
  // takes the word whole. The answer follows the request unconditionally and
  // needs no reset, and a core reset passes the cleared status like any other.
  logic request_sync;

  pbuf_sync u_sync_request (
    .clk (clk),
    .d   (tap_request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    tap_answer <= request_sync;
    if (request_sync != tap_answer) begin
      tap_status <= status;
    end
  end

endmodule
