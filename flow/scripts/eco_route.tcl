# ECO route: the nets that the edit touched get new global routes, with the rest of the
# routing kept; the detailed route, fill and the final views follow in eco_route_detail.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_edit.odb 5_9_eco_edit.sdc
source [file join [file dirname [info script]] fastroute.tcl]
set block [ord::get_db_block]

# Nets that the edit's sweep left without any pin keep their old wires, and the detailed router
# then reports those floating pieces as violations that no pass clears (the eco variant's
# first route ended with 3 on one such net). They are removed, wire and all, before the route;
# eco_dead_nets.tcl checks again after it.
set pinless 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  incr pinless
}
puts "eco_route: $pinless nets without pins removed before the route"

set stream [open $::env(RESULTS_DIR)/5_9_eco_edit.nets]
set names [split [string trim [read $stream]] "\n"]
close $stream

# Wires of a database written after extract_parasitics
# The extraction rewrites each wire as one path that runs on through its vias. The detailed
# router reads every segment of such a path on the layer the path began on, so it finds the old
# wires broken and shorted and routes everything again. These wires are split back into one
# path per segment and per via, as the router writes them. The min-area patches that the
# extraction dropped are not restored; the router adds them again.
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
set split 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set pieces {}
  set through_via 0
  set patched 0
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set rule NULL
      set last {}
      set after_via 0
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint_ext]
      } else {
        set point [$decoder getPoint]
      }
      if {$last ne {} && [lrange $last 0 1] ne [lrange $point 0 1]} {
        lappend pieces [list $layer $type $rule $last $point]
      }
      set last $point
      set through_via [expr {$through_via || $after_via}]
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [list addTechVia [$decoder getTechVia]]
      } else {
        set via [list addVia [$decoder getVia]]
      }
      lappend pieces [list $layer $type $rule $last $via]
      set layer [$decoder getLayer]
      set through_via [expr {$through_via || $after_via}]
      set after_via 1
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set patched 1
    }
  }
  if {!$through_via} {
    continue
  }
  if {$patched} {
    error "eco_route: [$net getName] has a patch on a path through vias"
  }
  odb::dbWire_destroy $wire
  $encoder begin [odb::dbWire_create $net]
  foreach piece $pieces {
    lassign $piece layer type rule from to
    if {$rule eq "NULL"} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    foreach point [list $from $to] {
      if {[lindex $point 0] in {addVia addTechVia}} {
        $encoder {*}$point
      } else {
        $encoder addPoint {*}$point
      }
    }
  }
  $encoder end
  incr split
}
puts "eco_route: $split wires split at their vias"

# Only the nets of the edit are routed. global_route -start_incremental and -end_incremental
# route nothing in a session that did not make the edit, so the new nets would have no guides
# and the detailed router would leave them open.
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  grt::add_net_to_route $net
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set unguided 0
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    puts "eco_route: $name has no guides"
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco_route: $unguided nets of the edit have no guides"
}
puts "eco_route: [llength $names] nets routed again, $destroyed of them had wires"

# Every other net keeps its wires and its guides. A net with wires and no guides is kept as
# routed even where it meets a new cell, and the router cannot mend that: with the guides of the
# other nets cleared, ECO 2's route on r23 stalled at 234 to 260 violations from its third pass
# on (run record e06). With the guides kept, the route repair's incremental route of r25 took
# up 147 of the 112,555 kept nets and reached 0. ODP_ECO_CLEAR_GUIDES=1 clears them as before.
if {[env_var_equals ODP_ECO_CLEAR_GUIDES 1]} {
  set edited [dict create]
  foreach name $names {
    dict set edited $name 1
  }
  set unguided_old 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $edited [$net getName]] && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr unguided_old
    }
  }
  puts "eco_route: guides of $unguided_old other nets cleared"
}

# The detailed route runs in sessions of its own (eco_route_detail.tcl), since it may have to
# start again with more nets unrouted (DRT-1231); this database is where each attempt starts.
orfs_write_db $::env(RESULTS_DIR)/5_10_eco_route_pre.odb
