# Scan chains stitched again once the clock tree is built
# Stitched by location alone, a chain hops between leaf nets of the tree at
# nearly every flop, and each hop is a flop-to-flop path with no logic that
# needs hold buffers at the fast corner. Each chain keeps its flops, and its
# first and last flop stay in place, since placement has repeated their
# wires to the scan pins. The flops between are taken leaf net by leaf net,
# so that most shift paths start and end on one leaf.
source [file join [file dirname [info script]] .. odp_tracker setup.tcl]

set block [odp_block]
set band [odp_dbu 5.4]

set chain 0
set report {}
set total_flops 0
foreach scan_in [odp_ports {scan_in*}] {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # the chain as it stands
  set stages {}
  set seen [dict create]
  set next [odp_next_stage [$scan_in getNet]]
  while {[llength $next] == 1 && [lindex $next 0] ne $scan_out} {
    set inst [lindex $next 0]
    if {[dict exists $seen $inst]} {
      error "scan_reorder: chain $chain comes back to [$inst getName]"
    }
    dict set seen $inst 1
    lappend stages $inst
    set next [odp_next_stage [[$inst findITerm QN] getNet]]
  }
  if {$next ne [list $scan_out] || [llength $stages] < 2} {
    error "scan_reorder: chain $chain from [$scan_in getName] does not reach [$scan_out getName] ([llength $stages] flops)"
  }
  set head [lindex $stages 0]
  set tail [lindex $stages end]
  if {[regexp $::odp_sync_first_stage [$tail getName]]} {
    error "scan_reorder: chain $chain ends on the synchronizer stage [$tail getName]"
  }

  # leaf nets of the flops between, walked in a comb of their centres
  set leaves [dict create]
  foreach inst [lrange $stages 1 end-1] {
    lassign [$inst getLocation] x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }
  set centres {}
  dict for {leaf group} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set size [llength $group]
    lappend centres [list $leaf [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  }
  set order {}
  foreach leaf [odp_comb $centres [expr {2 * $band}]] {
    lappend order {*}[odp_serpentine [dict get $leaves $leaf] $band]
  }
  lappend order $tail

  # The head keeps its scan input and the tail its scan output.
  set previous [[$head findITerm QN] getNet]
  set hops 1
  set leaf [[[$head findITerm CLK] getNet] getName]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set next_leaf [[[$inst findITerm CLK] getNet] getName]
    if {$next_leaf ne $leaf} {
      incr hops
      set leaf $next_leaf
    }
  }

  set port [odp_clock_port [$head findITerm CLK]]
  lappend report [format "scan_reorder: chain %d %s %d flops on %d leaf nets, %s to %s" \
    $chain $port [llength $stages] $hops [$head getName] [$tail getName]]
  incr total_flops [llength $stages]
  incr chain
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$total_flops != $scan_flops} {
  error "scan_reorder: the chains hold $total_flops of $scan_flops scan flops"
}
puts [join $report "\n"]

# Buffers that the old chains left driving nothing are removed.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![odp_is_buffer $master] && ![odp_is_inverter $master]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "scan_reorder: removed $removed buffers that drove nothing"
