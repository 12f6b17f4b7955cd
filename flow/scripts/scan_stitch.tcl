# Scan chains stitched by location after global placement
# Each chain stays in one clock domain, so no lockup latch is needed. The core
# flops are cut into vertical slices of equal count, one chain a slice, west
# to east. A chain starts at the flop of its slice nearest its scan_in pin and
# ends at the one nearest its scan_out pin. Both lie near the slice's north
# west corner, below the scan pins, so the flops between are walked in a comb
# that leaves and comes back there: the north band west to east, then 5.4 um
# columns east to west, down and up. SDFH has only QN, so every chain inverts
# from flop to flop.
source [file join [file dirname [info script]] .. odp_tracker setup.tcl]

set block [odp_block]
set band [odp_dbu 5.4]

# scan flops by clock port
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [odp_clock_port [$inst findITerm CLK]]
  if {![dict exists $::odp_scan_chains $port]} {
    error "scan_stitch: [$inst getName] is clocked from $port, which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}

# Net that a port drives, past the port buffer if there is one
proc odp_port_input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [odp_block] [$bterm getName]]
    $bterm connect $net
    return $net
  }
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[odp_is_buffer [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Hang a scan output on a chain's last net, in place of its tie cell
proc odp_connect_scan_out {bterm net} {
  set port_net [$bterm getNet]
  set tie_net $port_net
  set target_iterm ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [odp_is_buffer [[$inst getMaster] getName]]} {
        set target_iterm [$inst findITerm A]
        set tie_net [$target_iterm getNet]
      }
    }
  }
  if {$target_iterm eq ""} {
    if {$port_net ne "NULL"} {
      $bterm disconnect
    }
    $bterm connect $net
  } else {
    $target_iterm connect $net
  }

  # drop the tie cell once it drives nothing
  if {$tie_net ne "NULL" && $tie_net ne $net} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# Slice member {inst x y} nearest a port, leaving out the excluded ones
proc odp_nearest_member {members bterm exclude} {
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach member $members {
    lassign $member inst x y
    if {$inst in $exclude} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $member
      set best_distance $distance
    }
  }
  return $best
}

set chain 0
set report {}
dict for {port count} $::odp_scan_chains {
  if {![dict exists $flops $port]} {
    error "scan_stitch: no scan flops on $port"
  }
  set members [lsort -integer -index 1 [dict get $flops $port]]
  set total [llength $members]

  for {set slice 0} {$slice < $count} {incr slice} {
    set slice_members [lrange $members [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # ends: a chain must not end on a synchronizer's first stage
    set head [lindex [odp_nearest_member $slice_members $scan_in {}] 0]
    set exclude [list $head]
    foreach member $slice_members {
      if {[regexp $::odp_sync_first_stage [[lindex $member 0] getName]]} {
        lappend exclude [lindex $member 0]
      }
    }
    set tail [lindex [odp_nearest_member $slice_members $scan_out $exclude] 0]
    if {$tail eq ""} {
      error "scan_stitch: chain $chain has no flop to end on"
    }

    set rest {}
    foreach member $slice_members {
      if {[lindex $member 0] ni [list $head $tail]} {
        lappend rest $member
      }
    }
    set order [list $head {*}[odp_comb $rest $band] $tail]

    set previous [odp_port_input_net $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    odp_connect_scan_out $scan_out $previous

    lappend report [format "chain %d %s %d %s %s" $chain $port [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }
}

if {$chain != [llength [odp_ports {scan_in*}]]} {
  error "scan_stitch: stitched $chain chains for [llength [odp_ports {scan_in*}]] scan inputs"
}
puts [join $report "\n"]

# port buffers and the test control trees
source [file join [file dirname [info script]] scan_buffers.tcl]
