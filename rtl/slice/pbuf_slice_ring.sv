// Descriptor ring of one slice: pointers, entry-to-slot table, complete bits,
// the ring macro's requesters and the egress request register. The head
// entry's descriptor row is read as soon as it becomes the head, so that a
// completion for the head loads the request on the next edge straight from the
// completion register, without a ring read.
module pbuf_slice_ring
  import pbuf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 init,
  input  logic                 hold,

  // descriptor push
  input  logic                 push,
  input  logic [5:0]           push_slot,
  input  logic [7:0]           push_hdr_len,
  input  logic [13:0]          push_pay_len,
  input  logic [8:0]           push_first_chunk,
  input  logic                 push_truncated,
  input  logic [3:0]           push_class,

  // read chain events
  input  logic                 release_entry,
  input  logic                 ack,

  // completion from the cluster
  input  logic                 cmp_valid,
  input  logic [5:0]           cmp_index,
  input  logic                 cmp_transmit,
  input  logic                 cmp_rewrite,
  input  logic [7:0]           cmp_hdr_len,
  input  logic [15:0]          cmp_meta,
  output logic                 cmp_taken,

  // slot lookup
  input  logic [5:0]           lookup_index,
  output logic [5:0]           lookup_slot,

  // cluster transmit
  output logic                 tx_entry_valid,
  output logic [5:0]           tx_entry,
  input  logic                 tx_read,
  output logic                 tx_read_grant,
  output logic                 tx_data_valid,
  output logic [5:0]           tx_slot,
  output logic [7:0]           tx_hdr_len,
  output logic [13:0]          tx_pay_len,
  output logic                 tx_truncated,
  output logic [3:0]           tx_class,

  // egress request
  output logic [ER_SLOT_W-1:0] request,
  output logic                 busy,

  // ring macro
  output logic                 ram_ce,
  output logic                 ram_we,
  output logic [6:0]           ram_addr,
  output logic [63:0]          ram_wd,
  input  logic [63:0]          ram_rd
);

  typedef struct packed {
    logic [5:0]  slot;
    logic [7:0]  hdr_len;
    logic [13:0] pay_len;
    logic [8:0]  first_chunk;
    logic        truncated;
    logic [3:0]  class_id;
  } ring_desc_t;

  typedef struct packed {
    logic        transmit;
    logic [7:0]  hdr_len;
    logic [15:0] meta;
    logic        rewrite;
  } ring_cmp_t;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_DESC,
    READ_CMP,
    READ_TX
  } read_owner_t;

  localparam int unsigned DESC_W = $bits(ring_desc_t);
  localparam int unsigned CMP_W = $bits(ring_cmp_t);

  logic [6:0]       write_ptr_q;
  logic [6:0]       tx_ptr_q;
  logic [6:0]       head_ptr_q;
  logic [6:0]       release_ptr_q;
  logic [63:0]      complete_q;
  logic             head_complete_q;
  logic [63:0][5:0] slot_table_q;
  read_owner_t      read_owner_q;
  read_owner_t      read_owner_next;
  ring_desc_t       head_desc_q;
  logic             head_desc_valid_q;
  ring_cmp_t        head_cmp_q;
  logic             head_cmp_valid_q;
  er_slot_t         request_q;
  logic             seq_q;

  logic             head_exists;
  logic [5:0]       head_index;
  logic [5:0]       next_head_index;
  logic             cmp_for_head;
  logic             cmp_write;
  logic             read_desc;
  logic             read_cmp;
  logic             load_bypass;
  logic             load_read;
  logic             request_load;
  ring_desc_t       push_desc;
  ring_cmp_t        cmp_row;
  ring_cmp_t        load_cmp;
  ring_desc_t       read_desc_row;
  ring_cmp_t        read_cmp_row;

  assign head_exists = head_ptr_q != write_ptr_q;
  assign head_index = head_ptr_q[5:0];
  assign next_head_index = head_index + 6'd1;
  assign cmp_for_head = cmp_valid && head_exists && cmp_index == head_index;

  // ring macro requesters, highest first: push, completion, prefetch, transmit
  assign cmp_write = cmp_valid && !cmp_for_head && !push && !hold;
  assign read_desc = head_exists && !head_desc_valid_q && read_owner_q != READ_DESC && !request_q.valid && !push && !cmp_write && !hold;
  assign read_cmp = head_exists && head_complete_q && !head_cmp_valid_q && read_owner_q != READ_CMP && !request_q.valid && !push && !cmp_write && !read_desc && !hold;
  assign tx_read_grant = tx_read && !push && !cmp_write && !read_desc && !read_cmp && !hold;

  assign push_desc.slot = push_slot;
  assign push_desc.hdr_len = push_hdr_len;
  assign push_desc.pay_len = push_pay_len;
  assign push_desc.first_chunk = push_first_chunk;
  assign push_desc.truncated = push_truncated;
  assign push_desc.class_id = push_class;

  assign cmp_row.transmit = cmp_transmit;
  assign cmp_row.hdr_len = cmp_hdr_len;
  assign cmp_row.meta = cmp_meta;
  assign cmp_row.rewrite = cmp_rewrite;

  always_comb begin
    ram_ce = push || cmp_write || read_desc || read_cmp || tx_read_grant;
    ram_we = push || cmp_write;
    if (push) begin
      ram_addr = {write_ptr_q[5:0], 1'b0};
    end else if (cmp_write) begin
      ram_addr = {cmp_index, 1'b1};
    end else if (read_desc) begin
      ram_addr = {head_index, 1'b0};
    end else if (read_cmp) begin
      ram_addr = {head_index, 1'b1};
    end else begin
      ram_addr = {tx_ptr_q[5:0], 1'b0};
    end
    if (push) begin
      ram_wd = 64'(push_desc);
    end else begin
      ram_wd = 64'(cmp_row);
    end
  end

  always_comb begin
    if (read_desc) begin
      read_owner_next = READ_DESC;
    end else if (read_cmp) begin
      read_owner_next = READ_CMP;
    end else if (tx_read_grant) begin
      read_owner_next = READ_TX;
    end else begin
      read_owner_next = READ_NONE;
    end
  end

  assign read_desc_row = ring_desc_t'(ram_rd[DESC_W-1:0]);
  assign read_cmp_row = ring_cmp_t'(ram_rd[CMP_W-1:0]);

  // pointers
  always_ff @(posedge clk) begin
    if (init) begin
      write_ptr_q <= '0;
      tx_ptr_q <= '0;
      head_ptr_q <= '0;
      release_ptr_q <= '0;
      read_owner_q <= READ_NONE;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (tx_read_grant) begin
        tx_ptr_q <= tx_ptr_q + 1'b1;
      end
      if (ack) begin
        head_ptr_q <= head_ptr_q + 1'b1;
      end
      if (release_entry) begin
        release_ptr_q <= release_ptr_q + 1'b1;
      end
      read_owner_q <= read_owner_next;
    end
  end

  // entry to header slot
  always_ff @(posedge clk) begin
    if (push) begin
      slot_table_q[write_ptr_q[5:0]] <= push_slot;
    end
  end

  assign lookup_slot = slot_table_q[lookup_index];

  // complete bits
  always_ff @(posedge clk) begin
    if (init) begin
      complete_q <= '0;
    end else begin
      for (int e = 0; e < 64; e++) begin
        if (release_entry && release_ptr_q[5:0] == 6'(e)) begin
          complete_q[e] <= 1'b0;
        end
        if (cmp_taken && cmp_index == 6'(e)) begin
          complete_q[e] <= 1'b1;
        end
      end
    end
  end

  // The head's complete bit is kept in its own register, loaded from the
  // table when the head moves on, to keep the table lookup out of the ring
  // macro's request chain.
  always_ff @(posedge clk) begin
    if (init) begin
      head_complete_q <= 1'b0;
    end else if (ack) begin
      head_complete_q <= complete_q[next_head_index] || (cmp_taken && cmp_index == next_head_index);
    end else if (cmp_taken && cmp_index == head_index) begin
      head_complete_q <= 1'b1;
    end
  end

  // head prefetch
  always_ff @(posedge clk) begin
    if (init) begin
      head_desc_valid_q <= 1'b0;
      head_cmp_valid_q <= 1'b0;
    end else if (ack) begin
      head_desc_valid_q <= 1'b0;
      head_cmp_valid_q <= 1'b0;
    end else begin
      if (read_owner_q == READ_DESC) begin
        head_desc_valid_q <= 1'b1;
      end
      if (read_owner_q == READ_CMP) begin
        head_cmp_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_owner_q == READ_DESC) begin
      head_desc_q <= read_desc_row;
    end
    if (read_owner_q == READ_CMP) begin
      head_cmp_q <= read_cmp_row;
    end
  end

  // egress request
  assign load_bypass = cmp_for_head && head_desc_valid_q && !request_q.valid;
  assign load_read = head_cmp_valid_q && head_desc_valid_q && !request_q.valid;
  assign request_load = (load_bypass || load_read) && !hold;
  assign cmp_taken = (cmp_for_head && request_load) || cmp_write;
  assign load_cmp = load_bypass ? cmp_row : head_cmp_q;

  always_ff @(posedge clk) begin
    if (init) begin
      request_q <= '0;
    end else if (request_load) begin
      request_q.valid <= 1'b1;
      request_q.seq <= seq_q;
      request_q.slot <= head_desc_q.slot;
      request_q.hdr_len <= load_cmp.rewrite ? load_cmp.hdr_len : head_desc_q.hdr_len;
      request_q.transmit <= load_cmp.transmit;
      request_q.meta <= load_cmp.meta;
      request_q.first_chunk <= head_desc_q.first_chunk;
      request_q.pay_len <= head_desc_q.pay_len;
      request_q.truncated <= head_desc_q.truncated;
    end else if (ack) begin
      request_q.valid <= 1'b0;
    end
  end

  // sequence bit survives MBIST
  always_ff @(posedge clk) begin
    if (reset) begin
      seq_q <= 1'b0;
    end else if (request_load) begin
      seq_q <= !seq_q;
    end
  end

  assign request = request_q;

  // transmit side
  assign tx_entry_valid = tx_ptr_q != write_ptr_q;
  assign tx_entry = tx_ptr_q[5:0];
  assign tx_data_valid = read_owner_q == READ_TX;
  assign tx_slot = read_desc_row.slot;
  assign tx_hdr_len = read_desc_row.hdr_len;
  assign tx_pay_len = read_desc_row.pay_len;
  assign tx_truncated = read_desc_row.truncated;
  assign tx_class = read_desc_row.class_id;

  // work that needs the clock
  assign busy = cmp_valid || read_owner_q != READ_NONE || tx_entry_valid || (head_exists && !request_q.valid && (!head_desc_valid_q || head_complete_q || head_cmp_valid_q));

  // protocol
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
      assert (!(push && hold));
      assert (!(push && write_ptr_q == {!release_ptr_q[6], release_ptr_q[5:0]}));
      assert (!(ack && !request_q.valid));
      assert (!(release_entry && release_ptr_q == head_ptr_q && !ack));
    end
  end

endmodule
