# Timing repair on the detailed routes, and global routes for the nets that it changed
# The database is the first detailed route as written, without extraction; its parasitics
# come from route_repair_extract.tcl. Only the nets of new, resized or moved cells and the
# nets whose connections changed lose their wires and get new global routes; the detailed
# route of those nets follows in route_repair_detail.tcl. Every other net keeps its wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_first.odb 5_1_grt.sdc
source [file join [file dirname [info script]] fastroute.tcl]
set block [ord::get_db_block]

proc odp_route_slack {what} {
  puts "route_repair: slack $what"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

proc odp_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# parasitics
# Read alone, the SPEF leaves the resizer without a parasitics source (EST-0027, wire load
# models). The placement estimate gives it one, and the SPEF then replaces it on every net as
# routed. The global routes are no source here: those kept in the database miss pins of nets
# connected after global route (EST-0026), and the resizer stops with RSZ-0074 on such a net.
# Note that a net split by a new buffer can keep its SPEF network with the new pin left out,
# so the repair's own slack is an estimate; the slack after the route comes from extraction.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_first.spef
}
odp_route_slack "as routed"

# cells and connections before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [odp_net_pins $net]
  }
}

# The resizer removes the wires of every net that it edits and does not put them back when
# it takes a move back; in a trial 102 nets that the repair left unchanged lost their wires
# that way. The wires are therefore held apart from their nets until the repair is done.
set wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    dict set wires [$net getName] $wire
    $wire detach
  }
}

# The timing repair of the earlier stages ends by its iteration cap, and the
# routes move slack by tens of picoseconds either way, so repair runs again.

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

# new, resized or moved cells
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set changed_insts $name $inst
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "route_repair: [dict size $changed_insts] cells new, resized or moved, $removed removed"

# Nets to route again: those on a changed cell, and those whose connections changed (pin
# swaps, removed buffers), which no cell comparison shows. Every other net gets its wires back.
set changed_nets [dict create]
dict for {name inst} $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [odp_net_pins $net])} {
    dict set changed_nets $name $net
  }
}

# Held wires go back to their nets, so that those of changed nets are destroyed with the
# net's wire below; a wire destroyed without a net warns (ODB-0062), as for removed nets.
set restored 0
dict for {name wire} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    odb::dbWire_destroy $wire
    continue
  }
  $wire attach $net
  if {![dict exists $changed_nets $name]} {
    incr restored
  }
}
set changed_nets [dict values $changed_nets]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_repair: [llength $changed_nets] nets to route again, $restored nets keep their wires"

# Global routes for the changed nets alone; every other net keeps its guides.
foreach net $changed_nets {
  grt::add_net_to_route $net
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
set unguided 0
foreach net $changed_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    puts "route_repair: [$net getName] has no guides"
    incr unguided
  }
}
if {$unguided > 0} {
  error "route_repair: $unguided changed nets have no guides"
}

# The detailed route runs in sessions of its own (route_repair_detail.tcl), since it may have
# to start again with more nets unrouted (DRT-1231); this database is where each attempt starts.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair_pre.odb
