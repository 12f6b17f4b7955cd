# Scan port buffers and the buffer trees of the test controls
# Sourced after the chains are stitched and again after the clock tree's
# timing repair. Both parts rebuild what they find, so a second pass only
# redoes the trees.
source [file join [file dirname [info script]] .. odp_tracker setup.tcl]

set block [odp_block]
set core [$block getCoreArea]

# Port buffers
# buffer_ports passes over inputs that case analysis holds (scan_mode) and
# over ports that are unconnected or tied when it runs (scan_in, scan_out),
# so every scan port gets its buffer here: a port net must meet exactly one
# buffer and nothing else. Each buffer stands at its pin. Placed at its flop
# instead, an output's buffer leaves the long wire of an eastern chain to the
# pin unrepeated, because a port has no slew limit for repair to meet
# (scan_out[6] then missed setup by 315 ps at placement, run r14).
set unbuffered {}
foreach bterm [odp_ports {scan_en scan_mode scan_in* scan_out*}] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan_buffers: [$bterm getName] is unconnected"
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![odp_is_buffer [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend unbuffered $bterm
  }
}

# The stitch has changed nets since parasitics were last estimated, and the
# resizer's commands refuse to run on that state (EST-0104).
if {[llength $unbuffered] > 0} {
  estimate_parasitics -placement
}
set inset [odp_dbu 1.0]
foreach bterm $unbuffered {
  set box [$bterm getBBox]
  set x [odp_um [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]]
  set y [odp_um [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]]
  set name [string map {[ _ ] {}} [$bterm getName]]_port
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list $x $y] -buffer_name $name
  } else {
    insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list $x $y] -buffer_name $name
  }
}
puts "scan_buffers: [llength $unbuffered] port buffers added"

# Test control trees
# repair_design passes over nets that case analysis holds constant, which
# leaves every net that scan_mode drives unbuffered. For scan_en it builds a
# deep chain, and the clock gates that the clock tree step and timing repair
# clone join that chain wherever they land. Both get their trees here
# instead, built again after the clock tree's repair: a trunk of repeaters
# along the core's middle row every 40 um, and under each trunk stop the
# loads of its column, halved into groups of at most 24 a buffer.
set ::odp_tree_pitch [odp_dbu 40.0]
set ::odp_tree_group 24
set ::odp_tree_row [expr {([$core yMin] + [$core yMax]) / 2}]
set ::odp_tree_masters {trunk BUFx8_ASAP7_75t_R branch BUFx6f_ASAP7_75t_R leaf BUFx4_ASAP7_75t_R}

# Terminal loads of a net through its buffers, and those buffers
proc odp_tree_loads {net} {
  set loads {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[odp_is_buffer [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

# A buffer and its output net; the two names differ, since Verilator
# rejects an instance named like a net.
proc odp_tree_buffer {prefix kind x y} {
  set block [odp_block]
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL" || [$block findNet "${prefix}_${index}_y"] ne "NULL"} {
    incr index
  }
  set master [[ord::get_db] findMaster [dict get $::odp_tree_masters $kind]]
  set inst [odb::dbInst_create $block $master "${prefix}_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect [odb::dbNet_create $block "${prefix}_${index}_y"]
  return $inst
}

# Groups of at most limit {iterm x y} items, halved across the longer side
proc odp_tree_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [odp_tree_split [lrange $sorted 0 $half-1] $limit] \
    [odp_tree_split [lrange $sorted $half end] $limit]]
}

# One trunk stop at x, fed from feed, with the loads of its column below it;
# returns the stop's output net
proc odp_tree_stop {prefix x feed items} {
  set stop [odp_tree_buffer $prefix trunk $x $::odp_tree_row]
  [$stop findITerm A] connect $feed
  set kind leaf
  while {[llength $items] > $::odp_tree_group} {
    set next {}
    foreach group [odp_tree_split $items $::odp_tree_group] {
      set size [expr {double([llength $group])}]
      set group_x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $size)}]
      set group_y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / $size)}]
      set buffer [odp_tree_buffer $prefix $kind $group_x $group_y]
      foreach item $group {
        [lindex $item 0] connect [[$buffer findITerm Y] getNet]
      }
      lappend next [list [$buffer findITerm A] $group_x $group_y]
    }
    set items $next
    set kind branch
  }
  set output [[$stop findITerm Y] getNet]
  foreach item $items {
    [lindex $item 0] connect $output
  }
  return $output
}

# Tree under the driver of root, in place of any buffers there; returns the trunk stops
proc odp_build_tree {root prefix} {
  lassign [odp_tree_loads $root] loads old_buffers
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set driver ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "scan_buffers: net [$root getName] has no driving cell"
  }
  lassign [$driver getLocation] driver_x driver_y

  # A small net near its driver stays unbuffered.
  set items {}
  set reach 0
  foreach iterm $loads {
    $iterm disconnect
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {[llength $items] <= $::odp_tree_group && $reach <= $::odp_tree_pitch} {
    foreach item $items {
      [lindex $item 0] connect $root
    }
    return 0
  }

  # columns by their nearest trunk stop, numbered from the driver eastward
  set columns [dict create]
  foreach item $items {
    dict lappend columns [expr {round(([lindex $item 1] - $driver_x) / double($::odp_tree_pitch))}] $item
  }
  set stops [lsort -integer [dict keys $columns]]
  set core [[odp_block] getCoreArea]
  set count 0
  foreach direction {1 -1} {
    set feed $root
    set stop [expr {$direction > 0 ? 0 : -1}]
    set end [expr {$direction > 0 ? max(0, [lindex $stops end]) : [lindex $stops 0]}]
    if {$direction < 0} {
      set feed $middle
    }
    for {} {$stop * $direction <= $end * $direction} {incr stop $direction} {
      set x [expr {min(max($driver_x + $stop * $::odp_tree_pitch, [$core xMin]), [$core xMax])}]
      set items [expr {[dict exists $columns $stop] ? [dict get $columns $stop] : {}}]
      set feed [odp_tree_stop $prefix $x $feed $items]
      if {$stop == 0} {
        set middle $feed
      }
      incr count
    }
  }
  return $count
}

# scan_en, past its port buffer
set enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_root [[$enable_buffer findITerm Y] getNet]
set stops [odp_build_tree $enable_root scan_en_tree]
lassign [odp_tree_loads $enable_root] loads buffers
puts "scan_buffers: scan_en reaches [llength $loads] pins through [llength $buffers] buffers, $stops on the trunk"

# nets that scan_mode holds constant, through any gate
set mode_buffer [[lindex [[[$block findBTerm scan_mode] getNet] getITerms] 0] getInst]
set pending [list [[$mode_buffer findITerm Y] getNet]]
set done {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[$net getName] in $done} {
    continue
  }
  lappend done [$net getName]
  set stops [odp_build_tree $net scan_mode_tree]
  lassign [odp_tree_loads $net] loads buffers
  puts "scan_buffers: scan_mode holds [$net getName] constant, [llength $loads] pins through [llength $buffers] buffers, $stops on the trunk"
  foreach iterm $loads {
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[sta::pin_sim_logic_value [get_pins "[[$iterm getInst] getName]/Y"]] in {0 1}} {
      lappend pending [$output getNet]
    }
  }
}
