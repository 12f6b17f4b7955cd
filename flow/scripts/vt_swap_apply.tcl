# The swaps that vt_swap.tcl chose, made on the routed database as it was written, then hold in
# scan shift. The functional constraints hold scan_en low, so the choice never saw the paths from
# a flop to the next scan input; a swapped cell on a shift path under the hold margin gets its
# old cell back.
set hold_margin 2.0

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODP_VT_DB)
set ::clock_tree_built 1
read_sdc $::env(ODP_SHIFT_SDC)
source $::env(SET_RC_TCL)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/vt_swap.spef
}

# the library of the same group and corner as the cell's own, as in vt_swap.tcl
proc odp_vt_cell {inst master_name} {
  set library [get_name [get_property [get_lib_cells -of_objects $inst] library]]
  regexp {_ASAP7_75t_(SL|L|R)$} $master_name - flavour
  regsub {_(SLVT|LVT|RVT)_} $library "_[dict get {R RVT L LVT SL SLVT} $flavour]_" library
  set cells [get_lib_cells -quiet $library/$master_name]
  if {[llength $cells] == 0} {
    error "vt_swap_apply: no $library/$master_name"
  }
  return [lindex $cells 0]
}

# swaps, as instance, cell before and cell after
set swaps [dict create]
set record [open $::env(ODP_VT_RECORD)]
while {[gets $record line] >= 0} {
  lassign $line name before after
  set inst [get_cells $name]
  if {[get_property $inst ref_name] ne $before} {
    error "vt_swap_apply: $name is [get_property $inst ref_name], not $before"
  }
  replace_cell $inst [odp_vt_cell $inst $after]
  dict set swaps $name [list $before $after]
}
close $record
puts "vt_swap_apply: [dict size $swaps] cells swapped"

proc odp_vt_hold_ends {margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set names {}
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      lappend names [string range $name 0 [expr {[string last / $name] - 1}]]
    }
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
      [lsort -unique $names]]
  }
  return $ends
}

set restored 0
set under [odp_vt_hold_ends $hold_margin]
foreach end $under {
  lassign $end endpoint slack names
  puts [format "vt_swap_apply: shift hold %s %.1f ps" $endpoint $slack]
  foreach name $names {
    if {[dict exists $swaps $name]} {
      set inst [get_cells $name]
      replace_cell $inst [odp_vt_cell $inst [lindex [dict get $swaps $name] 0]]
      dict unset swaps $name
      puts "vt_swap_apply: $name back to [get_property $inst ref_name]"
      incr restored
    }
  }
}
puts "vt_swap_apply: [llength $under] shift endpoints under $hold_margin ps, $restored cells restored"
foreach end [odp_vt_hold_ends 0.0] {
  puts [format "vt_swap_apply: shift hold miss %s %.1f ps" [lindex $end 0] [lindex $end 1]]
}

set record [open $::env(ODP_VT_RECORD) w]
dict for {name masters} $swaps {
  puts $record "$name $masters"
}
close $record
write_db $::env(ODP_VT_OUT)
