# Clock arrival at the port registers, one corner a session, for scripts/check_skew.py
set corner $::env(ODP_SKEW_CORNER)
set database $::env(ODP_SKEW_DB)
set report_file $::env(ODP_SKEW_REPORT)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $database

# A database without a tree keeps its clocks ideal, which the report states.
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set ::clock_tree_built $tree_built
read_sdc $::env(ODP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated on M5, where the tree is routed, as in the flow's
# clock tree stage. Extracted parasitics replace the estimate when given.
# Without a tree the clock net is left without parasitics: its estimate would
# give every register the wire delay of one unbuffered net, which is no skew.
set_wire_rc -clock -layer M5
if {!$tree_built} {
  set parasitics none
} elseif {[info exists ::env(ODP_SKEW_SPEF)] && $::env(ODP_SKEW_SPEF) ne ""} {
  read_spef $::env(ODP_SKEW_SPEF)
  set parasitics "spef $::env(ODP_SKEW_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# port groups by edge and interface
set groups {
  west {pl* pk_*}
  east {vd* rp_* hp_* pr_* dl_*}
  ahb {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}
}

# Rise arrival at a clock pin in ps, early and late, with the clock that
# brings it
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set clock ""
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return {}
    }
    if {![regexp {\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock]} {
      return {}
    }
    lappend times [expr {[$path arrival] * 1e12}]
  }
  return [list $clock {*}$times]
}

proc register_clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# arrivals exist once timing has been updated
report_worst_slack -max -digits 1

set out [open $report_file w]
puts $out "corner $corner"
puts $out "database $database"
puts $out "clocks [expr {$tree_built ? "propagated" : "ideal"}]"
puts $out "parasitics $parasitics"

# mean over every flop of a clock; macros are no sinks of the tree
set sums {}
set counts {}
set unclocked 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[[[$pin instance] cell] is_leaf] && [string match fakeram* [get_full_name [[$pin instance] cell]]]} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  lassign $arrival clock early late
  dict incr counts $clock
  if {![dict exists $sums $clock]} {
    dict set sums $clock 0.0
  }
  dict set sums $clock [expr {[dict get $sums $clock] + ($early + $late) / 2}]
}
dict for {clock count} $counts {
  puts $out [format "mean %s %.2f %d" $clock [expr {[dict get $sums $clock] / $count}] $count]
}
puts $out "unclocked $unclocked"

# first register after each input, last register before each output
dict for {group patterns} $groups {
  set registers {}
  foreach port [get_ports $patterns] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [$pin instance]
      set clock_pin [register_clock_pin $inst]
      if {$clock_pin eq ""} {
        continue
      }
      set key [get_full_name $inst]
      if {![dict exists $registers $key]} {
        dict set registers $key [list $clock_pin [get_full_name $port] [expr {$direction eq "input" ? "in" : "out"}]]
      }
    }
  }
  foreach key [lsort -dictionary [dict keys $registers]] {
    lassign [dict get $registers $key] clock_pin port direction
    set arrival [clock_arrival $clock_pin]
    if {$arrival eq ""} {
      puts $out "unclocked $group $direction $key $port"
      continue
    }
    lassign $arrival clock early late
    puts $out [format "register %s %s %s %.2f %.2f %.2f %s %s" $group $direction $clock \
      [expr {($early + $late) / 2}] $early $late $key $port]
  }
}
puts $out "end"
close $out
puts "port_skew: $corner report in $report_file"
