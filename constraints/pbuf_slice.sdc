# pbuf_slice constraints, in ps and fF

# Mode
# Sign-off names the mode. The layout flow times func with scan_en and
# test_mode left free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Core clock
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 833.3
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_128x64}]

# Test mode
switch $mode {
  func - mbist {
    # Functional and MBIST modes run with scan and test control low.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Scan shift holds the chains connected and every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # At-speed capture: functional data path, clock gates held open.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# Port drivers and loads
# A session that writes the timing views sets no_port_drivers, so that the
# driver of the clock port is not counted into every arc of the view.
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# A chain output drives its neighbour's input pin across the 10 um channel with
# no repeater, and the neighbour's first gate allows about 250 ps of slew, so
# the output buffers are sized for 120 ps. The scan outputs get the same limit:
# one of them ran from its last scan flop across the slice, and the top read
# 504 ps of slew at that pin.
set_max_transition 120 [get_ports {ig_out[*] rd_out[*] rt_out[*] er_out[*] fs_out[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress chain
# The hop runs from our capture register to the next slice's, so the two
# budgets share one cycle: 833.3 - 25 = 808 ps, less about 10 ps for the
# 12 um channel and 12 ps for skew between neighbouring slices. The
# register sits near the middle of the slice, where its own fan-out lies,
# with about 70 um to either edge. The output side also carries the
# clock-to-output and the input side only the setup, so ig_out gets 408 ps
# inside the slice (400 outside) and ig_in 378 ps (430 outside), and
# 400 + 430 = 808 + 22.
set_input_delay {*}$outside -max 430 [get_ports {ig_in[*]}]
set_input_delay {*}$outside -min 30 [get_ports {ig_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {ig_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ig_out[*]}]

# Combinational chains
# A row's chain cycle holds the launch register and its column wire, up to
# four hops of 114 ps (slice plus channel on M6), the capture, 25 ps of
# uncertainty, 85 ps of skew between slice and top leaves and 5% OCV: about
# 790 ps of 833.3, with 43 ps to spare.
#
# These budgets count from the slice's mean clock arrival, and a
# feed-through path meets that reference at both ends with no pessimism
# removal between them. The late and early derates on the slice's own tree
# (about 290 ps at SS) therefore cost every feed-through about 44 ps that
# the row's own path never sees, since the chain passes the slice without a
# register. We give it the row's spare: input and output delays of a
# feed-through add up to 833.3 - 25 - 114 - 44 = 650 ps. An input that a
# register captures may have had three hops upstream, and an output that a
# register drives has three hops and the capture downstream, 478 ps either
# way, so its partner port gets the remaining 172 ps.
set_input_delay {*}$outside -max 478 [get_ports {rd_in[*]}]
set_output_delay {*}$outside -max 172 [get_ports {rd_out[*]}]
set_input_delay {*}$outside -max 172 [get_ports {rt_in[*] er_in[*] fs_in[*]}]
set_output_delay {*}$outside -max 478 [get_ports {rt_out[*] er_out[*] fs_out[*]}]
set_input_delay {*}$outside -min 30 [get_ports {rd_in[*] rt_in[*] er_in[*] fs_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rd_out[*] rt_out[*] er_out[*] fs_out[*]}]

# Cluster port
# The cluster and its wire to the top's port take half the cycle (417 ps).
# The slice gives the top another 130 ps: its port budget counts from the
# top's mean register arrival, about 850 ps at SS, of which the slice's clock
# pin shares only the trunk, and the derate over the rest cost the top's
# cluster ports up to 126 ps when the slice took the whole 416 ps.
set_input_delay {*}$outside -max 547 [get_ports {cl_rx_data[*] cl_rx_last cl_rx_valid cl_tx_ready}]
# For hold the same derate works the other way: at FF the top's port buffer
# reaches the slice pin about 6 ps before the slice's mean register arrival
# once the top's tree to the slice pin is derated, so the slice pads its own
# short paths from a minimum of -10 ps. With 20 ps here the top padded the
# shared pin instead, and its hold buffers then sat on the slice's longer
# paths from the same pin, which missed setup at SS by up to 42.6 ps.
set_input_delay {*}$outside -min -10 [get_ports {cl_rx_data[*] cl_rx_last cl_rx_valid cl_tx_ready}]
set_output_delay {*}$outside -max 547 [get_ports {cl_tx_data[*] cl_tx_last cl_tx_valid cl_rx_ready}]
set_output_delay {*}$outside -min 0 [get_ports {cl_tx_data[*] cl_tx_last cl_tx_valid cl_rx_ready}]

# Reset, position and MBIST
# rst_n comes from the top's reset register for this slice and mbist_run from
# the top's MBIST sequencer, which also takes the slice's MBIST results. Each
# leg crosses the channel to a top register, so it gets half the cycle.
set_input_delay {*}$outside -max 417 [get_ports {rst_n mbist_run}]
set_input_delay {*}$outside -min 20 [get_ports {rst_n mbist_run}]
set_output_delay {*}$outside -max 417 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail}]
# slice_id is tied at the top, so it never switches. It keeps a small
# input budget, and a second cycle for setup so that its decode never
# sets the placement or sizing of the slot multiplexers that the chains
# pass through.
set_input_delay {*}$outside -max 100 [get_ports {slice_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {slice_id[*]}]
# Static strap from the top: two cycles for setup
set_multicycle_path 2 -setup -from [get_ports {slice_id[*]}]
# Hold stays at the launch edge
set_multicycle_path 1 -hold -from [get_ports {slice_id[*]}]

# Scan
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
