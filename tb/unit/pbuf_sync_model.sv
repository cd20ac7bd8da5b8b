// Random resolution of the first stage of every two-flop synchronizer
`timescale 1ns / 1ps

// A bit whose input changed since the previous edge of the destination clock,
// and less than window_ns before this edge, takes its old or its new value at
// random. The whole period is the default window, which gives every bit of a
// bus its own delay of zero or one destination cycle, as a crossing bounded
// only by a maximum delay allows. A synchronizer whose clock period is
// watch_period_ns reports the time of each change of its input.
module pbuf_sync_model #(
  parameter int unsigned WIDTH = 1
)
(
  input logic             clk,
  input logic [WIDTH-1:0] d
);

  logic [WIDTH-1:0] at_edge;
  logic [WIDTH-1:0] mixed;
  realtime          changed_at [WIDTH];
  realtime          last_edge = -1.0;
  realtime          period = 0.0;
  bit               is_watched = 1'b0;

  initial begin
    pbuf_sync_model_pkg::bound++;
    for (int i = 0; i < WIDTH; i++) changed_at[i] = -1.0;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) if (d[i] !== at_edge[i]) changed_at[i] = $realtime;
    if (is_watched) pbuf_sync_model_pkg::watched_change = $realtime;
  end

  always @(posedge clk) begin
    if (last_edge >= 0.0) period = $realtime - last_edge;
    if (!is_watched && pbuf_sync_model_pkg::watch_period_ns > 0.0
        && period > 0.99 * pbuf_sync_model_pkg::watch_period_ns && period < 1.01 * pbuf_sync_model_pkg::watch_period_ns) begin
      is_watched = 1'b1;
      pbuf_sync_model_pkg::watched++;
    end

    mixed = d;
    if (pbuf_sync_model_pkg::enable) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] !== at_edge[i] && changed_at[i] > last_edge
            && $realtime - changed_at[i] < pbuf_sync_model_pkg::window_ns && $urandom_range(1, 0) == 1) begin
          mixed[i] = at_edge[i];
          pbuf_sync_model_pkg::resolved_old++;
        end
      end
    end
    at_edge = d;
    last_edge = $realtime;

    // The flop takes d in this time step, so the old bits are forced a
    // picosecond later and released at once: a released variable keeps its
    // value until the next edge assigns it.
    if (mixed !== d) begin
      #0.001;
      force pbuf_sync.stage1 = mixed;
      #0.001;
      release pbuf_sync.stage1;
    end
  end

endmodule

bind pbuf_sync pbuf_sync_model #(.WIDTH(WIDTH)) u_sync_model (.clk(clk), .d(d));
