# Lane partition synthesis

set netlist [lindex $argv 0]
set reports [lindex $argv 1]
file mkdir $reports
puts "synthesis: imb_lane into $netlist"

# Libraries, slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Keep out cells that the layout places itself
# Scan flops replace the plain ones after the floorplan, delay cells are for hold repair alone, and the
# platform bars the double-drive reset flop.
set_dont_use {
  sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2
}

# Free the scan clock gate, which the library bars and the clock_gate wrapper instantiates
unset_dont_use sg13g2_slgcp_1

set_thread_count 4

# Sources
read_rtl -top imb_lane [lrange $argv 2 end]

# Keep the units apart, so that cells count per unit and registers keep their names
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers

# Constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff constraints/imb_lane.sdc

# Keep the inner stages for the equivalence checker
synthesize -effort medium -stages $reports/stages
report_results
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
write_register_record -flat $reports/registers.tsv
write_netlist -flat -paths $netlist
puts "synthesis: wrote $netlist"
