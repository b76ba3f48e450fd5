# Repair on extracted routes

# Repair setup and hold on the extracted wires, route the changes and extract again
# Detailed routing took up to 0.25 ns from paths through long wires that global routing had met. The
# setup margin covers sign-off's slow-corner wires, which are about 11% over the nominal ones read
# here. On the partition's window update they took 0.18 ns where a weak gate drives a long wire with
# a slew of 1 ns, so the margin is 0.2 ns.
repair_routed_timing -setup_margin 0.2 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules]

# Count what the router's checker finds after the repair
drt::check_drc -output_file $build/reports/route_drc_check.rpt
