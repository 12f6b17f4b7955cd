# Timing repair on the detailed routes, before they are routed again
# The routed database is extracted, repaired at both corners on those
# parasitics, and the global routes follow the edits. Cells that
# repair leaves alone are locked, so only new and resized cells move. The
# design is then routed again in a session of its own (route_repair_drt.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_first.odb 5_1_grt.sdc
set block [ord::get_db_block]

proc odp_route_slack {what} {
  puts "route_repair: slack $what"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
odp_route_slack "as routed"

# The timing repair of the earlier stages ends by its iteration cap, and the
# routes move slack by tens of picoseconds either way, so repair runs again.
# The global router follows the edits from here on.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# Sign-off's extraction reads slews higher than OpenRCX does: on the same
# routes (run r22) it found 186 pins over the limit at SS where this repair
# saw 69. Slew and capacitance are therefore repaired to a margin below it
# (on the global routes of run r23, 631 pins lay over 270 ps and 4 over the limit).
repair_design -slew_margin $::env(ODP_ROUTE_SLEW_MARGIN) -cap_margin $::env(ODP_ROUTE_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ODP_ROUTE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(ODP_ROUTE_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Only new and resized cells are legalized; the rest are locked meanwhile.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# count of new, resized or moved cells
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "route_repair: $changed cells new, resized or moved, $removed removed"

# The router does not take the old wires as routes of their nets: with only
# the touched nets' wires removed (run r23) it routed every net again over
# the old wires and counted 4 million violations within its first pass. So
# every signal wire goes, and the whole design is routed again from the
# updated guides.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route_repair: wires of $destroyed nets removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb
