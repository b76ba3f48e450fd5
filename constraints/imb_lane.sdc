# Lane partition constraints

# Choose the mode
# Sign-off names the mode in SIGNOFF_MODE. Without it the file gives the merged mode, in which both
# clocks and every test input are live, so that placement, the tree and repair cover all four modes.
set mode merged
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift capture mbist merged}} {
  error "imb_lane.sdc: unknown mode $mode"
}

# Core clock
# Both clocks of the pin take -add, so that reading the file again after the tree leaves the other one
# and its port delays in place.
set mode_clocks {}
if {$mode ne "shift"} {
  create_clock -name clk -period 6.25 -add [get_ports clk]
  lappend mode_clocks clk
}

# Test clock, which the top's clock mux puts on the same pin while the chains shift
if {$mode in {shift merged}} {
  create_clock -name test_clk -period 25.0 -add [get_ports clk]
  lappend mode_clocks test_clk
}

# Separate the clocks of the merged mode
if {$mode eq "merged"} {
  # The two clocks share the pin only through the top's clock mux, which passes one at a time.
  set_clock_groups -physically_exclusive -group clk -group test_clk
}

# Margins
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Propagate clocks once the tree stands
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode settings
if {$mode in {func mbist}} {
  # Hold the scan controls off in the functional and memory test modes.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
if {$mode eq "capture"} {
  # Capture runs the functional paths in test mode, with the reset bypass and the SRAMs blocked.
  set_case_analysis 1 [get_ports test_mode]

  # Capture clocks with scan_en low.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Hold test mode while the chains shift. scan_en stays timed, since it switches between shift and
  # capture.
  set_case_analysis 1 [get_ports test_mode]

  # The tester holds the reset released while the chains shift.
  set_case_analysis 1 [get_ports rst_n]
}
if {$mode in {func capture mbist}} {
  # The tester holds scan_in still outside shift. Scan flops time their scan input whatever scan_en
  # is, so holding the port keeps the chains' first stage out of these modes.
  set_case_analysis 0 [get_ports scan_in*]
}
if {$mode eq "mbist"} {
  # Hold the engine's SRAM select, which it keeps high for the whole run. The wrappers' clock gates
  # then stay open and their read registers follow the BIST reads.
  set_case_analysis 1 [get_pins {u_mbist.bist_select$*/Q}]
}

# Drivers and loads
# Every input is driven by a buffer of the top and every output drives one, placed beside the pin.
# The partition's timing views are written without it, since the top's own buffer drives each pin
# there, and a driving cell of one corner's library would be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port groups
set lane_inputs [get_ports {in_data* in_slot* in_valid in_type}]
set lane_outputs [get_ports {out_data* out_slot* out_valid out_type}]
set top_inputs [get_ports {rst_n cfg_rsp_* mbist_start}]
set top_outputs [get_ports {flag* cfg_req_write cfg_req_addr* cfg_req_data* mbist_done mbist_fail* active}]
set wake_outputs [get_ports cfg_req_valid]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]

# Port budgets, counted from the mean clock arrival at the registers
# Each figure is the time that the top spends outside the pin, on its port budget or register and
# on its route.
source /opt/signoff/sdc.tcl
set add {}
foreach clock $mode_clocks {
  set outside [at_mean_arrival $clock]

  # Lane word from the top's west ports through the input buffer strip
  set_input_delay {*}$outside -max 3.2 {*}$add $lane_inputs
  set_input_delay {*}$outside -min 0.0 {*}$add $lane_inputs

  # Lane word to the top's lane register beside the east edge
  set_output_delay {*}$outside -max 2.0 {*}$add $lane_outputs
  set_output_delay {*}$outside -min 0.0 {*}$add $lane_outputs

  # Synchronized reset, responses and MBIST start from the top's registers
  set_input_delay {*}$outside -max 2.0 {*}$add $top_inputs
  set_input_delay {*}$outside -min 0.0 {*}$add $top_inputs

  # Flags, requests, MBIST status and activity to the top's registers
  set_output_delay {*}$outside -max 2.0 {*}$add $top_outputs
  set_output_delay {*}$outside -min 0.0 {*}$add $top_outputs

  # Request valid, which also opens the top's root clock gate about 1.2 ns ahead of its registers
  set_output_delay {*}$outside -max 3.2 {*}$add $wake_outputs
  set_output_delay {*}$outside -min 0.0 {*}$add $wake_outputs

  # Add the second clock of the merged mode beside the first
  set add -add_delay
}

# Scan ports, timed against the test clock
# The top leaves the tester 10 ns of each 25 ns cycle and spends up to 4 ns on its route between the
# south edge and the partition's pins, which leaves the partition's scan enable tree about 10.5 ns.
# test_mode is held in every sign-off mode and is timed only when merged.
if {$mode in {shift merged}} {
  set outside [at_mean_arrival test_clk]
  set_input_delay {*}$outside -max 14.0 $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max 14.0 $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# Bound scan_out outside shift
if {$mode in {func capture mbist}} {
  # The tester reads scan_out only while the chains shift, yet the last flop of each chain drives it
  # in every mode. One test clock period keeps the port timed without a functional budget.
  set_max_delay 25.0 -to $scan_outputs
}
