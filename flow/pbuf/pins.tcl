# Pins: stream, control and test on the west and east edges, cluster ports over their slices

set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set middle [expr {$die_height / 2}]

# Clock at the middle of the west edge, facing the trunk to the die centre
place_pin -pin_name clk -layer M4 -location [list 0 $middle] -pin_size {0.4 0.024}

# West edge: ingress around the clock, APB above, TAP, resets and test below
set_io_pin_constraint -region left:[expr {$middle - 110}]-[expr {$middle + 110}] \
  -pin_names {s_axis_* rst_n}
set_io_pin_constraint -region left:[expr {$middle + 120}]-[expr {$middle + 180}] \
  -pin_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
set_io_pin_constraint -region left:[expr {$middle - 180}]-[expr {$middle - 120}] \
  -pin_names {tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out*}

# East edge: egress
set_io_pin_constraint -region right:[expr {$middle - 120}]-[expr {$middle + 120}] \
  -pin_names {m_axis_*}

# Cluster ports on the outer edge of their own slice, north row 0..3, south row 4..7
for {set cluster 0} {$cluster < 8} {incr cluster} {
  set box [[$block findInst u_slice$cluster] getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set edge [expr {$cluster < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -region $edge:$x0-$x1 -pin_names "cl${cluster}_*"
}
