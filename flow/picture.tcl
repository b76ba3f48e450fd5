# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {$::env(LANE_LEF) ne ""} {
  read_lef $::env(LANE_LEF)
}
read_def $::env(DEF)

# Show cells and macros, with only the named grid layers over them
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer [expr {$layer in $::env(PICTURE_LAYERS)}]]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -width 2400 {*}$options $::env(PICTURE)
