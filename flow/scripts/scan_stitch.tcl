# Scan chains stitched by location after global placement
# Each chain stays in one clock domain, so no lockup latch is needed. The core
# flops are cut into vertical slices of equal count, one chain a slice, west
# to east, and each slice is walked in a serpentine of 5.4 um bands from the
# north edge down. SDFH has only QN, so every chain inverts from flop to flop.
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

set chain 0
set report {}
dict for {port count} $::odp_scan_chains {
  if {![dict exists $flops $port]} {
    error "scan_stitch: no scan flops on $port"
  }
  set members [lsort -integer -index 1 [dict get $flops $port]]
  set total [llength $members]

  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]

    # serpentine walk of the slice, north band first
    set rows [dict create]
    foreach member [lrange $members $first $last] {
      set row [expr {-([lindex $member 2] / $band)}]
      dict lappend rows $row $member
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
      foreach member [lsort -integer $direction -index 1 [dict get $rows $row]] {
        lappend order [lindex $member 0]
      }
      set eastward [expr {!$eastward}]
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

    set previous [odp_port_input_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    odp_connect_scan_out [$block findBTerm "scan_out\[$chain\]"] $previous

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
