# Scan chains stitched again once the clock tree is built
# Stitched by location alone, a chain hops between leaf nets of the tree at
# nearly every flop, and each hop is a flop-to-flop path with no logic that
# needs hold buffers at the fast corner. Each chain keeps its slice of the
# core, but its flops are now taken leaf net by leaf net, so that most shift
# paths start and end on one leaf.
source [file join [file dirname [info script]] .. odp_tracker setup.tcl]

set block [odp_block]
set band [odp_dbu 5.4]

# scan flops by clock port, with their leaf net
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set port [odp_clock_port $clock_pin]
  if {![dict exists $::odp_scan_chains $port]} {
    error "scan_reorder: [$inst getName] is clocked from $port, which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y [[$clock_pin getNet] getName]]
}

# serpentine order of {item x y} triples, north band first
proc odp_serpentine {items band} {
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {-([lindex $item 2] / $band)}] $item
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $direction -index 1 [dict get $rows $row]] {
      lappend order [lindex $item 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc odp_scan_input_net {bterm} {
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[odp_is_buffer [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The scan output keeps its port buffer, if it has one, and only its input moves.
proc odp_scan_output_pin {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [odp_is_buffer [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  return ""
}

set chain 0
set report {}
dict for {port count} $::odp_scan_chains {
  set members [lsort -integer -index 1 [dict get $flops $port]]
  set total [llength $members]

  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]

    # leaf nets of the slice, walked in a serpentine of their centres
    set leaves [dict create]
    foreach member [lrange $members $first $last] {
      dict lappend leaves [lindex $member 3] $member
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
    foreach leaf [odp_serpentine $centres $band] {
      lappend order {*}[odp_serpentine [dict get $leaves $leaf] $band]
    }

    # a chain must not end on a synchronizer's first stage
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [regexp $::odp_sync_first_stage [[lindex $order $tail] getName]]} {
      incr tail -1
    }
    if {$tail < [llength $order] - 1} {
      set keep [lindex $order $tail]
      set order [linsert [lreplace $order $tail $tail] end $keep]
    }

    set previous [odp_scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
    set hops 0
    set leaf ""
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      set next_leaf [[[$inst findITerm CLK] getNet] getName]
      if {$next_leaf ne $leaf} {
        incr hops
        set leaf $next_leaf
      }
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set out_pin [odp_scan_output_pin $out]
    if {$out_pin eq ""} {
      $out disconnect
      $out connect $previous
    } else {
      $out_pin connect $previous
    }

    lappend report [format "scan_reorder: chain %d %s %d flops on %d leaf nets" $chain $port [llength $order] $hops]
    incr chain
  }
}
if {$chain != [llength [odp_ports {scan_in*}]]} {
  error "scan_reorder: stitched $chain chains for [llength [odp_ports {scan_in*}]] scan inputs"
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
