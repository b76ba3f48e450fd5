# Congestion report of a placed stage

check_routability -report_file $build/reports/place_congestion.rpt
