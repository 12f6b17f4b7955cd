# Scan chain walks and tracing, shared by the stitch and reorder steps

# Walk of {item x y} triples from the north west corner back to it: the
# north band west to east, then columns of the band's width east to west,
# down and up. An odd count of columns would end at the south, so the two
# eastern ones are then walked as one.
proc odp_comb {items band} {
  if {[llength $items] == 0} {
    return {}
  }
  set north [expr {[tcl::mathfunc::max {*}[lmap item $items {lindex $item 2}]] - $band}]
  set top {}
  set columns [dict create]
  foreach item $items {
    if {[lindex $item 2] > $north} {
      lappend top $item
    } else {
      dict lappend columns [expr {[lindex $item 1] / $band}] $item
    }
  }
  set keys [lsort -integer -decreasing [dict keys $columns]]
  if {[llength $keys] % 2 == 1 && [llength $keys] > 1} {
    set keys [lassign $keys east]
    dict lappend columns [lindex $keys 0] {*}[dict get $columns $east]
  }

  set order [lmap item [lsort -integer -index 1 $top] {lindex $item 0}]
  set down 1
  foreach key $keys {
    foreach item [lsort -integer [expr {$down ? "-decreasing" : "-increasing"}] -index 2 [dict get $columns $key]] {
      lappend order [lindex $item 0]
    }
    set down [expr {!$down}]
  }
  return $order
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

# Next stage of a chain from a net: the SI pin's flop or the scan output
# port, through buffers and inverters
proc odp_next_stage {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[odp_is_buffer $master] || [odp_is_inverter $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
