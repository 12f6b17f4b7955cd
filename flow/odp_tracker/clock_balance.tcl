# Tap balancing
# The builder's trees below the taps are one to three buffers deep, with the
# number of leaves in each column, so whole taps differ by up to 40 ps. Each
# tap is padded with small buffers behind its tap buffer until the mean
# arrival at its leaves lies within half a pad of the latest tap's, at the
# slow corner.
source [file join [file dirname [info script]] setup.tcl]

# A BUFx2 pad adds about 21 ps at the slow corner, and the first round takes
# it at 25.
set ::odp_pad_buffer BUFx2_ASAP7_75t_L
set pad_delay 25

set block [odp_block]

proc odp_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "clock balance: no clock arrival at [[$iterm getInst] getName]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# clock inputs of the leaf buffers and clock gates below a tap
proc odp_tap_leaves {tap} {
  set leaves {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clk_leaf* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        lappend leaves $iterm
      } elseif {[odp_is_buffer [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $leaves
}

proc odp_tap_means {taps} {
  # arrivals are read from the timing graph, which a worst slack brings up to date
  sta::worst_slack_cmd max
  set means {}
  foreach tap $taps {
    set sum 0.0
    set leaves [odp_tap_leaves $tap]
    foreach iterm $leaves {
      set sum [expr {$sum + [odp_arrival $iterm]}]
    }
    lappend means [expr {$sum / [llength $leaves]}]
  }
  return $means
}

set names {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set taps [lmap name [lsort -dictionary $names] {$block findInst $name}]

proc odp_pad_tap {tap name} {
  set block [odp_block]
  set output [$tap findITerm Y]
  set net [$output getNet]
  set pad_net [odb::dbNet_create $block ${name}_n]
  $output disconnect
  $output connect $pad_net
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::odp_pad_buffer] $name]
  [$pad findITerm A] connect $pad_net
  [$pad findITerm Y] connect $net
  lassign [$tap getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
}

# The first round pads each tap short of the latest tap's mean, with a pad
# taken at more than its delay. The second round measures the pads it placed
# and rounds to the nearest count, which leaves each tap within about half a
# pad (11 ps) of the target.
estimate_parasitics -placement
set means [odp_tap_means $taps]
set target [tcl::mathfunc::max {*}$means]
puts "clock balance: tap means [join [lmap mean $means {format %.0f $mean}] { }] ps, target [format %.0f $target] ps"
set pads 0
set added {}
foreach tap $taps mean $means {
  set count [expr {int(($target - $mean) / $pad_delay)}]
  for {set index 0} {$index < $count} {incr index} {
    odp_pad_tap $tap "[$tap getName]_pad$index"
  }
  lappend added $count
  incr pads $count
}

estimate_parasitics -placement
set before $means
set means [odp_tap_means $taps]
set gain 0.0
foreach count $added old $before new $means {
  set gain [expr {$gain + $new - $old}]
}
set step [expr {$pads > 0 ? $gain / $pads : $pad_delay}]
puts "clock balance: $pads pads, [format %.1f $step] ps each, tap means [join [lmap mean $means {format %.0f $mean}] { }] ps"
foreach tap $taps mean $means count $added {
  set more [expr {int(round(($target - $mean) / $step))}]
  for {set index 0} {$index < $more} {incr index} {
    odp_pad_tap $tap "[$tap getName]_pad[expr {$count + $index}]"
    incr pads
  }
}

estimate_parasitics -placement
set means [odp_tap_means $taps]
puts "clock balance: $pads pads, tap means [join [lmap mean $means {format %.0f $mean}] { }] ps"
