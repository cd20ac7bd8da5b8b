# Anhinga-PBUF top constraints (ps, fF), one file for the four modes

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
set clk_period 833.3
if {$mode eq "shift"} {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
create_clock -name tck -period 40000.0 [get_ports tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
switch -- $mode {
  shift   { set scan_enable 1; set test_enable 1 }
  capture { set scan_enable 0; set test_enable 1 }
  default { set scan_enable 0; set test_enable 0 }
}

# Shift holds scan_en and test_mode high, so the scan muxes select scan_in and every clock
# gate is forced open. Capture keeps test_mode high with scan_en low. Func and mbist hold
# both low, as the chip ties them in use.
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $test_enable [get_ports test_mode]

# mbist mode holds the same values as func. The wrappers' MBIST select is a register in
# each slice's controller, loaded from the top's mbist_run register, and both switch at
# speed on entry and exit. So the select is timed as data, with no case value, and both
# legs of every wrapper multiplexer are timed in func and mbist alike.

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The slices take the 5% above like any cell. Their timing views hold underated arcs
# (the slice's own derates change no value in them), and every arc that reaches a slice
# pin runs through standard cells and wire, which the slice derates by 5%. Its SRAMs'
# 10% stays inside the slice, on paths that end at its own registers.

# Drivers and loads
# A session that writes the timing views sets no_port_drivers, since the view
# would count the driver into every arc.
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Stream and cluster ports
set core_clock [at_mean_arrival clk]
set ingress [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tdest[*] s_axis_tvalid}]
set egress [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tdest[*] m_axis_tvalid}]
set cluster_in [get_ports {cl*_tx_ready cl*_rx_data[*] cl*_rx_last cl*_rx_valid}]
set cluster_out [get_ports {cl*_tx_data[*] cl*_tx_last cl*_tx_valid cl*_rx_ready}]
if {$mode ne "shift"} {
  set_input_delay {*}$core_clock -max 333 $ingress
  set_input_delay {*}$core_clock -min 0 $ingress
  set_output_delay {*}$core_clock -max 333 [get_ports s_axis_tready]
  set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

  set_output_delay {*}$core_clock -max 375 $egress
  set_output_delay {*}$core_clock -min 0 $egress
  set_input_delay {*}$core_clock -max 375 [get_ports m_axis_tready]
  set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

  set_input_delay {*}$core_clock -max 417 $cluster_in
  set_input_delay {*}$core_clock -min 0 $cluster_in
  set_output_delay {*}$core_clock -max 417 $cluster_out
  set_output_delay {*}$core_clock -min 0 $cluster_out
} else {
  # The budgets hold outside shift only. While the chains shift, the tester parks these
  # ports, so each is bounded to one shift period from or to its pin instead.
  set_max_delay $clk_period -from $ingress
  set_max_delay $clk_period -from [get_ports m_axis_tready]
  set_max_delay $clk_period -from $cluster_in
  set_max_delay $clk_period -to $egress
  set_max_delay $clk_period -to [get_ports s_axis_tready]
  set_max_delay $clk_period -to $cluster_out
}

# APB
set apb_clock [at_mean_arrival pclk]
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 5000 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# TAP
set tap_clock [at_mean_arrival tck]
set_input_delay {*}$tap_clock -max 20000 [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tms tdi}]

# tdo leaves on the falling edge of tck, and the chip's TAP network retimes it on the
# falling edge one period later, so its 20 ns budget is taken against that edge.
set_output_delay {*}$tap_clock -clock_fall -max 20000 [get_ports tdo]
set_output_delay {*}$tap_clock -clock_fall -min 0 [get_ports tdo]

# Scan
# The scan ports have no budget of their own, so each is bounded from or to its pin in
# every mode, with the clk pin's edge as time 0. The tester drives scan_in from 1 ns to
# 4 ns after a rising edge and strobes scan_out from 6 ns after an edge until 0.2 ns
# after the next one. The minimum bounds give the hold side of that window. Outside
# shift, scan_en holds the chains off their scan inputs and the bounds only keep the
# ports timed.
set_max_delay 6000 -from [get_ports {scan_in[*]}]
set_min_delay -1000 -from [get_ports {scan_in[*]}]
set_max_delay 6000 -to [get_ports {scan_out[*]}]
set_min_delay 200 -to [get_ports {scan_out[*]}]

# Outside shift, scan_en is 0, and a slice's scan_in then reaches no register: the
# slice's equivalence check, made at scan_en = 0 against RTL that never reads
# scan_in, proves it. The slice's timing view cannot carry the case value, so it
# would time the half-cycle hop from each lockup latch into scan_in in every mode.
# Each numbered lockup latch drives only its slice's scan_in, so the exception
# names the latches alone, which holds in the flat netlists too. Before the
# chains are stitched there is no latch, and the scan inputs then run from the
# ports, whose bound above keeps them timed.
set lockups {}
foreach latch [get_cells -quiet scan_lockup_*] {
  if {[get_full_name $latch] ne "scan_lockup_apb"} {
    lappend lockups $latch
  }
}
if {$mode ne "shift" && [llength $lockups] > 0} {
  set_false_path -from $lockups
}

# Clock domain crossings
# Each crossing is bounded to one core period, measured without clock latency, so the
# synchronized toggle never overtakes the data it qualifies. Hold is not checked because
# the receiving side samples through a synchronizer or reads held data.

# APB request toggle and held address, write data and direction into the core
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# APB acknowledge toggle and held read data and error back to pclk
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# TAP MBIST start toggle into the core
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# MBIST status, static while the TAP captures it
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Resets
# rst_n and presetn are asserted asynchronously and released through reset synchronizers
# in their own domains, so each keeps a bound of one period of that domain and no hold check.
set_max_delay $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000.0 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# trst_n clears the TAP flops directly on both tck edges, as 1149.1 allows, so it is
# bounded to half a tck period rather than timed against one edge.
set_max_delay 20000.0 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
