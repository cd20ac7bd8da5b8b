// Shared sizes and the word formats of the top-to-slice chains
package pbuf_pkg;

  // sizing
  localparam int unsigned CHUNKS = 64;
  localparam int unsigned SLICES = 8;
  localparam int unsigned HDR_SLOTS = 64;
  localparam int unsigned RING_ENTRIES = 64;
  localparam int unsigned READ_TAGS = 16;

  // ingress chain word, west to east, registered in every slice
  typedef struct packed {
    logic         dsc_valid;
    logic [2:0]   dsc_slice;
    logic         dsc_truncated;
    logic [3:0]   dsc_class;
    logic [7:0]   dsc_hdr_len;
    logic [13:0]  dsc_pay_len;
    logic [8:0]   dsc_first_chunk;
    logic         lnk_valid;
    logic [2:0]   lnk_slice;
    logic [5:0]   lnk_index;
    logic [8:0]   lnk_next;
    logic         valid;
    logic [2:0]   slice;
    logic         payload;
    logic         first;
    logic [1:0]   beat;
    logic [5:0]   index;
    logic [511:0] data;
  } ig_word_t;

  // read and free command, east to west, combinational through the slices
  typedef struct packed {
    logic       ack_valid;
    logic [2:0] ack_slice;
    logic       fr_valid;
    logic [2:0] fr_slice;
    logic       fr_header;
    logic [5:0] fr_index;
    logic       rd_valid;
    logic [2:0] rd_slice;
    logic       rd_payload;
    logic       rd_data;
    logic       rd_link;
    logic [3:0] rd_tag;
    logic [7:0] rd_addr;
  } rd_cmd_t;

  // read return, west to east, OR of the passing word and each slice's own
  typedef struct packed {
    logic         lnk_valid;
    logic [3:0]   lnk_tag;
    logic [8:0]   lnk;
    logic         valid;
    logic         miss;
    logic [3:0]   tag;
    logic [511:0] data;
  } rt_word_t;

  // egress request slot, west to east, one slot per row position
  typedef struct packed {
    logic        valid;
    logic        seq;
    logic [5:0]  slot;
    logic [7:0]  hdr_len;
    logic        transmit;
    logic [15:0] meta;
    logic [8:0]  first_chunk;
    logic [13:0] pay_len;
    logic        truncated;
  } er_slot_t;

  // free-list status slot, east to west, one slot per row position
  typedef struct packed {
    logic        hdr_freed;
    logic [6:0]  chunk_count;
    logic [3:0]  pop_count;
    logic [47:0] chunk_head;
  } fs_slot_t;

  localparam int unsigned IG_W = $bits(ig_word_t);
  localparam int unsigned RD_W = $bits(rd_cmd_t);
  localparam int unsigned RT_W = $bits(rt_word_t);
  localparam int unsigned ER_SLOT_W = $bits(er_slot_t);
  localparam int unsigned FS_SLOT_W = $bits(fs_slot_t);
  localparam int unsigned ER_W = 4 * ER_SLOT_W;
  localparam int unsigned FS_W = 4 * FS_SLOT_W;

endpackage
