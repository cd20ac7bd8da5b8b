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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress chain
# ig_in comes from the west neighbour's capture register: its clock-to-output
# and drive to the east pin at SS, plus the 12 um channel, come to about 150 ps.
set_input_delay {*}$outside -max 150 [get_ports {ig_in[*]}]
set_input_delay {*}$outside -min 30 [get_ports {ig_in[*]}]
# ig_out leaves our capture register: 600 ps outside leaves 208 ps from the
# clock pin to the east edge, the next slice's 150 ps plus margin for skew
# between neighbouring slices.
set_output_delay {*}$outside -max 600 [get_ports {ig_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ig_out[*]}]

# Combinational chains
# One cycle holds a launch register, up to four hops of 114 ps (slice plus
# channel on M6) and the capture at the top. A feed-through path gets its
# hop: input and output delays add up to 833.3 - 25 - 114 = 694 ps. An
# input that a register captures may have had three hops upstream, and an
# output that a register drives has three hops and the capture downstream,
# about 500 ps either way, so its partner port gets the remaining 194 ps.
set_input_delay {*}$outside -max 500 [get_ports {rd_in[*]}]
set_output_delay {*}$outside -max 194 [get_ports {rd_out[*]}]
set_input_delay {*}$outside -max 194 [get_ports {rt_in[*] er_in[*] fs_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {rt_out[*] er_out[*] fs_out[*]}]
set_input_delay {*}$outside -min 30 [get_ports {rd_in[*] rt_in[*] er_in[*] fs_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rd_out[*] rt_out[*] er_out[*] fs_out[*]}]

# Cluster port
# The cluster and its wire to the slice's outer edge take half the cycle.
set_input_delay {*}$outside -max 417 [get_ports {cl_rx_data[*] cl_rx_last cl_rx_valid cl_tx_ready}]
set_input_delay {*}$outside -min 20 [get_ports {cl_rx_data[*] cl_rx_last cl_rx_valid cl_tx_ready}]
set_output_delay {*}$outside -max 417 [get_ports {cl_tx_data[*] cl_tx_last cl_tx_valid cl_rx_ready}]
set_output_delay {*}$outside -min 0 [get_ports {cl_tx_data[*] cl_tx_last cl_tx_valid cl_rx_ready}]

# Reset, position and MBIST
# rst_n and mbist_run come from registers in the west column, and the
# slice's MBIST results go back there: half the cycle each way.
set_input_delay {*}$outside -max 417 [get_ports {rst_n mbist_run}]
set_input_delay {*}$outside -min 20 [get_ports {rst_n mbist_run}]
set_output_delay {*}$outside -max 417 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail}]
# slice_id is tied at the top, so it never switches. A small budget keeps
# its paths into the slot multiplexers timed without taking from the chains.
set_input_delay {*}$outside -max 100 [get_ports {slice_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {slice_id[*]}]

# Scan
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
