# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Hold scan enable and scan data low until the chains are stitched
# Repair splits the one tie into local ties once the flops are placed.
set tie_master [$db findMaster sg13g2_tielo]
set tie_inst [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie_inst findITerm L_LO] connect $tie_net

# Replace each flop by its scan twin under the same name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $tie_net
  [$scan_inst findITerm SCD] connect $tie_net
  incr swapped
}

puts "Swapped $swapped flops for scan flops"
