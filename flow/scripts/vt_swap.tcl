# Threshold swap on a routed database: cells of failing setup paths move to SLVT, cells of
# failing hold paths with setup slack to spare move to a slower threshold. The three flavours
# of a cell share one footprint and one pin layout, so no cell moves and no wire changes.
# This session only chooses the swaps: extract_parasitics rewrites the wires it reads (the
# min-area patches go), so vt_swap_apply.tcl makes them on a fresh copy of the database.
set database $::env(ODP_VT_DB)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set ::clock_tree_built 1
read_sdc $::env(ODP_FUNC_SDC)

# parasitics of the routed wires, one extraction for both corners as in the hand-off views
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/vt_swap.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# margins in ps, and the share of SLVT cells that the swap may reach
set setup_margin 3.0
set hold_margin 2.0
set hold_guard 10.0
set setup_guard 25.0
set slvt_cap 0.20
set passes 6

set block [ord::get_db_block]
set flavours {R L SL}
set swaps [dict create]

proc odp_vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name - flavour]} {
    return $flavour
  }
  return ""
}

# an instance that may change threshold: logic or a scan flop, off the clock network (clock
# buffers and gates keep the tree's balance)
proc odp_vt_swappable {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch]} {
    return 0
  }
  set master_name [[$db_inst getMaster] getName]
  if {[odp_vt_flavour $master_name] eq ""} {
    return 0
  }
  if {[regexp {^(DFF|ICG|DLL|TAP|FILL|DECAP|TIE)|x1p|xp\d} $master_name]} {
    return 0
  }
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The twin comes from the library of the same group and corner as the cell's own, since a
# cell of the fast corner's library would be timed with fast delays at the slow corner too.
proc odp_vt_twin {inst flavour} {
  set master_name [get_property $inst ref_name]
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_$flavour" twin_name
  set library [get_name [get_property [get_lib_cells -of_objects $inst] library]]
  set threshold [dict get {R RVT L LVT SL SLVT} $flavour]
  if {![regsub {_(SLVT|LVT|RVT)_} $library "_${threshold}_" twin_library]} {
    error "vt_swap: no threshold in the library name $library"
  }
  set twins [get_lib_cells -quiet $twin_library/$twin_name]
  if {[llength $twins] == 0} {
    return ""
  }
  return [lindex $twins 0]
}

# the cells of one path with the delay of each, longest first
proc odp_vt_stages {path_end} {
  set stages {}
  set last_inst ""
  set last_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    if {$inst_name ne "" && $inst_name eq $last_inst} {
      lappend stages [list $inst_name [expr {$arrival - $last_arrival}]]
    } elseif {[llength $stages] == 0 && $last_arrival == 0.0 && $inst_name ne ""} {
      # the launching flop, tried last
      lappend stages [list $inst_name 0.0]
    }
    set last_inst $inst_name
    set last_arrival $arrival
  }
  return [lsort -real -decreasing -index 1 $stages]
}

# each swap with the cell that the instance had in the routed database
proc odp_vt_record {inst twin} {
  set name [get_full_name $inst]
  if {![dict exists $::swaps $name]} {
    dict set ::swaps $name [get_property $inst ref_name]
  }
  replace_cell $inst $twin
}

# Paths are read out before any swap, since a netlist change frees them.
proc odp_vt_paths {path_ends} {
  set paths {}
  foreach path_end $path_ends {
    lappend paths [get_full_name [get_property $path_end endpoint]] [odp_vt_stages $path_end]
  }
  return $paths
}

proc odp_vt_end_slack {name min_max} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports $name]
  }
  return [get_property [lindex $pins 0] slack_$min_max]
}

proc odp_vt_output_slack {inst min_max} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc odp_vt_count_slvt {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[odp_vt_flavour $master_name] eq "SL" && ![regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} {
      incr count
    }
  }
  return $count
}

# Worst and total slack from the path ends: worst_slack can keep a stale figure after
# replace_cell (-597 ps reported where the worst path end had -23.6 ps).
proc odp_vt_summary {label} {
  set figures {}
  foreach min_max {max min} {
    set worst 0.0
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set slack [get_property $path_end slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    lappend figures $worst $total
  }
  puts [format "vt_swap: %s setup %.1f ps (%.1f ps total), hold %.1f ps (%.1f ps total)" $label {*}$figures]
}

set cells 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[odp_vt_flavour $master_name] ne "" && ![regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} {
    incr cells
  }
}
set slvt [odp_vt_count_slvt]
set slvt_limit [expr {int($slvt_cap * $cells)}]
puts "vt_swap: $slvt of $cells cells are SLVT, the swap stops at $slvt_limit"
odp_vt_summary before

# setup: the longest stages of each failing path first, until the endpoint meets its margin
set faster 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  if {[llength $path_ends] == 0} {
    break
  }
  set swapped 0
  foreach {endpoint stages} [odp_vt_paths $path_ends] {
    foreach stage $stages {
      if {[odp_vt_end_slack $endpoint max] >= $setup_margin || $slvt >= $slvt_limit} {
        break
      }
      set inst [get_cells [lindex $stage 0]]
      if {![odp_vt_swappable $inst] || [odp_vt_flavour [get_property $inst ref_name]] eq "SL"} {
        continue
      }
      if {[odp_vt_output_slack $inst min] < $hold_guard} {
        continue
      }
      set twin [odp_vt_twin $inst SL]
      if {$twin eq ""} {
        continue
      }
      odp_vt_record $inst $twin
      incr slvt
      incr swapped
    }
  }
  puts "vt_swap: setup pass $pass, [llength $path_ends] endpoints under $setup_margin ps, $swapped cells to SLVT"
  incr faster $swapped
  if {$swapped == 0} {
    break
  }
}
odp_vt_summary "after the setup swaps"

# slew: the driver of each net whose loads see more than the limit at a corner goes to SLVT
proc odp_vt_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set stronger 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set pins [odp_vt_slew_pins]
  set swapped 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      if {![odp_vt_swappable $inst] || [odp_vt_flavour [get_property $inst ref_name]] eq "SL" || $slvt >= $slvt_limit} {
        continue
      }
      if {[odp_vt_output_slack $inst min] < $hold_guard} {
        continue
      }
      set twin [odp_vt_twin $inst SL]
      if {$twin ne ""} {
        odp_vt_record $inst $twin
        incr slvt
        incr swapped
      }
    }
  }
  puts "vt_swap: slew pass $pass, [llength $pins] pins over the limit, $swapped drivers to SLVT"
  incr stronger $swapped
  if {$swapped == 0} {
    break
  }
}
puts "vt_swap: [llength [odp_vt_slew_pins]] pins over the slew limit after the swaps"
odp_vt_summary "after the slew swaps"

# hold: slow the longest stages of each failing path that keep their setup slack
set slower 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  set path_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  if {[llength $path_ends] == 0} {
    break
  }
  set swapped 0
  foreach {endpoint stages} [odp_vt_paths $path_ends] {
    foreach stage $stages {
      if {[odp_vt_end_slack $endpoint min] >= $hold_margin} {
        break
      }
      set inst [get_cells [lindex $stage 0]]
      if {![odp_vt_swappable $inst]} {
        continue
      }
      set flavour [odp_vt_flavour [get_property $inst ref_name]]
      if {$flavour eq "R" || [odp_vt_output_slack $inst max] < $setup_guard} {
        continue
      }
      set twin [odp_vt_twin $inst [lindex $flavours [lsearch $flavours $flavour]-1]]
      if {$twin eq ""} {
        continue
      }
      odp_vt_record $inst $twin
      if {$flavour eq "SL"} {
        incr slvt -1
      }
      incr swapped
    }
  }
  puts "vt_swap: hold pass $pass, [llength $path_ends] endpoints under $hold_margin ps, $swapped cells slowed"
  incr slower $swapped
  if {$swapped == 0} {
    break
  }
}
odp_vt_summary "after the hold swaps"
puts "vt_swap: $faster cells to SLVT for setup, $stronger for slew, $slower cells slowed, $slvt of $cells cells SLVT"

set record [open $::env(ODP_VT_RECORD) w]
dict for {name master_name} $swaps {
  set now [get_property [get_cells $name] ref_name]
  if {$now ne $master_name} {
    puts $record "$name $master_name $now"
  }
}
close $record
