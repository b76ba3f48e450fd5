# Top-level constraints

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
  error "imb.sdc: unknown mode $mode"
}

# Core clock
set mode_clocks {}
if {$mode ne "shift"} {
  create_clock -name clk -period 6.25 [get_ports clk]
  lappend mode_clocks clk
}

# Test clock
if {$mode in {shift merged}} {
  create_clock -name test_clk -period 25.0 [get_ports test_clk]
  lappend mode_clocks test_clk
}

# Separate the clocks of the merged mode
if {$mode eq "merged"} {
  # Both clocks reach the registers only through the clock mux, which passes one at a time.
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
  # Hold the scan controls off in the functional and memory test modes, so the clock mux passes clk.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
if {$mode eq "capture"} {
  # Capture runs the functional paths in test mode, with the reset bypass and the SRAMs blocked.
  set_case_analysis 1 [get_ports test_mode]

  # Capture clocks with scan_en low, so the clock mux passes clk.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode in {func capture mbist}} {
  # Hold test_clk outside shift. The clock mux passes clk alone there, so test_clk reaches no
  # register.
  set_case_analysis 0 [get_ports test_clk]

  # The tester holds scan_in still outside shift. Scan flops time their scan input whatever scan_en
  # is, so holding the port keeps the chains' first stage out of these modes.
  set_case_analysis 0 [get_ports scan_in*]
}
if {$mode eq "shift"} {
  # Hold test mode while the chains shift. scan_en stays timed, since it switches between shift and
  # capture.
  set_case_analysis 1 [get_ports test_mode]

  # Hold the clock mux on test_clk. The clock controller stops both clocks while scan_en changes, so
  # the select never moves under a running test_clk.
  set_case_analysis 1 [get_pins u_clock_mux.u_cell/S]

  # Hold clk, which the clock mux keeps from every register while the chains shift.
  set_case_analysis 0 [get_ports clk]

  # The tester holds the reset released while the chains shift.
  set_case_analysis 1 [get_ports rst_n]
}
if {$mode eq "mbist"} {
  # Hold the memory test start, which the top keeps high for the whole run. Every partition's engine
  # then owns its SRAMs and the partitions' root gates stay open.
  set_case_analysis 1 [get_pins {u_registers.mbist_start$*/Q}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port groups
set lane_inputs [get_ports {in_data* in_slot* in_valid* in_type*}]
set lane_outputs [get_ports {out_data* out_slot* out_valid* out_type*}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]

# Lane ports, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set add {}
foreach clock $mode_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 2.8 {*}$add $lane_inputs
  set_input_delay {*}$outside -min 0.0 {*}$add $lane_inputs
  set_output_delay {*}$outside -max 2.5 {*}$add $lane_outputs
  set_output_delay {*}$outside -min 0.0 {*}$add $lane_outputs

  # Add the second clock of the merged mode beside the first
  set add -add_delay
}

# Scan ports, timed against the test clock
# The tester drives and strobes them within 10 ns of each 25 ns cycle, which leaves 15 ns for the
# route between the south edge and the farthest partition. test_mode is held in every sign-off mode
# and is timed only when merged.
if {$mode in {shift merged}} {
  set outside [at_mean_arrival test_clk]
  set_input_delay {*}$outside -max 10.0 $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max 10.0 $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# Bound scan_out outside shift
if {$mode in {func capture mbist}} {
  # The tester reads scan_out only while the chains shift, yet the last flop of each chain drives it
  # in every mode. One test clock period keeps the port timed without a functional budget.
  set_max_delay 25.0 -to $scan_outputs
}

# Asynchronous reset
if {$mode ne "shift"} {
  # Bound the reset by one clock period, from the pin to the synchronizer and, in capture, through
  # its bypass to every register. In the functional modes its release is timed from the
  # synchronizer's last stage.
  set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_n]

  # Leave out hold on the reset pin, whose assertion has no clock to hold against.
  set_false_path -hold -from [get_ports rst_n]
}
