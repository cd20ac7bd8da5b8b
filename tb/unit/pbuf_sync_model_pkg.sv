// Settings and counts of the synchronizer model
`timescale 1ns / 1ps

package pbuf_sync_model_pkg;

  // settings, written by a test
  bit  enable = 1'b0;
  real window_ns = 1.0e9;
  real watch_period_ns = 0.0;

  // what the models saw
  int unsigned bound = 0;
  int unsigned watched = 0;
  int unsigned resolved_old = 0;
  realtime     watched_change = -1.0;

endpackage
