// Cluster receive port. A completion beat is held in the completion register
// until the ring takes it, and the rewritten header beats that follow are
// written straight from the port into the entry's header slot, one macro per
// beat. cl_rx_ready is a register on the ungated clock, loaded one cycle ahead
// with a prediction that keeps every accepted header beat clear of ingress and
// rejoiner accesses to the header store.
module pbuf_slice_cluster_rx (
  input  logic         clk,
  input  logic         init,

  // ready register and its next value
  input  logic         ready,
  input  logic         allow_next,
  input  logic         bank_busy_next,
  output logic         ready_next,

  // cluster port
  input  logic [255:0] cl_rx_data,
  input  logic         cl_rx_last,
  input  logic         cl_rx_valid,

  // a write-back may take the header store in this cycle
  output logic         claim,

  // slot lookup
  output logic [5:0]   lookup_index,
  input  logic [5:0]   lookup_slot,

  // completion register
  output logic         cmp_valid,
  output logic [5:0]   cmp_index,
  output logic         cmp_transmit,
  output logic         cmp_rewrite,
  output logic [7:0]   cmp_hdr_len,
  output logic [15:0]  cmp_meta,
  input  logic         cmp_taken,

  // header write-back
  output logic         hdr_write,
  output logic         hdr_bank,
  output logic         hdr_half,
  output logic [5:0]   hdr_addr,
  output logic [255:0] hdr_data,

  output logic         busy
);

  logic        header_phase_q;
  logic [1:0]  beat_q;
  logic [5:0]  slot;
  logic        capture;
  logic        cmp_valid_q;
  logic [5:0]  cmp_index_q;
  logic        cmp_transmit_q;
  logic        cmp_rewrite_q;
  logic [7:0]  cmp_hdr_len_q;
  logic [15:0] cmp_meta_q;
  logic        accept;
  logic        accept_cmp;
  logic        accept_header;
  logic        header_phase_next;
  logic        cmp_busy_next;

  // a completion beat needs a free completion register, a header beat a
  // header store with no ingress write or rejoiner read in that cycle
  assign header_phase_next = accept ? !cl_rx_last : header_phase_q;
  assign cmp_busy_next = (cmp_valid_q && !cmp_taken) || (accept && cl_rx_last);
  assign ready_next = allow_next && cl_rx_valid && (header_phase_next ? !bank_busy_next : !cmp_busy_next);

  assign accept = cl_rx_valid && ready;
  assign accept_cmp = accept && !header_phase_q;
  assign accept_header = accept && header_phase_q;

  // The slot is looked up from the registered ring index rather than from
  // the port, to keep the table multiplexer off the input path.
  assign lookup_index = cmp_index_q;
  assign slot = lookup_slot;

  always_ff @(posedge clk) begin
    if (init) begin
      header_phase_q <= 1'b0;
    end else if (accept) begin
      header_phase_q <= !cl_rx_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_cmp) begin
      beat_q <= 2'd0;
    end else if (accept_header) begin
      beat_q <= beat_q + 2'd1;
    end
  end

  // completion register
  always_ff @(posedge clk) begin
    if (init) begin
      cmp_valid_q <= 1'b0;
    end else if (accept && cl_rx_last) begin
      cmp_valid_q <= 1'b1;
    end else if (cmp_taken) begin
      cmp_valid_q <= 1'b0;
    end
  end

  // The completion fields load whenever a completion beat could be taken,
  // so that cl_rx_valid drives only the flag that marks them valid.
  assign capture = ready && !header_phase_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      cmp_index_q <= cl_rx_data[5:0];
      cmp_transmit_q <= cl_rx_data[6];
      cmp_rewrite_q <= cl_rx_data[7];
      cmp_hdr_len_q <= cl_rx_data[15:8];
      cmp_meta_q <= cl_rx_data[31:16];
    end
  end

  assign cmp_valid = cmp_valid_q;
  assign cmp_index = cmp_index_q;
  assign cmp_transmit = cmp_transmit_q;
  assign cmp_rewrite = cmp_rewrite_q;
  assign cmp_hdr_len = cmp_hdr_len_q;
  assign cmp_meta = cmp_meta_q;

  // header write-back
  assign hdr_write = accept_header;
  assign hdr_bank = slot[0];
  assign hdr_half = beat_q[0];
  assign hdr_addr = {slot[5:1], beat_q[1]};
  assign hdr_data = cl_rx_data;

  assign claim = ready && header_phase_q;

  assign busy = cmp_valid_q;

  always_ff @(posedge clk) begin
    if (!init) begin
      assert (!(accept && cl_rx_last && cmp_taken));
      assert (!(accept_header && beat_q == 2'd3 && !cl_rx_last));
      assert (!(accept_cmp && cl_rx_data[7] && cl_rx_last));
    end
  end

endmodule
