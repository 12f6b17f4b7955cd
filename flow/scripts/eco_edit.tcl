# ECO edit: the patch of flow/scripts/eco_diff.py applied to a placed or routed database,
# new cells placed beside their logic with every other cell held in place
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ODP_ECO_START).odb $::env(ODP_ECO_START).sdc
remove_fillers
source [file join [file dirname [info script]] .. odp_tracker setup.tcl]

set block [odp_block]
set db [ord::get_db]
set tag $::env(ODP_ECO_TAG)
set report {}

# The database escapes the brackets of names that the netlist writes plainly.
proc odp_eco_plain {name} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}

proc odp_eco_escaped {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc odp_eco_inst {name} {
  set inst [[odp_block] findInst [odp_eco_escaped $name]]
  if {$inst eq "NULL"} {
    set inst [[odp_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco_edit: no instance $name"
  }
  return $inst
}

proc odp_eco_port {name} {
  set bterm [[odp_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [[odp_block] findBTerm [odp_eco_escaped $name]]
  }
  if {$bterm eq "NULL"} {
    error "eco_edit: no port $name"
  }
  return $bterm
}

# registers by their RTL name, without the flop type that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} [odp_eco_plain [$inst getName]] "" register
    dict set registers $register $inst
  }
}

# patch records
set records {}
set stream [open $::env(ODP_ECO_PATCH)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend records $line
  }
}
close $stream

# Net of an input port, past its port buffer, where the logic reads it
proc odp_eco_port_net {bterm} {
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

# Output pin of an instance, by the name the netlist gives it
proc odp_eco_output {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_edit: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc odp_eco_tie {value} {
  global block db tag ties new_cells
  if {![info exists ties($value)]} {
    set cell [lindex [expr {$value ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}] 0]
    set pin [lindex [expr {$value ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}] 1]
    set inst [odb::dbInst_create $block [$db findMaster $cell] "${tag}_tie$value"]
    lappend new_cells $inst
    set ties($value) [odb::dbNet_create $block "${tag}_tie${value}_net"]
    [$inst findITerm $pin] connect $ties($value)
  }
  return $ties($value)
}

# Database net of a patch reference
proc odp_eco_net {ref} {
  global block registers patch_nets resolved
  if {[info exists resolved] && [dict exists $resolved $ref]} {
    return [dict get $resolved $ref]
  }
  set kind [lindex [split $ref :] 0]
  set name [string range $ref [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      if {![info exists patch_nets($name)]} {
        set patch_nets($name) [odb::dbNet_create $block $name]
      }
      return $patch_nets($name)
    }
    reg {
      if {![dict exists $registers $name]} {
        error "eco_edit: no register $name"
      }
      return [odp_eco_output [dict get $registers $name] QN]
    }
    port {
      return [odp_eco_port_net [odp_eco_port $name]]
    }
    macro -
    base {
      set pin [lindex [split $name /] end]
      return [odp_eco_output [odp_eco_inst [string range $name 0 end-[expr {[string length $pin] + 1}]]] $pin]
    }
    const {
      return [odp_eco_tie $name]
    }
  }
  error "eco_edit: reference $ref not understood"
}

# The pin that feeds an endpoint: its own, or the first of a buffer chain that serves it alone
# (hold and repair buffers stay where they are)
proc odp_eco_feed {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      return $iterm
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![odp_is_buffer [[$driver getMaster] getName]]} {
      return $iterm
    }
    set iterm [$driver findITerm A]
  }
}

proc odp_eco_endpoint {target} {
  global block registers
  lassign [split $target :] kind name
  switch $kind {
    reg {
      set register [string range $name 0 end-2]
      if {![dict exists $registers $register]} {
        error "eco_edit: no register $register"
      }
      return [odp_eco_feed [[dict get $registers $register] findITerm D]]
    }
    macro -
    gate {
      set pin [lindex [split $name /] end]
      set inst [odp_eco_inst [string range $name 0 end-[expr {[string length $pin] + 1}]]]
      return [odp_eco_feed [$inst findITerm $pin]]
    }
    port {
      set net [[odp_eco_port $name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          if {[odp_is_buffer [[$inst getMaster] getName]]} {
            return [odp_eco_feed [$inst findITerm A]]
          }
        }
      }
      error "eco_edit: output port $name has no buffer"
    }
  }
  error "eco_edit: endpoint $target not understood"
}

proc odp_eco_reconnect {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

# drive strength of a master, the N of its xN (xp33 and the like count as 0)
proc odp_eco_drive {master} {
  if {[regexp {x(\d+)(p\d+)?_ASAP7} [$master getName] - strength fraction] && $fraction eq ""} {
    return $strength
  }
  return 0
}

set touched {}
set orphans {}
set old_drive [dict create]
set new_cells {}
set new_flops [dict create]
set removed 0

# Base nets are looked up before anything changes, since a net driven anew loses its driver.
set resolved [dict create]
foreach record $records {
  foreach field [lrange $record 1 end] {
    if {[regexp {^(base|macro|reg|port):} $field] && ![dict exists $resolved $field]} {
      if {![catch {odp_eco_net $field} net]} {
        dict set resolved $field $net
      }
    }
  }
}

# Nets that the patch drives anew take over the base net: the old driver lets go of it, and the
# patch cell that drives the patch net drives the base net instead.
foreach record $records {
  if {[lindex $record 0] eq "drive"} {
    lassign $record - target source
    set net [odp_eco_net $target]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend orphans [$iterm getInst]
        dict set old_drive $net [odp_eco_drive [[$iterm getInst] getMaster]]
        $iterm disconnect
      }
    }
    if {[string match net:* $source]} {
      set patch_nets([string range $source 4 end]) $net
    } else {
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "${tag}_drive_[llength $new_cells]"]
      lappend new_cells $buffer
      [$buffer findITerm A] connect [odp_eco_net $source]
      [$buffer findITerm Y] connect $net
    }
  }
}

# new registers: scan flops, clocked from the nearest leaf of their own clock
foreach record $records {
  if {[lindex $record 0] ne "flop"} {
    continue
  }
  set name [lindex $record 1]
  regsub {^DFFHQN} [lindex $record 2] SDFH master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_edit: no master $master_name"
  }
  set partners {}
  foreach partner [lrange $record 3 end] {
    if {[dict exists $registers $partner]} {
      lappend partners [dict get $registers $partner]
    }
  }
  if {[llength $partners] == 0} {
    error "eco_edit: no partner of $name in the database"
  }
  set inst [odb::dbInst_create $block $master [odp_eco_escaped $name]]
  regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name "" register
  dict set new_flops $name $inst
  dict set registers $register $inst
  lappend new_cells $inst
  dict set flop_partners $inst $partners
}

# new gates and their inputs
foreach record $records {
  switch [lindex $record 0] {
    cell {
      lassign $record - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco_edit: no master $master_name"
      }
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
  }
}
foreach record $records {
  switch [lindex $record 0] {
    pin {
      lassign $record - cell pin ref
      [[odp_eco_inst $cell] findITerm $pin] connect [odp_eco_net $ref]
    }
    out {
      lassign $record - cell pin net_name
      [[odp_eco_inst $cell] findITerm $pin] connect [odp_eco_net net:$net_name]
    }
  }
}

# A net driven anew keeps at least the drive strength of its old driver: repair had sized that
# one for the net's load, and the patch cell comes at the strength synthesis chose.
set resized 0
dict for {net strength} $old_drive {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[odp_eco_drive $master] >= $strength} {
      continue
    }
    regsub {x\d+(p\d+)?_ASAP7} [$master getName] "x*_ASAP7" pattern
    set best ""
    foreach library [$db getLibs] {
      foreach other [$library getMasters] {
        set drive [odp_eco_drive $other]
        if {[string match $pattern [$other getName]] && $drive >= $strength
            && ($best eq "" || $drive < [odp_eco_drive $best])} {
          set best $other
        }
      }
    }
    if {$best ne ""} {
      $inst swapMaster $best
      incr resized
    }
  }
}
puts "eco_edit: $resized patch cells sized up to the drive of the cell they replace"

# endpoints that take patch logic
foreach record $records {
  if {[lindex $record 0] eq "endpoint"} {
    lassign $record - target ref
    odp_eco_reconnect [odp_eco_endpoint $target] [odp_eco_net $ref]
  }
}
puts "eco_edit: [llength $new_cells] cells added, [dict size $new_flops] of them registers"

# Places: each new cell at the mean of the cells it connects to, new ones included, over a
# few rounds. Clock, scan enable and reset trees (nets of over 40 pins that the cell does not
# drive) are left out of the mean.
proc odp_eco_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40 && ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set positions [dict create]
foreach inst $new_cells {
  dict set positions $inst {}
}
# A buffer or strong inverter of the patch stays beside the patch gate that drives it, so
# that it drives the long wire to its loads rather than being pulled out along it.
proc odp_eco_patch_driver {inst new_cells} {
  if {![regexp {^(BUFx|INVx[3-9])} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      return [$iterm getInst]
    }
  }
  return ""
}

# cells of $fixed keep their positions
proc odp_eco_place_rounds {fixed} {
  global new_cells positions
  for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_cells {
      if {[dict exists $fixed $inst]} {
        continue
      }
      # A buffer whose patch driver has no place yet takes the mean of its neighbours for now.
      set driver [odp_eco_patch_driver $inst $new_cells]
      if {$driver ne "" && [dict get $positions $driver] ne ""} {
        dict set positions $inst [dict get $positions $driver]
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [odp_eco_neighbours $inst] {
        if {[dict exists $positions $other]} {
          if {[dict get $positions $other] eq ""} {
            continue
          }
          lassign [dict get $positions $other] x y
        } else {
          set box [$other getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count > 0} {
        dict set positions $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}
odp_eco_place_rounds {}

foreach inst $new_cells {
  if {[dict get $positions $inst] eq ""} {
    error "eco_edit: [$inst getName] connects to nothing that is placed"
  }
  lassign [dict get $positions $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
}

# New flops join the nearest leaf of their own clock that has room (24 pins), take the scan
# enable of their nearest partner, and go into its chain right after it. Each then moves beside
# the partner whose leaf it joined, so that its clock wire stays short, and the new gates take
# their places again around the flops; repair below buffers a data wire that grew long.
proc odp_eco_distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

dict for {name inst} $new_flops {
  set partners [lsort -command [list apply {{inst a b} {
    expr {[odp_eco_distance $inst $a] - [odp_eco_distance $inst $b]}
  }} $inst] [dict get $flop_partners $inst]]
  set leaf ""
  foreach partner $partners {
    set net [[$partner findITerm CLK] getNet]
    if {[llength [$net getITerms]] < 25} {
      set leaf $net
      set leaf_partner $partner
      break
    }
  }
  if {$leaf eq ""} {
    set leaf_partner [lindex $partners 0]
    set leaf [[$leaf_partner findITerm CLK] getNet]
  }
  [$inst findITerm CLK] connect $leaf

  # the chain stage to follow: on the same leaf if one is there, and never a chain's last
  set stitched ""
  foreach partner $partners {
    set next [odp_next_stage [[$partner findITerm QN] getNet]]
    if {[llength $next] != 1 || [catch {[lindex $next 0] getMaster}]} {
      continue
    }
    if {$stitched eq ""} {
      set stitched $partner
    }
    if {[[$partner findITerm CLK] getNet] eq $leaf} {
      set stitched $partner
      break
    }
  }
  if {$stitched eq ""} {
    error "eco_edit: no chain stage beside $name"
  }
  [$inst findITerm SE] connect [[$stitched findITerm SE] getNet]
  set next [lindex [odp_next_stage [[$stitched findITerm QN] getNet]] 0]
  [$inst findITerm SI] connect [[$stitched findITerm QN] getNet]
  odp_eco_reconnect [$next findITerm SI] [[$inst findITerm QN] getNet]
  lappend report [format "eco_edit: %s on leaf %s (%d pins), in the chain after %s and before %s" \
    $name [$leaf getName] [llength [$leaf getITerms]] [$stitched getName] [$next getName]]
  set box [$leaf_partner getBBox]
  dict set positions $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {[dict size $new_flops] > 0} {
  set fixed [dict create]
  dict for {name inst} $new_flops {
    dict set fixed $inst 1
  }
  odp_eco_place_rounds $fixed
  foreach inst $new_cells {
    lassign [dict get $positions $inst] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
  }
}

# Cells that now drive nothing go, and with them what fed only them.
proc odp_eco_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(SDFH|DFF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

# A destroyed net's handle points at freed memory, and a call through it may return another
# object's bytes instead of failing, so each destroyed handle is kept and skipped by lookup.
set dead_nets [dict create]
proc odp_eco_net_destroy {net} {
  global dead_nets
  dict set dead_nets $net 1
  odb::dbNet_destroy $net
}

# by name, since a destroyed handle may point at another object afterwards
set new_names {}
foreach inst $new_cells {
  lappend new_names [$inst getName]
}
set pending $touched
set removed_cells 0
foreach inst $orphans {
  if {[odp_eco_sweepable $inst]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
while {[llength $pending] > 0} {
  set next_round {}
  foreach net [lsort -unique $pending] {
    if {[dict exists $dead_nets $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [odp_eco_sweepable $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next_round [$input getNet]
          }
        }
        odb::dbInst_destroy $inst
        incr removed_cells
      }
    }
  }
  set pending {}
  foreach net [lsort -unique $next_round] {
    if {[dict exists $dead_nets $net]} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odp_eco_net_destroy $net
    } else {
      lappend pending $net
    }
  }
}
foreach net [lsort -unique $touched] {
  if {![dict exists $dead_nets $net] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odp_eco_net_destroy $net
  }
}
set kept {}
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend report "eco_edit: patch cell $name drove nothing and went with the swept cells"
    incr removed_cells -1
  } else {
    lappend kept $inst
  }
}
set new_cells $kept

# Legal places for the new cells only: every other cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
set before [dict create]
foreach inst $locked {
  dict set before $inst [$inst getLocation]
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $before $inst]} {
    incr moved
  }
  $inst setPlacementStatus PLACED
}

# Repair of the new cells and of the old cells that drive or load them; every other cell is held.
# Slew and capacitance first, by buffers on the new nets, then setup by sizing alone: buffering
# in the setup repair is left out, since the resizer stops (RSZ-3006) when a buffer would go in
# front of a held cell.
set resized_old 0
set repair_cells {}
if {[env_var_exists_and_non_empty ODP_ECO_REPAIR] && $::env(ODP_ECO_REPAIR)} {
  set free [dict create]
  foreach inst $new_cells {
    dict set free $inst 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(SDFH|DFF|ICG|TAP)} [$master getName]]} {
          dict set free [$other getInst] 1
        }
      }
    }
  }
  set masters_before [dict create]
  set held {}
  foreach inst [$block getInsts] {
    dict set masters_before $inst [[$inst getMaster] getName]
    if {![dict exists $free $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  estimate_parasitics -placement

  # New gates on failing paths move onto the straight line between the fixed cells that bound
  # their run on the path, worst path first: the mean of all neighbours pulls a gate towards
  # early side inputs and can send a path back and forth across its wire.
  set gate_names {}
  set output_pins {}
  foreach inst $new_cells {
    if {![dict exists $new_flops [odp_eco_plain [$inst getName]]]} {
      dict set gate_names [odp_eco_plain [$inst getName]] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend output_pins [get_pins -quiet "[odp_eco_plain [$inst getName]]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  set output_pins [concat {*}$output_pins]
  set chain_moved [dict create]
  if {[llength $output_pins] > 0} {
    foreach path_end [find_timing_paths -path_delay max -through $output_pins -group_path_count 200 \
                        -endpoint_path_count 1 -slack_max 0] {
      set cells {}
      foreach pin [[$path_end path] pins] {
        set name [odp_eco_plain [get_full_name [$pin instance]]]
        if {[catch {odp_eco_inst $name}]} {
          # a port: it bounds no run
          set name ""
        }
        if {[llength $cells] == 0 || [lindex $cells end] ne $name} {
          lappend cells $name
        }
      }
      set run {}
      set from ""
      foreach name $cells {
        if {[dict exists $gate_names $name]} {
          if {$from ne ""} {
            lappend run $name
          }
          continue
        }
        if {[llength $run] > 0 && $from ne "" && $name ne ""} {
          lassign [[odp_eco_inst $from] getLocation] x0 y0
          lassign [[odp_eco_inst $name] getLocation] x1 y1
          set count [expr {[llength $run] + 1}]
          set step 0
          foreach gate $run {
            incr step
            if {![dict exists $chain_moved $gate]} {
              [dict get $gate_names $gate] setLocation [expr {round($x0 + ($x1 - $x0) * $step / double($count))}] \
                [expr {round($y0 + ($y1 - $y0) * $step / double($count))}]
              dict set chain_moved $gate 1
            }
          }
        }
        set run {}
        set from $name
      }
    }
  }
  puts "eco_edit: [dict size $chain_moved] new gates moved onto their failing paths"

  # A net of an old cell that now reaches a new gate far from its driver gets a buffer beside
  # the driver for its new loads alone, so that the old loads keep their slew.
  set is_new [dict create]
  foreach inst $new_cells {
    dict set is_new $inst 1
  }
  set new_loads [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      dict lappend new_loads $net $iterm
    }
  }
  set split_master [$db findMaster BUFx4_ASAP7_75t_R]
  dict for {net loads} $new_loads {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $is_new $driver]} {
      continue
    }
    set far 0
    foreach iterm $loads {
      if {[odp_eco_distance $driver [$iterm getInst]] > 25000} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set name "${tag}_split_[llength $repair_cells]"
    set buffer [odb::dbInst_create $block $split_master $name]
    set split_net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $split_net
    }
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend repair_cells $buffer
    dict set masters_before $buffer [$split_master getName]
  }
  puts "eco_edit: [llength $repair_cells] buffers split new loads far from an old driver off its net"
  if {[dict size $chain_moved] > 0 || [llength $repair_cells] > 0} {
    foreach inst $locked {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    estimate_parasitics -placement
  }

  # Slew and capacitance repair on the nets that new cells drive, every other net held: a new
  # flop beside its clock partner may drive a long wire to logic elsewhere. A net that an old
  # cell drives stays as it is, since a buffer would have to go in front of held loads too.
  set free_nets [dict create]
  foreach inst [concat $new_cells $repair_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set free_nets $net 1
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $free_nets $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  # by name, since the repair may take out a patch buffer and reuse its memory for a new one
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }
  set new_names {}
  foreach inst $new_cells {
    lappend new_names [$inst getName]
  }
  set split_names {}
  foreach inst $repair_cells {
    lappend split_names [$inst getName]
  }
  set split_count [llength $repair_cells]
  set held_names {}
  foreach net $held_nets {
    lappend held_names [$net getName]
  }
  repair_design -verbose
  set new_cells {}
  foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend new_cells $inst
    } else {
      puts "eco_edit: design repair took out $name"
    }
  }
  set repair_cells {}
  foreach name $split_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend repair_cells $inst
    } else {
      puts "eco_edit: design repair took out $name"
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      lappend repair_cells $inst
      dict set masters_before $inst [[$inst getMaster] getName]
    }
  }
  foreach name $held_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  puts "eco_edit: design repair added [expr {[llength $repair_cells] - $split_count}] buffers"

  estimate_parasitics -placement
  repair_timing -setup -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_vt_swap -max_iterations 200 -verbose
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # the resized old cells are legalized with the new ones, everything else locked
  set movable {}
  foreach inst $locked {
    if {[[$inst getMaster] getName] ne [dict get $masters_before $inst]} {
      lappend movable $inst
      incr resized_old
    }
  }
  foreach inst $locked {
    if {[lsearch -exact $movable $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved 0
  foreach inst $locked {
    if {[$inst getLocation] ne [dict get $before $inst]} {
      incr moved
    }
    $inst setPlacementStatus PLACED
  }
  set resized_new 0
  foreach inst $new_cells {
    if {[[$inst getMaster] getName] ne [dict get $masters_before $inst]} {
      incr resized_new
    }
  }
  puts "eco_edit: setup repair resized $resized_new new and $resized_old old cells"
}
check_placement -verbose
global_connect

set displacement 0
foreach inst $new_cells {
  lassign [dict get $positions $inst] x y
  lassign [$inst getLocation] placed_x placed_y
  set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
foreach line $report {
  puts $line
}
puts [format "eco_edit: %d cells added (%d of them buffers of the repair), %d removed, %d old cells resized, %d old cells moved, new cells at most %.1f um from their mean" \
  [expr {[llength $new_cells] + [llength $repair_cells]}] [llength $repair_cells] $removed_cells $resized_old $moved [odp_um $displacement]]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# nets whose wires the route step redoes: those of the new cells and buffers and those that
# changed pins
set reroute {}
foreach inst [concat $new_cells $repair_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend reroute [[$iterm getNet] getName]
    }
  }
}
foreach net $touched {
  if {![dict exists $dead_nets $net]} {
    lappend reroute [$net getName]
  }
}

# An old cell that was resized or moved has its pins elsewhere, so the wires that reached
# them are routed again too.
foreach inst $locked {
  if {[$inst getLocation] eq [dict get $before $inst]
      && (![info exists masters_before] || [[$inst getMaster] getName] eq [dict get $masters_before $inst])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend reroute [[$iterm getNet] getName]
    }
  }
}
foreach name [lsort -unique $reroute] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco_edit: the nets to route again name [string range $name 0 80], which is no net of the edit"
  }
}
set stream [open $::env(RESULTS_DIR)/$::env(ODP_ECO_OUT).nets w]
puts $stream [join [lsort -unique $reroute] "\n"]
close $stream

orfs_write_db $::env(RESULTS_DIR)/$::env(ODP_ECO_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ODP_ECO_OUT).sdc
write_verilog $::env(RESULTS_DIR)/$::env(ODP_ECO_OUT).v
