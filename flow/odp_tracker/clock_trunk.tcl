# Core clock trunk: a one-dimensional H-tree from clk to evenly spaced taps
# The clock builder is left only the local trees below the taps and below the
# clock gates. Each gate whose registers spread over several tap columns is
# cloned once per column, so that no gate clock pin is reached far ahead of
# its registers.
source [file join [file dirname [info script]] setup.tcl]

# Sixteen taps, BUFx12 on the trunk. A BUFx5 leaf of 20 clock pins matches
# the delay of an ICGx4 gate with 13 to 20 registers within a few picoseconds
# (tree trials t4 to t6).
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_levels 4
set leaf_size 20
set leaf_buffer_name BUFx5_ASAP7_75t_L
set leaf_gate_name ICGx4_ASAP7_75t_L
set leaf_span 24.0
set sram_leaf_name BUFx8_ASAP7_75t_L

set block [odp_block]
set core [$block getCoreArea]
set core_lx [odp_um [$core xMin]]
set core_ux [odp_um [$core xMax]]
set core_ly [odp_um [$core yMin]]
set core_uy [odp_um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set trunk_y [expr {($core_ly + $core_uy) / 2}]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set levels $trunk_levels
set tap_count [expr {1 << $levels}]

# rowless spans: the SRAM columns and their halos, a pair as one span
set spans {}
foreach inst [odp_instances_of $::odp_sram_master] {
  set box [$inst getBBox]
  lappend spans [list [expr {[odp_um [$box xMin]] - $::odp_macro_halo_x}] \
    [expr {[odp_um [$box xMax]] + $::odp_macro_halo_x}]]
}
set rowless {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span west east
  if {[llength $rowless] > 0 && $west <= [lindex $rowless end 1]} {
    lset rowless end 1 [expr {max($east, [lindex $rowless end 1])}]
  } else {
    lappend rowless $span
  }
}

# A buffer that would fall over an SRAM column moves to the nearer side of it.
proc odp_trunk_x {x rowless} {
  foreach span $rowless {
    lassign $span west east
    if {$x > $west && $x < $east} {
      return [expr {$x - $west < $east - $x ? $west - 1.0 : $east + 1.0}]
    }
  }
  return $x
}

# The builder drops one of two sinks that stand at the same point, so no two
# leaves are placed at one point.
set ::odp_leaf_points [dict create]
proc odp_place_leaf {inst x y} {
  while {[dict exists $::odp_leaf_points [list $x $y]]} {
    incr x [odp_dbu 0.054]
  }
  dict set ::odp_leaf_points [list $x $y] 1
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc odp_trunk_buffer {name master x y input output} {
  set inst [odb::dbInst_create [odp_block] $master $name]
  odp_place_leaf $inst [odp_dbu $x] [odp_dbu $y]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# trunk
# Level 0 is the root at the core's middle. Each level halves the span, and a
# repeater stands halfway along the two long branches out of the root, so no
# branch is longer than a quarter of the core.
set clock_net [$block findNet $::odp_clock_pin]
set center [expr {$core_lx + $core_width / 2}]
set root_net [odb::dbNet_create $block clk_trunk_0]
odp_trunk_buffer clk_trunk_root $trunk_master $center $trunk_y $clock_net $root_net
set drivers [list [list $center $root_net]]
for {set level 1} {$level <= $levels} {incr level} {
  set offset [expr {$core_width / (1 << ($level + 1))}]
  set next {}
  set index 0
  foreach driver $drivers {
    lassign $driver x net
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $offset}]
      set input $net
      if {$level == 1} {
        set input [odb::dbNet_create $block clk_trunk_${level}_${index}_mid_n]
        set mid_x [odp_trunk_x [expr {$x + $side * $offset / 2}] $rowless]
        odp_trunk_buffer clk_trunk_${level}_${index}_mid $trunk_master $mid_x $trunk_y $net $input
      }
      set name [expr {$level == $levels ? "clk_tap_$index" : "clk_trunk_${level}_${index}"}]
      set output [odb::dbNet_create $block ${name}_n]
      set placed_x [odp_trunk_x $child_x $rowless]
      odp_trunk_buffer $name $trunk_master $placed_x $trunk_y $input $output
      lappend next [list $child_x $output $placed_x]
      incr index
    }
  }
  set drivers $next
}
set taps $drivers

proc odp_nearest_tap {x taps} {
  set best 0
  set best_distance ""
  set index 0
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 0] - $x)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Leaves split their sinks in halves across the longer side until no more
# than the leaf size are left within the leaf span, so that each leaf is a
# compact cluster. Without the span, a leaf at the edge of a sparse region
# reached a register 25 um away 20 ps after the others (tree trial t6).
proc odp_leaf_clusters {items limit span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set split [expr {round(double($count) * ($parts / 2) / $parts)}]
  return [concat [odp_leaf_clusters [lrange $sorted 0 [expr {$split - 1}]] $limit $span] \
    [odp_leaf_clusters [lrange $sorted $split end] $limit $span]]
}

proc odp_centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# clock pin, x and y in dbu of each sink of a net
proc odp_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc odp_move_sinks {items net} {
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# split sinks by tap column
proc odp_by_tap {items taps} {
  set groups [dict create]
  foreach item $items {
    dict lappend groups [odp_nearest_tap [odp_um [lindex $item 1]] $taps] $item
  }
  return $groups
}

# ungated leaves
# Registers and SRAM clock pins on clk are split into clusters within their
# tap column, each driven by a leaf buffer at its middle. Clock gates take the
# place of leaf buffers for the gated registers, so that both kinds of leaf
# stand at the same depth below the tap.
set leaf_buffer [[ord::get_db] findMaster $leaf_buffer_name]
set leaf_gate [[ord::get_db] findMaster $leaf_gate_name]
set gates {}
set plain {}
foreach sink [odp_sinks $clock_net] {
  set inst [[lindex $sink 0] getInst]
  if {[string match clk_trunk* [$inst getName]]} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend plain $sink
  }
}

# An SRAM clock pin loads as much as 50 registers, so each SRAM gets a leaf
# buffer of its own beside the pin. Its tap is the nearest one on the pin's
# side of the SRAM column, where the registers on its pins stand. A tap moved
# off a column can be nearer across it.
proc odp_pin_side_tap {inst x taps} {
  set box [$inst getBBox]
  set west [expr {$x - [$box xMin] < [$box xMax] - $x}]
  set best ""
  set best_distance ""
  set index 0
  foreach tap $taps {
    set tap_x [odp_dbu [lindex $tap 2]]
    set distance [expr {abs($tap_x - $x)}]
    if {($west ? $tap_x <= $x : $tap_x >= $x) && ($best eq "" || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best eq ""} {
    error "clock trunk: no tap on the pin side of [$inst getName]"
  }
  return $best
}

set leaf_count 0
set registers {}
foreach sink $plain {
  set inst [[lindex $sink 0] getInst]
  if {[[$inst getMaster] getName] ne $::odp_sram_master} {
    lappend registers $sink
    continue
  }
  lassign $sink iterm x y
  set name clk_leaf_$leaf_count
  set net [odb::dbNet_create $block ${name}_n]
  odp_move_sinks [list $sink] $net
  set tap_net [lindex $taps [odp_pin_side_tap $inst $x $taps] 1]
  odp_trunk_buffer $name [[ord::get_db] findMaster $sram_leaf_name] [odp_um $x] [odp_um $y] $tap_net $net
  incr leaf_count
}
dict for {column sinks} [odp_by_tap $registers $taps] {
  set tap_net [lindex $taps $column 1]
  foreach cluster [odp_leaf_clusters $sinks $leaf_size [odp_dbu $leaf_span]] {
    set name clk_leaf_$leaf_count
    set net [odb::dbNet_create $block ${name}_n]
    odp_move_sinks $cluster $net
    lassign [odp_centroid $cluster] x y
    odp_trunk_buffer $name $leaf_buffer [odp_um $x] [odp_um $y] $tap_net $net
    incr leaf_count
  }
}
puts "clock trunk: [llength $registers] registers and [expr {[llength $plain] - [llength $registers]}] SRAM clock pins on $leaf_count leaf buffers"

# gated leaves
# The first cluster of each gate keeps the gate's own name and net.
set gate_count 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test [[$gate findITerm SE] getNet]
  set first 1
  dict for {column sinks} [odp_by_tap [odp_sinks $gated] $taps] {
    foreach cluster [odp_leaf_clusters $sinks $leaf_size [odp_dbu $leaf_span]] {
      if {$first} {
        set leaf $gate
        set net $gated
        [$gate findITerm CLK] disconnect
        set first 0
      } else {
        set leaf [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$gate_count"]
        set net [odb::dbNet_create $block "[$gated getName]_leaf${gate_count}_n"]
        [$leaf findITerm ENA] connect $enable
        [$leaf findITerm SE] connect $test
        [$leaf findITerm GCLK] connect $net
        odp_move_sinks $cluster $net
      }
      $leaf swapMaster $leaf_gate
      [$leaf findITerm CLK] connect [lindex $taps $column 1]
      lassign [odp_centroid $cluster] x y
      odp_place_leaf $leaf [expr {round($x)}] [expr {round($y)}]
      incr gate_count
    }
  }
}
puts "clock trunk: [llength $gates] clock gates became $gate_count gated leaves"

# The builder gets the tap nets and hclk, and nothing else, so the trunk and
# the leaves are not buffered again.
set ::odp_clock_nets [concat [lmap tap $taps {[lindex $tap 1] getName}] [list hclk]]
