// Cluster receive port. A completion beat is held in the completion register
// until the ring takes it, and the rewritten header beats that follow go
// through a one-beat write register into the entry's header slot, one macro
// per beat. The write register waits while ingress or the rejoiner takes its
// bank. The slice masks ready so that a waiting beat is never overwritten.
// The completion is shown to the ring from the cycle that writes the last beat.
module pbuf_slice_cluster_rx (
  input  logic         clk,
  input  logic         init,

  // port ready and the next value of its register
  input  logic         ready,
  input  logic         allow_next,
  output logic         ready_next,
  output logic         header_phase,

  // cluster port
  input  logic [255:0] cl_rx_data,
  input  logic         cl_rx_last,
  input  logic         cl_rx_valid,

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
  input  logic [1:0]   bank_busy,
  output logic         hdr_write,
  output logic         hdr_bank,
  output logic         hdr_half,
  output logic [5:0]   hdr_addr,
  output logic [255:0] hdr_data,

  output logic         busy
);

  logic        header_phase_q;
  logic [1:0]  beat_q;
  logic [5:0]  slot_q;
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
  logic        cmp_busy;
  logic        write_valid_q;
  logic        write_bank_q;
  logic        write_half_q;
  logic [5:0]  write_addr_q;
  logic [255:0] write_data_q;
  logic        write_done;
  logic        write_stall;

  // ready for the next cycle
  // After a transfer, ready stays high only for the header beat that follows
  // a header beat. A completion beat fills the completion register or starts
  // the slot lookup, and the last beat ends the message. Without a transfer a
  // header beat may come at once and a completion beat needs a free
  // completion register.
  assign cmp_busy = cmp_valid_q && !cmp_taken;
  assign ready_next = allow_next && cl_rx_valid && (ready ? header_phase_q && !cl_rx_last : header_phase_q || !cmp_busy);
  assign header_phase = header_phase_q;

  assign write_done = write_valid_q && !bank_busy[write_bank_q];
  assign write_stall = write_valid_q && !write_done;
  assign accept = cl_rx_valid && ready;
  assign accept_cmp = accept && !header_phase_q;
  assign accept_header = accept && header_phase_q;

  // slot lookup
  // The first header beat is taken two cycles after the completion beat at
  // the earliest, so the slot is looked up into a register and the header
  // store's address multiplexer sees no table lookup.
  assign lookup_index = cmp_index_q;

  always_ff @(posedge clk) begin
    slot_q <= lookup_slot;
  end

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
    end else begin
      cmp_valid_q <= cmp_busy || (accept && cl_rx_last);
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

  assign cmp_valid = cmp_valid_q && !write_stall;
  assign cmp_index = cmp_index_q;
  assign cmp_transmit = cmp_transmit_q;
  assign cmp_rewrite = cmp_rewrite_q;
  assign cmp_hdr_len = cmp_hdr_len_q;
  assign cmp_meta = cmp_meta_q;

  // header write register
  // The data register loads whenever the port is ready in the header phase,
  // valid or not, so that cl_rx_valid only reaches the flag. It never loads
  // over a waiting beat, because the slice holds ready low while one waits.
  always_ff @(posedge clk) begin
    if (init) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= accept_header || write_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (ready && header_phase_q) begin
      write_bank_q <= slot_q[0];
      write_half_q <= beat_q[0];
      write_addr_q <= {slot_q[5:1], beat_q[1]};
      write_data_q <= cl_rx_data;
    end
  end

  assign hdr_write = write_valid_q;
  assign hdr_bank = write_bank_q;
  assign hdr_half = write_half_q;
  assign hdr_addr = write_addr_q;
  assign hdr_data = write_data_q;

  // The clock runs through a whole rewrite, because the slot register loads
  // in the cycle after the completion beat, while ready is low.
  assign busy = cmp_valid_q || header_phase_q || write_valid_q;

  // protocol checks
  // The checks wait until init has been high on two edges in a row. From a
  // random start, init can be high for one edge before the slice has been
  // reset, because its sources (reset_q and the MBIST finish) are registers,
  // but not for two. Synthesis drops both flags, which drive nothing.
  logic previous_init = 1'b0;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    previous_init <= init;
    if (init && previous_init) begin
      checking <= 1'b1;
    end
    if (checking && !init) begin
      assert (!(accept && cl_rx_last && cmp_taken));
      assert (!(accept_header && beat_q == 2'd3 && !cl_rx_last));
      assert (!(accept_cmp && cl_rx_data[7] && cl_rx_last));
    end
  end

endmodule
