# Router's rule check of a routed database

source flow/settings.tcl

read_db $::env(CHECK_DB)
file mkdir [file dirname $::env(CHECK_REPORT)]

# Check as the router does, then with the pairs of fixed shapes that it leaves out
detailed_route -check_only -output_drc $::env(CHECK_REPORT)
drt::check_drc -output_file [file rootname $::env(CHECK_REPORT)]_cells.rpt
