// Chunk allocator: picks the slice of each new chunk and predicts the index
// that the slice's free-list pop will give.
module pbuf_alloc
  import pbuf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [8*FS_SLOT_W-1:0]    status,
  input  logic                      resync,
  input  logic                      request,
  input  logic                      prefer_south,
  input  logic                      bound,
  input  logic                      opening,
  output logic                      granted,
  output logic [8:0]                chunk,
  output logic [9:0]                available,
  output logic [1:0]                row_open,
  output logic                      window_open
);

  logic [3:0] pops [8];
  logic [7:0] granted_to;
  logic [7:0] can_now_held;
  logic [7:0] can_after_held;
  logic [7:0] can_after_two_held;
  logic [5:0] index_now_held [8];
  logic [5:0] index_after_held [8];
  logic [1:0] next_position [2];

  // in-flight pops and predicted heads
  logic [7:0] can_now;
  logic [7:0] can_after;
  logic [7:0] can_after_two;
  logic [5:0] index_now [8];
  logic [5:0] index_after [8];
  logic [3:0] in_flight [8];
  logic [6:0] free_chunks [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      fs_slot_t    slot;
      logic [47:0] head_next;
      slot = status[s*FS_SLOT_W +: FS_SLOT_W];
      head_next = {6'b000000, slot.chunk_head[47:6]};
      in_flight[s] = pops[s] - slot.pop_count;
      can_now[s] = (in_flight[s] < 4'd8) && ({3'b000, in_flight[s]} < slot.chunk_count);
      can_after[s] = (in_flight[s] < 4'd7) && (slot.chunk_count != 7'd0)
                     && ({3'b000, in_flight[s]} < slot.chunk_count - 7'd1);
      can_after_two[s] = (in_flight[s] < 4'd6) && (slot.chunk_count > 7'd1)
                         && ({3'b000, in_flight[s]} < slot.chunk_count - 7'd2);
      index_now[s] = slot.chunk_head[6*in_flight[s][2:0] +: 6];
      index_after[s] = head_next[6*in_flight[s][2:0] +: 6];
    end
  end

  // Both candidates are registered and the grant picks one a cycle later,
  // which keeps the grant off the long status path.
  logic [7:0] can_open;
  logic [5:0] predicted [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      can_open[s] = granted_to[s] ? can_after_held[s] : can_now_held[s];
      predicted[s] = granted_to[s] ? index_after_held[s] : index_now_held[s];
    end
  end

  // Rotation within the preferred row, then the other row. Both preferences
  // are searched ahead so that the preference only picks the result. A
  // packet's first chunk is bound to the preferred row.
  logic [7:0] choice_for [2];
  logic [7:0] choice;
  logic [2:0] pick;
  logic [5:0] pick_index;

  always_comb begin
    for (int preference = 0; preference < 2; preference++) begin
      logic taken;
      taken = 1'b0;
      choice_for[preference] = '0;
      for (int r = 0; r < 2; r++) begin
        logic       row;
        logic [1:0] position;
        row = preference[0] ^ r[0];
        for (int n = 0; n < 4; n++) begin
          position = next_position[row] + n[1:0];
          if (!taken && can_open[{row, position}] && !(bound && r == 1)) begin
            taken = 1'b1;
            choice_for[preference][{row, position}] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    choice = prefer_south ? choice_for[1] : choice_for[0];
    pick = '0;
    pick_index = '0;
    for (int s = 0; s < 8; s++) begin
      if (choice[s]) begin
        pick = pick | s[2:0];
        pick_index = pick_index | predicted[s];
      end
    end
  end

  assign granted = request && (choice != 8'd0);
  assign chunk = {pick, pick_index};

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        pops[s] <= '0;
      end
      next_position[0] <= '0;
      next_position[1] <= '0;
      granted_to <= '0;
      can_now_held <= '1;
      can_after_held <= '1;
      can_after_two_held <= '1;
    end else begin
      if (resync) begin
        for (int s = 0; s < 8; s++) begin
          fs_slot_t slot;
          slot = status[s*FS_SLOT_W +: FS_SLOT_W];
          pops[s] <= slot.pop_count;
        end
      end else begin
        for (int s = 0; s < 8; s++) begin
          if (request && choice[s]) begin
            pops[s] <= pops[s] + 4'd1;
          end
        end
        if (granted) begin
          next_position[pick[2]] <= pick[1:0] + 2'd1;
        end
      end
      granted_to <= request ? choice : 8'd0;
      can_now_held <= can_now;
      can_after_held <= can_after;
      can_after_two_held <= can_after_two;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        index_now_held[s] <= 6'd0;
        index_after_held[s] <= 6'd1;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        index_now_held[s] <= index_now[s];
        index_after_held[s] <= index_after[s];
      end
    end
  end

  // Outlook for admission, for a packet whose first chunk opens in the next
  // cycle or later. The held candidates miss the grant of the previous cycle
  // (granted_to) and the one that the split stage may make now (opening),
  // which takes one chunk of one slice. A row stays open if one of its slices
  // has two chunks to offer after the first grant, or two slices have one.
  // The window stays open while no slice would have all eight listed entries
  // in flight after both grants and one more, so that a packet's second
  // chunk finds a slice.
  logic [3:0] flight_held [8];
  logic [6:0] count_held [8];
  logic [7:0] room_two;
  logic [7:0] window_soon;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      room_two[s] = granted_to[s] ? can_after_two_held[s] : can_after_held[s];
      window_soon[s] = {1'b0, flight_held[s]} + {4'b0000, granted_to[s]} + {4'b0000, opening} < 5'd7;
    end
    for (int row = 0; row < 2; row++) begin
      logic [3:0] one;
      logic [3:0] two;
      logic       pair;
      one = can_open[4*row +: 4];
      two = room_two[4*row +: 4];
      pair = (one[0] && (one[1] || one[2] || one[3])) || (one[1] && (one[2] || one[3])) || (one[2] && one[3]);
      row_open[row] = opening ? (|two || pair) : |one;
    end
  end

  assign window_open = &window_soon;

  // Totals for admission, reset to eight full lists. They take three stages
  // (in-flight counts, pair sums, totals) and see the grants up to four
  // cycles back.
  logic [7:0] free_pair [4];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      free_chunks[s] = count_held[s] - {3'b000, flight_held[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        flight_held[s] <= '0;
        count_held[s] <= 7'(CHUNKS);
      end
      for (int q = 0; q < 4; q++) begin
        free_pair[q] <= 8'(2 * CHUNKS);
      end
      available <= 10'(8 * CHUNKS);
    end else begin
      for (int s = 0; s < 8; s++) begin
        fs_slot_t slot;
        slot = status[s*FS_SLOT_W +: FS_SLOT_W];
        flight_held[s] <= in_flight[s];
        count_held[s] <= slot.chunk_count;
      end
      for (int q = 0; q < 4; q++) begin
        free_pair[q] <= {1'b0, free_chunks[2*q]} + {1'b0, free_chunks[2*q+1]};
      end
      available <= ({2'b00, free_pair[0]} + {2'b00, free_pair[1]}) + ({2'b00, free_pair[2]} + {2'b00, free_pair[3]});
    end
  end

endmodule
