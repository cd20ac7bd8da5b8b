// Slice of the packet buffer: one cluster's header store and descriptor ring,
// one stripe of the payload, the free lists and the link table. The ingress
// and read chains are captured in registers that run on gates of their own,
// and everything else runs behind a root clock gate whose enable comes from
// those capture registers and from the slice's own pending work.
module pbuf_slice
  import pbuf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0]      slice_id,

  // chains
  input  logic [IG_W-1:0] ig_in,
  output logic [IG_W-1:0] ig_out,
  input  logic [RD_W-1:0] rd_in,
  output logic [RD_W-1:0] rd_out,
  input  logic [RT_W-1:0] rt_in,
  output logic [RT_W-1:0] rt_out,
  input  logic [ER_W-1:0] er_in,
  output logic [ER_W-1:0] er_out,
  input  logic [FS_W-1:0] fs_in,
  output logic [FS_W-1:0] fs_out,

  // cluster port
  output logic [255:0]    cl_tx_data,
  output logic            cl_tx_last,
  output logic            cl_tx_valid,
  input  logic            cl_tx_ready,
  input  logic [255:0]    cl_rx_data,
  input  logic            cl_rx_last,
  input  logic            cl_rx_valid,
  output logic            cl_rx_ready,

  // test
  input  logic            mbist_run,
  output logic            mbist_done,
  output logic            mbist_fail,
  input  logic            scan_en,
  input  logic            test_mode,
  input  logic [3:0]      scan_in,
  output logic [3:0]      scan_out
);

  // chain words
  ig_word_t ig_in_word;
  ig_word_t ig_word_q;
  ig_word_t ig_q;
  rd_cmd_t  rd_in_word;
  rd_cmd_t  cmd_q;
  rt_word_t rt_q;

  assign ig_in_word = ig_word_t'(ig_in);
  assign rd_in_word = rd_cmd_t'(rd_in);

  // ungated front end
  logic ig_beat_valid_q;
  logic ig_lnk_valid_q;
  logic ig_dsc_valid_q;
  logic beat_hit_q;
  logic lnk_hit_q;
  logic dsc_hit_q;
  logic rd_hit_q;
  logic fr_hit_q;
  logic ack_hit_q;
  logic rx_ready_q;
  logic rx_ready_next;
  logic rx_allow_next;
  logic mbist_run_q;
  logic reset_q;
  logic rd_in_hit;
  logic fr_in_hit;
  logic ack_in_hit;

  assign rd_in_hit = rd_in_word.rd_valid && rd_in_word.rd_slice == slice_id;
  assign fr_in_hit = rd_in_word.fr_valid && rd_in_word.fr_slice == slice_id;
  assign ack_in_hit = rd_in_word.ack_valid && rd_in_word.ack_slice == slice_id;

  // The core resets from a local copy of rst_n, so that its few thousand
  // reset loads hang on a register instead of the port.
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ig_beat_valid_q <= 1'b0;
      ig_lnk_valid_q <= 1'b0;
      ig_dsc_valid_q <= 1'b0;
      beat_hit_q <= 1'b0;
      lnk_hit_q <= 1'b0;
      dsc_hit_q <= 1'b0;
      rd_hit_q <= 1'b0;
      fr_hit_q <= 1'b0;
      ack_hit_q <= 1'b0;
      rx_ready_q <= 1'b0;
      mbist_run_q <= 1'b0;
    end else begin
      ig_beat_valid_q <= ig_in_word.valid;
      ig_lnk_valid_q <= ig_in_word.lnk_valid;
      ig_dsc_valid_q <= ig_in_word.dsc_valid;
      beat_hit_q <= ig_in_word.valid && ig_in_word.slice == slice_id;
      lnk_hit_q <= ig_in_word.lnk_valid && ig_in_word.lnk_slice == slice_id;
      dsc_hit_q <= ig_in_word.dsc_valid && ig_in_word.dsc_slice == slice_id;
      rd_hit_q <= rd_in_hit;
      fr_hit_q <= fr_in_hit;
      ack_hit_q <= ack_in_hit;
      rx_ready_q <= rx_ready_next;
      mbist_run_q <= mbist_run;
    end
  end

  // clock gates
  logic core_clk;
  logic ig_clk;
  logic core_busy;
  logic root_enable;
  logic ig_enable;

  assign root_enable = reset_q || beat_hit_q || lnk_hit_q || dsc_hit_q || rd_hit_q || fr_hit_q || ack_hit_q || rx_ready_q || mbist_run_q || core_busy;
  assign ig_enable = reset_q || ig_in_word.valid || ig_in_word.lnk_valid || ig_in_word.dsc_valid;

  pbuf_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (test_mode),
    .gated_clk   (core_clk)
  );

  pbuf_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ig_enable),
    .test_enable (test_mode),
    .gated_clk   (ig_clk)
  );

  // ingress chain hop
  // The three valid bits run on the ungated clock so that they clear when the
  // chain goes quiet; the rest of the word keeps its last value.
  always_ff @(posedge ig_clk) begin
    ig_word_q <= ig_in_word;
  end

  always_comb begin
    ig_q = ig_word_q;
    ig_q.valid = ig_beat_valid_q;
    ig_q.lnk_valid = ig_lnk_valid_q;
    ig_q.dsc_valid = ig_dsc_valid_q;
  end

  assign ig_out = ig_q;

  // read chain: pass through, capture the fields for this slice
  assign rd_out = rd_in;

  // The command register loads every cycle on the free-running clock. A gate
  // enabled by the chain's own hit would leave the far slices' read chain
  // only a third of the cycle, and every user qualifies it by a hit flag.
  always_ff @(posedge clk) begin
    cmd_q <= rd_in_word;
  end

  // return chain
  assign rt_out = rt_in | rt_q;

  // MBIST
  logic              mbist_hold;
  logic              mbist_finish;
  logic              mbist_header_ce;
  logic              mbist_stripe_ce;
  logic              mbist_ring_ce;
  logic              mbist_write;
  logic [7:0]        mbist_addr;
  logic              mbist_data;
  logic              mbist_busy;
  logic [3:0][255:0] header_rd;
  logic [3:0][127:0] stripe_rd;
  logic [63:0]       ring_rd;

  pbuf_slice_mbist u_mbist (
    .clk       (core_clk),
    .reset     (reset_q),
    .run       (mbist_run_q),
    .hold      (mbist_hold),
    .finish    (mbist_finish),
    .header_ce (mbist_header_ce),
    .stripe_ce (mbist_stripe_ce),
    .ring_ce   (mbist_ring_ce),
    .write     (mbist_write),
    .addr      (mbist_addr),
    .data      (mbist_data),
    .header_rd (header_rd),
    .stripe_rd (stripe_rd),
    .ring_rd   (ring_rd),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .busy      (mbist_busy)
  );

  // reset and reinitialization after MBIST
  logic init;
  logic active;

  assign init = reset_q || mbist_finish;
  assign active = !mbist_hold;

  // ingress decode
  logic            hdr_pop;
  logic            chunk_pop;
  logic [5:0]      hdr_head;
  logic [5:0]      hdr_cur_q;
  logic [5:0]      hdr_slot;
  logic [7:0][5:0] chunk_head;
  logic [5:0]      chunk_cur_q;
  logic [5:0]      chunk_index;
  logic [6:0]      hdr_count;
  logic [6:0]      chunk_count;
  logic            ig_hdr_write;
  logic            ig_stripe_write;
  logic [1:0]      ig_bank_write;

  assign hdr_pop = beat_hit_q && !ig_q.payload && ig_q.first;
  assign chunk_pop = beat_hit_q && ig_q.payload && ig_q.first;
  assign hdr_slot = ig_q.first ? hdr_head : hdr_cur_q;
  assign chunk_index = ig_q.first ? chunk_head[0] : chunk_cur_q;
  assign ig_hdr_write = beat_hit_q && !ig_q.payload;
  assign ig_stripe_write = beat_hit_q && ig_q.payload;
  assign ig_bank_write[0] = ig_hdr_write && !hdr_slot[0];
  assign ig_bank_write[1] = ig_hdr_write && hdr_slot[0];

  always_ff @(posedge core_clk) begin
    if (init) begin
      hdr_cur_q <= 6'd0;
      chunk_cur_q <= 6'd0;
    end else begin
      if (hdr_pop) begin
        hdr_cur_q <= hdr_head;
      end
      if (chunk_pop) begin
        chunk_cur_q <= chunk_head[0];
      end
    end
  end

  // free lists
  logic            hdr_free;
  logic            chunk_free;
  logic [0:0][5:0] hdr_head_list;

  assign hdr_free = fr_hit_q && cmd_q.fr_header;
  assign chunk_free = fr_hit_q && !cmd_q.fr_header;
  assign hdr_head = hdr_head_list[0];

  pbuf_slice_free_list #(
    .DEPTH      (HDR_SLOTS),
    .HEAD_DEPTH (1)
  ) u_header_list (
    .clk        (core_clk),
    .init       (init),
    .pop        (hdr_pop),
    .push       (hdr_free),
    .push_index (cmd_q.fr_index),
    .head       (hdr_head_list),
    .count      (hdr_count)
  );

  pbuf_slice_free_list #(
    .DEPTH      (CHUNKS),
    .HEAD_DEPTH (8)
  ) u_chunk_list (
    .clk        (core_clk),
    .init       (init),
    .pop        (chunk_pop),
    .push       (chunk_free),
    .push_index (cmd_q.fr_index),
    .head       (chunk_head),
    .count      (chunk_count)
  );

  // link table
  logic [CHUNKS-1:0][8:0] link_q;

  always_ff @(posedge core_clk) begin
    if (init) begin
      link_q <= '0;
    end else if (lnk_hit_q) begin
      link_q[ig_q.lnk_index] <= ig_q.lnk_next;
    end
  end

  // descriptor ring and egress request
  logic        cmp_valid;
  logic [5:0]  cmp_index;
  logic        cmp_transmit;
  logic        cmp_rewrite;
  logic [7:0]  cmp_hdr_len;
  logic [15:0] cmp_meta;
  logic        cmp_taken;
  logic [5:0]  lookup_index;
  logic [5:0]  lookup_slot;
  logic        tx_entry_valid;
  logic [5:0]  tx_entry;
  logic        tx_ring_read;
  logic        tx_ring_grant;
  logic        tx_ring_data_valid;
  logic [5:0]  tx_desc_slot;
  logic [7:0]  tx_desc_hdr_len;
  logic [13:0] tx_desc_pay_len;
  logic        tx_desc_truncated;
  logic [3:0]  tx_desc_class;
  er_slot_t    request;
  logic        ring_busy;
  logic        ring_ce;
  logic        ring_we;
  logic [6:0]  ring_addr;
  logic [63:0] ring_wd;

  pbuf_slice_ring u_ring (
    .clk              (core_clk),
    .reset            (reset_q),
    .init             (init),
    .hold             (mbist_hold),
    .push             (dsc_hit_q),
    .push_slot        (hdr_cur_q),
    .push_hdr_len     (ig_q.dsc_hdr_len),
    .push_pay_len     (ig_q.dsc_pay_len),
    .push_first_chunk (ig_q.dsc_first_chunk),
    .push_truncated   (ig_q.dsc_truncated),
    .push_class       (ig_q.dsc_class),
    .release_entry    (hdr_free),
    .ack              (ack_hit_q),
    .cmp_valid        (cmp_valid),
    .cmp_index        (cmp_index),
    .cmp_transmit     (cmp_transmit),
    .cmp_rewrite      (cmp_rewrite),
    .cmp_hdr_len      (cmp_hdr_len),
    .cmp_meta         (cmp_meta),
    .cmp_taken        (cmp_taken),
    .lookup_index     (lookup_index),
    .lookup_slot      (lookup_slot),
    .tx_entry_valid   (tx_entry_valid),
    .tx_entry         (tx_entry),
    .tx_read          (tx_ring_read),
    .tx_read_grant    (tx_ring_grant),
    .tx_data_valid    (tx_ring_data_valid),
    .tx_slot          (tx_desc_slot),
    .tx_hdr_len       (tx_desc_hdr_len),
    .tx_pay_len       (tx_desc_pay_len),
    .tx_truncated     (tx_desc_truncated),
    .tx_class         (tx_desc_class),
    .request          (request),
    .busy             (ring_busy),
    .ram_ce           (ring_ce),
    .ram_we           (ring_we),
    .ram_addr         (ring_addr),
    .ram_wd           (ring_wd),
    .ram_rd           (ring_rd)
  );

  // rejoiner reads
  logic       rj_read;
  logic       rj_bank;
  logic       rj_refused;
  logic [1:0] rj_bank_request;
  logic       rj_stripe_read;

  // A header read is refused only by an ingress write on its bank, which
  // comes first in the header store's multiplexer, so the bank requests
  // leave the refusal out and the ingress decode reaches the macro address
  // through fewer levels.
  assign rj_read = rd_hit_q && cmd_q.rd_data;
  assign rj_bank = cmd_q.rd_addr[1];
  assign rj_refused = cmd_q.rd_payload ? ig_stripe_write : ig_bank_write[rj_bank];
  assign rj_bank_request[0] = rj_read && !cmd_q.rd_payload && !rj_bank;
  assign rj_bank_request[1] = rj_read && !cmd_q.rd_payload && rj_bank;
  assign rj_stripe_read = rj_read && cmd_q.rd_payload && !rj_refused;

  // cluster receive
  logic [1:0]   rx_bank_busy;
  logic         rx_ready;
  logic         rx_header_phase;
  logic         rx_header_busy;
  logic         rx_write;
  logic         rx_bank;
  logic         rx_half;
  logic [5:0]   rx_addr;
  logic [255:0] rx_data;
  logic         rx_busy;

  // A header beat goes through the port's write register, which writes it in
  // the next cycle that neither ingress nor the rejoiner takes its bank, so
  // the macros' write data comes from a register and not from the port. The
  // port takes no header beat while the register holds one and either bank
  // is taken: ready then needs no bank decode, which would come too late for
  // the port. The ready register also holds the root gate open, and it rises
  // one cycle after cl_rx_valid.
  assign rx_bank_busy = ig_bank_write | rj_bank_request;
  assign rx_header_busy = ig_hdr_write || (rj_read && !cmd_q.rd_payload);
  assign rx_allow_next = rst_n && !mbist_run && !mbist_hold;
  assign rx_ready = rx_ready_q && !(rx_header_phase && rx_write && rx_header_busy);
  assign cl_rx_ready = rx_ready;

  pbuf_slice_cluster_rx u_cluster_rx (
    .clk            (core_clk),
    .init           (init),
    .ready          (rx_ready),
    .allow_next     (rx_allow_next),
    .ready_next     (rx_ready_next),
    .header_phase   (rx_header_phase),
    .cl_rx_data     (cl_rx_data),
    .cl_rx_last     (cl_rx_last),
    .cl_rx_valid    (cl_rx_valid),
    .lookup_index   (lookup_index),
    .lookup_slot    (lookup_slot),
    .cmp_valid      (cmp_valid),
    .cmp_index      (cmp_index),
    .cmp_transmit   (cmp_transmit),
    .cmp_rewrite    (cmp_rewrite),
    .cmp_hdr_len    (cmp_hdr_len),
    .cmp_meta       (cmp_meta),
    .cmp_taken      (cmp_taken),
    .bank_busy      (rx_bank_busy),
    .hdr_write      (rx_write),
    .hdr_bank       (rx_bank),
    .hdr_half       (rx_half),
    .hdr_addr       (rx_addr),
    .hdr_data       (rx_data),
    .busy           (rx_busy)
  );

  // cluster transmit
  logic       tx_read;
  logic       tx_bank;
  logic       tx_half;
  logic [5:0] tx_addr;
  logic       tx_grant;
  logic       tx_busy;
  logic [3:0] rx_claim;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      rx_claim[m] = rx_write && rx_bank == 1'(m / 2) && rx_half == 1'(m % 2);
    end
  end

  // The transmit side yields to a write-back only on the macro it writes.
  assign tx_grant = tx_read && !rx_bank_busy[tx_bank] && !rx_claim[{tx_bank, tx_half}];

  pbuf_slice_cluster_tx u_cluster_tx (
    .clk             (core_clk),
    .init            (init),
    .enable          (active),
    .entry_valid     (tx_entry_valid),
    .entry           (tx_entry),
    .ring_read       (tx_ring_read),
    .ring_grant      (tx_ring_grant),
    .ring_data_valid (tx_ring_data_valid),
    .desc_slot       (tx_desc_slot),
    .desc_hdr_len    (tx_desc_hdr_len),
    .desc_pay_len    (tx_desc_pay_len),
    .desc_truncated  (tx_desc_truncated),
    .desc_class      (tx_desc_class),
    .hdr_read        (tx_read),
    .hdr_bank        (tx_bank),
    .hdr_half        (tx_half),
    .hdr_addr        (tx_addr),
    .hdr_grant       (tx_grant),
    .hdr_rd          (header_rd),
    .cl_tx_data      (cl_tx_data),
    .cl_tx_last      (cl_tx_last),
    .cl_tx_valid     (cl_tx_valid),
    .cl_tx_ready     (cl_tx_ready),
    .busy            (tx_busy)
  );

  // header store: bank b is macros 2b (bits 255:0) and 2b+1 (bits 511:256)
  logic [3:0]        header_ce;
  logic [3:0]        header_we;
  logic [3:0][5:0]   header_addr;
  logic [3:0][255:0] header_wd;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      header_ce[m] = 1'b0;
      header_we[m] = 1'b0;
      header_addr[m] = tx_addr;
      header_wd[m] = rx_data;
      if (ig_bank_write[m / 2]) begin
        header_ce[m] = 1'b1;
        header_we[m] = 1'b1;
        header_addr[m] = {hdr_slot[5:1], ig_q.beat[0]};
        header_wd[m] = ig_q.data[256 * (m % 2) +: 256];
      end else if (rj_bank_request[m / 2]) begin
        header_ce[m] = 1'b1;
        header_addr[m] = {cmd_q.rd_addr[6:2], cmd_q.rd_addr[0]};
      end else if (rx_claim[m]) begin
        header_ce[m] = 1'b1;
        header_we[m] = 1'b1;
        header_addr[m] = rx_addr;
      end else if (tx_grant && tx_bank == 1'(m / 2) && tx_half == 1'(m % 2)) begin
        header_ce[m] = 1'b1;
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_header
    pbuf_sram_64x256 u_header_ram (
      .clk        (core_clk),
      .ce         (header_ce[m] && active),
      .we         (header_we[m]),
      .addr       (header_addr[m]),
      .wd         (header_wd[m]),
      .rd         (header_rd[m]),
      .mbist_sel  (mbist_hold),
      .mbist_ce   (mbist_header_ce),
      .mbist_we   (mbist_write),
      .mbist_addr (mbist_addr[5:0]),
      .mbist_data (mbist_data)
    );
  end

  // payload stripe: macro m holds bits 128m+127:128m of a row
  logic       stripe_ce;
  logic       stripe_we;
  logic [7:0] stripe_addr;

  assign stripe_ce = (ig_stripe_write || rj_stripe_read) && active;
  assign stripe_we = ig_stripe_write;
  assign stripe_addr = ig_stripe_write ? {chunk_index, ig_q.beat} : cmd_q.rd_addr;

  for (genvar m = 0; m < 4; m++) begin : g_stripe
    pbuf_sram_256x128 u_stripe_ram (
      .clk        (core_clk),
      .ce         (stripe_ce),
      .we         (stripe_we),
      .addr       (stripe_addr),
      .wd         (ig_q.data[128 * m +: 128]),
      .rd         (stripe_rd[m]),
      .mbist_sel  (mbist_hold),
      .mbist_ce   (mbist_stripe_ce),
      .mbist_we   (mbist_write),
      .mbist_addr (mbist_addr),
      .mbist_data (mbist_data)
    );
  end

  // descriptor ring
  pbuf_sram_128x64 u_ring_ram (
    .clk        (core_clk),
    .ce         (ring_ce && active),
    .we         (ring_we),
    .addr       (ring_addr),
    .wd         (ring_wd),
    .rd         (ring_rd),
    .mbist_sel  (mbist_hold),
    .mbist_ce   (mbist_ring_ce),
    .mbist_we   (mbist_write),
    .mbist_addr (mbist_addr[6:0]),
    .mbist_data (mbist_data)
  );

  // return register: link at c+1, word or miss at c+2
  typedef enum logic [1:0] {
    SOURCE_BANK0,
    SOURCE_BANK1,
    SOURCE_STRIPE
  } read_source_t;

  logic         stage_valid_q;
  logic         stage_miss_q;
  logic [3:0]   stage_tag_q;
  read_source_t stage_source_q;
  read_source_t rj_source;
  logic [511:0] read_word;

  always_comb begin
    if (cmd_q.rd_payload) begin
      rj_source = SOURCE_STRIPE;
    end else if (rj_bank) begin
      rj_source = SOURCE_BANK1;
    end else begin
      rj_source = SOURCE_BANK0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (init) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= rj_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rj_read) begin
      stage_miss_q <= rj_refused;
      stage_tag_q <= cmd_q.rd_tag;
      stage_source_q <= rj_source;
    end
  end

  always_comb begin
    case (stage_source_q)
      SOURCE_BANK0: read_word = {header_rd[1], header_rd[0]};
      SOURCE_BANK1: read_word = {header_rd[3], header_rd[2]};
      default: read_word = {stripe_rd[3], stripe_rd[2], stripe_rd[1], stripe_rd[0]};
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (init) begin
      rt_q <= '0;
    end else begin
      rt_q.lnk_valid <= rd_hit_q && cmd_q.rd_link;
      rt_q.lnk_tag <= rd_hit_q && cmd_q.rd_link ? cmd_q.rd_tag : 4'd0;
      rt_q.lnk <= rd_hit_q && cmd_q.rd_link ? link_q[cmd_q.rd_addr[7:2]] : 9'd0;
      rt_q.valid <= stage_valid_q;
      rt_q.miss <= stage_valid_q && stage_miss_q;
      rt_q.tag <= stage_valid_q ? stage_tag_q : 4'd0;
      rt_q.data <= stage_valid_q && !stage_miss_q ? read_word : 512'd0;
    end
  end

  // status slot
  fs_slot_t   status;
  logic       hdr_freed_q;
  logic [3:0] pop_count_q;

  always_ff @(posedge core_clk) begin
    if (init) begin
      hdr_freed_q <= 1'b0;
    end else begin
      hdr_freed_q <= hdr_free;
    end
  end

  // pop count survives MBIST
  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      pop_count_q <= 4'd0;
    end else if (chunk_pop) begin
      pop_count_q <= pop_count_q + 4'd1;
    end
  end

  assign status.hdr_freed = hdr_freed_q;
  assign status.chunk_count = chunk_count;
  assign status.pop_count = pop_count_q;
  assign status.chunk_head = chunk_head;

  // request and status slots replace this position's slot
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (slice_id[1:0] == 2'(p)) begin
        er_out[p * ER_SLOT_W +: ER_SLOT_W] = request;
        fs_out[p * FS_SLOT_W +: FS_SLOT_W] = status;
      end else begin
        er_out[p * ER_SLOT_W +: ER_SLOT_W] = er_in[p * ER_SLOT_W +: ER_SLOT_W];
        fs_out[p * FS_SLOT_W +: FS_SLOT_W] = fs_in[p * FS_SLOT_W +: FS_SLOT_W];
      end
    end
  end

  // pending work keeps the root gate open
  assign core_busy = ring_busy || tx_busy || rx_busy || mbist_busy || hdr_freed_q || stage_valid_q || rt_q.valid || rt_q.lnk_valid;

  // scan is inserted by the flow
  assign scan_out = 4'd0;

  // protocol checks
  // The checks start after the first edge that samples rst_n low. Before it,
  // reset_q and the front end hold whatever state they started in. The flag
  // drives nothing, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !reset_q) begin
      assert (!(chunk_pop && chunk_head[0] != ig_q.index));
      assert (!(hdr_pop && hdr_count == 7'd0));
      assert (!(lnk_hit_q && 32'(ig_q.lnk_index) >= CHUNKS));
      assert (!(mbist_hold && rx_write));
    end
  end

endmodule
