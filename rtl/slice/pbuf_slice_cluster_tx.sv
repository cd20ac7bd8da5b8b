// Cluster transmit port. Each ring entry goes out as a descriptor beat read
// from the ring, then its header in 256-bit beats read from one macro at a
// time. Reads are issued only with room in a three-entry output buffer for
// every read in flight, so the macro latency and cl_tx_ready never lose a beat.
// The buffer is an output register that drives the port directly and a
// two-entry queue behind it. The queue is written on every push and read by
// registered pointers, so cl_tx_ready reaches only the output register's load
// enable and the pointers.
module pbuf_slice_cluster_tx (
  input  logic             clk,
  input  logic             init,
  input  logic             enable,

  // ring
  input  logic             entry_valid,
  input  logic [5:0]       entry,
  output logic             ring_read,
  input  logic             ring_grant,
  input  logic             ring_data_valid,
  input  logic [5:0]       desc_slot,
  input  logic [7:0]       desc_hdr_len,
  input  logic [13:0]      desc_pay_len,
  input  logic             desc_truncated,
  input  logic [3:0]       desc_class,

  // header store
  output logic             hdr_read,
  output logic             hdr_bank,
  output logic             hdr_half,
  output logic [5:0]       hdr_addr,
  input  logic             hdr_grant,
  input  logic [3:0][255:0] hdr_rd,

  // cluster port
  output logic [255:0]     cl_tx_data,
  output logic             cl_tx_last,
  output logic             cl_tx_valid,
  input  logic             cl_tx_ready,

  output logic             busy
);

  typedef enum logic [1:0] {
    TX_IDLE,
    TX_DESC,
    TX_HEADER
  } tx_state_t;

  typedef struct packed {
    logic       valid;
    logic       from_ring;
    logic [5:0] entry;
    logic [1:0] macro;
    logic       last;
    logic [4:0] tail;
  } tx_flight_t;

  tx_state_t            state_q;
  logic [5:0]           slot_q;
  logic [1:0]           beat_q;
  logic [1:0]           last_beat_q;
  logic [4:0]           tail_q;
  tx_flight_t           flight_q;
  logic [255:0]         buffer_data_q;
  logic                 buffer_last_q;
  logic                 buffer_valid_q;
  logic [1:0]           buffer_count_q;
  logic [1:0][255:0]    queue_data_q;
  logic [1:0]           queue_last_q;
  logic                 queue_write_q;
  logic                 queue_read_q;
  logic [1:0]           queue_count_q;

  logic                 room;
  logic [7:0]           hdr_len_minus_one;
  logic [255:0]         desc_beat;
  logic [255:0]         header_word;
  logic [255:0]         header_beat;
  logic [255:0]         buffer_in;
  logic                 buffer_push;
  logic                 buffer_load;
  logic                 load_valid;
  logic                 queue_empty;
  logic [255:0]         load_data;
  logic                 load_last;

  // one place for every read in flight
  assign room = buffer_count_q == 2'd0 || buffer_count_q == 2'd1 || (buffer_count_q == 2'd2 && !flight_q.valid);

  assign ring_read = enable && state_q == TX_IDLE && entry_valid && room;
  assign hdr_read = enable && state_q == TX_HEADER && room;
  assign hdr_bank = slot_q[0];
  assign hdr_half = beat_q[0];
  assign hdr_addr = {slot_q[5:1], beat_q[1]};

  assign hdr_len_minus_one = desc_hdr_len - 8'd1;

  // sequencing
  always_ff @(posedge clk) begin
    if (init) begin
      state_q <= TX_IDLE;
    end else begin
      case (state_q)
        TX_IDLE: begin
          if (ring_read && ring_grant) begin
            state_q <= TX_DESC;
          end
        end
        TX_DESC: begin
          if (ring_data_valid) begin
            state_q <= TX_HEADER;
          end
        end
        TX_HEADER: begin
          if (hdr_read && hdr_grant && beat_q == last_beat_q) begin
            state_q <= TX_IDLE;
          end
        end
        default: begin
          state_q <= TX_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == TX_DESC && ring_data_valid) begin
      slot_q <= desc_slot;
      last_beat_q <= hdr_len_minus_one[6:5];
      tail_q <= hdr_len_minus_one[4:0];
      beat_q <= 2'd0;
    end else if (hdr_read && hdr_grant) begin
      beat_q <= beat_q + 2'd1;
    end
  end

  // read in flight
  always_ff @(posedge clk) begin
    if (init) begin
      flight_q.valid <= 1'b0;
    end else begin
      flight_q.valid <= (ring_read && ring_grant) || (hdr_read && hdr_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read && ring_grant) begin
      flight_q.from_ring <= 1'b1;
      flight_q.entry <= entry;
      flight_q.macro <= 2'd0;
      flight_q.last <= 1'b0;
      flight_q.tail <= 5'd31;
    end else if (hdr_read && hdr_grant) begin
      flight_q.from_ring <= 1'b0;
      flight_q.macro <= {hdr_bank, hdr_half};
      flight_q.last <= beat_q == last_beat_q;
      flight_q.tail <= beat_q == last_beat_q ? tail_q : 5'd31;
    end
  end

  // beat assembly
  always_comb begin
    desc_beat = '0;
    desc_beat[5:0] = flight_q.entry;
    desc_beat[13:6] = desc_hdr_len;
    desc_beat[27:14] = desc_pay_len;
    desc_beat[28] = desc_truncated;
    desc_beat[32:29] = desc_class;
  end

  assign header_word = hdr_rd[flight_q.macro];

  // bytes past the stored header length go out as zero
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      if (5'(j) <= flight_q.tail) begin
        header_beat[8*j +: 8] = header_word[8*j +: 8];
      end else begin
        header_beat[8*j +: 8] = 8'd0;
      end
    end
  end

  assign buffer_in = flight_q.from_ring ? desc_beat : header_beat;

  // output buffer
  // The output register loads whenever it is empty or popped and a beat is
  // there, from the queue if the queue holds one, else the beat arriving. A
  // pushed beat is always written at the queue's write pointer, which then
  // moves on only if the beat did not go straight to the output register.
  // The queue holds a beat only while the output register does, so the write
  // pointer's entry is free at every push.
  assign buffer_push = flight_q.valid;
  assign buffer_load = !buffer_valid_q || cl_tx_ready;

  assign queue_empty = queue_count_q == 2'd0;
  assign load_valid = buffer_push || !queue_empty;
  assign load_data = queue_empty ? buffer_in : queue_data_q[queue_read_q];
  assign load_last = queue_empty ? flight_q.last : queue_last_q[queue_read_q];

  // Each next state is formed for both values of the late cl_tx_ready, which
  // then only selects one of them.
  always_ff @(posedge clk) begin
    if (init) begin
      buffer_valid_q <= 1'b0;
      queue_write_q <= 1'b0;
      queue_read_q <= 1'b0;
      queue_count_q <= 2'd0;
    end else if (buffer_load) begin
      buffer_valid_q <= load_valid;
      queue_write_q <= queue_write_q ^ (buffer_push && !queue_empty);
      queue_read_q <= queue_read_q ^ !queue_empty;
      queue_count_q <= queue_count_q + 2'(buffer_push && !queue_empty) - 2'(!queue_empty);
    end else begin
      queue_write_q <= queue_write_q ^ buffer_push;
      queue_count_q <= queue_count_q + 2'(buffer_push);
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      buffer_count_q <= 2'd0;
    end else if (cl_tx_ready) begin
      buffer_count_q <= buffer_count_q + 2'(buffer_push) - 2'(buffer_valid_q);
    end else begin
      buffer_count_q <= buffer_count_q + 2'(buffer_push);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load && load_valid) begin
      buffer_data_q <= load_data;
    end
  end

  // The last flag is cleared with the valid, so that no handshake output of
  // the cluster port is unknown after reset.
  always_ff @(posedge clk) begin
    if (init) begin
      buffer_last_q <= 1'b0;
    end else if (buffer_load && load_valid) begin
      buffer_last_q <= load_last;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      queue_data_q[queue_write_q] <= buffer_in;
      queue_last_q[queue_write_q] <= flight_q.last;
    end
  end

  assign cl_tx_valid = buffer_valid_q;
  assign cl_tx_data = buffer_data_q;
  assign cl_tx_last = buffer_last_q;

  assign busy = state_q != TX_IDLE || flight_q.valid || buffer_count_q != 2'd0 || entry_valid;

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
      assert (!(state_q == TX_DESC && !ring_data_valid));
      assert (!(state_q == TX_DESC && ring_data_valid && desc_hdr_len == 8'd0));
      assert (!(buffer_push && buffer_count_q == 2'd3));
      assert (!(buffer_valid_q && !enable));
      assert (!(!queue_empty && !buffer_valid_q));
      assert (buffer_count_q == 2'(buffer_valid_q) + queue_count_q);
    end
  end

endmodule
