// Chunk allocator: picks the slice of each new chunk and predicts the index
// that the slice's free-list pop will give.
module pbuf_alloc
  import pbuf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [8*FS_SLOT_W-1:0]    status,
  input  logic                      request,
  input  logic                      prefer_south,
  output logic                      granted,
  output logic [8:0]                chunk,
  output logic [9:0]                available,
  output logic [1:0]                row_ready,
  output logic [6:0]                openable
);

  logic [3:0] pops [8];
  logic [7:0] can_open;
  logic [5:0] predicted [8];
  logic [1:0] next_position [2];

  // in-flight pops and predicted heads
  logic [7:0] can_now;
  logic [7:0] can_after;
  logic [5:0] index_now [8];
  logic [5:0] index_after [8];
  logic [6:0] free_chunks [8];
  logic [3:0] open_slots [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      fs_slot_t   slot;
      logic [3:0] in_flight;
      logic [3:0] after;
      slot = status[s*FS_SLOT_W +: FS_SLOT_W];
      in_flight = pops[s] - slot.pop_count;
      after = in_flight + 4'd1;
      can_now[s] = (in_flight < 4'd8) && ({3'b000, in_flight} < slot.chunk_count);
      can_after[s] = (after < 4'd8) && ({3'b000, after} < slot.chunk_count);
      index_now[s] = slot.chunk_head[6*in_flight[2:0] +: 6];
      index_after[s] = slot.chunk_head[6*after[2:0] +: 6];
      if (slot.chunk_count > {3'b000, in_flight}) begin
        free_chunks[s] = slot.chunk_count - {3'b000, in_flight};
      end else begin
        free_chunks[s] = '0;
      end
      if (in_flight >= 4'd8) begin
        open_slots[s] = '0;
      end else if (free_chunks[s] < 7'd8) begin
        open_slots[s] = free_chunks[s][3:0];
      end else begin
        open_slots[s] = 4'd8 - in_flight;
      end
    end
  end

  // rotation within the preferred row, then the other row
  logic       found;
  logic [2:0] pick;

  always_comb begin
    found = 1'b0;
    pick = '0;
    for (int r = 0; r < 2; r++) begin
      logic       row;
      logic [1:0] position;
      row = prefer_south ^ r[0];
      for (int n = 0; n < 4; n++) begin
        position = next_position[row] + n[1:0];
        if (!found && can_open[{row, position}]) begin
          found = 1'b1;
          pick = {row, position};
        end
      end
    end
  end

  assign granted = request && found;
  assign chunk = {pick, predicted[pick]};

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        pops[s] <= '0;
      end
      next_position[0] <= '0;
      next_position[1] <= '0;
      can_open <= '0;
    end else begin
      if (granted) begin
        pops[pick] <= pops[pick] + 4'd1;
        next_position[pick[2]] <= pick[1:0] + 2'd1;
      end
      for (int s = 0; s < 8; s++) begin
        can_open[s] <= (granted && pick == s[2:0]) ? can_after[s] : can_now[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      predicted[s] <= (granted && pick == s[2:0]) ? index_after[s] : index_now[s];
    end
  end

  // totals for admission, summed a cycle after the per-slice counts
  logic [6:0] free_held [8];
  logic [3:0] open_held [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        free_held[s] <= '0;
        open_held[s] <= '0;
      end
      available <= '0;
      row_ready <= '0;
      openable <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        free_held[s] <= free_chunks[s];
        open_held[s] <= open_slots[s];
      end
      available <= ({3'b000, free_held[0]} + {3'b000, free_held[1]})
                 + ({3'b000, free_held[2]} + {3'b000, free_held[3]})
                 + ({3'b000, free_held[4]} + {3'b000, free_held[5]})
                 + ({3'b000, free_held[6]} + {3'b000, free_held[7]});
      row_ready[0] <= |{free_held[0], free_held[1], free_held[2], free_held[3]};
      row_ready[1] <= |{free_held[4], free_held[5], free_held[6], free_held[7]};
      openable <= ({3'b000, open_held[0]} + {3'b000, open_held[1]})
                + ({3'b000, open_held[2]} + {3'b000, open_held[3]})
                + ({3'b000, open_held[4]} + {3'b000, open_held[5]})
                + ({3'b000, open_held[6]} + {3'b000, open_held[7]});
    end
  end

endmodule
