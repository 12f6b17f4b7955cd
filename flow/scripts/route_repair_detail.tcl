# Detailed route after the route repair, one attempt per session
# Starts from 5_2_route_repair_pre.odb, where the nets that the repair changed have guides and
# no wires, and every other net keeps its wires. The router can stop in its first pass with
# DRT-1231 on a pin of a net that the repair did not touch (the pin has no access point with
# the kept wires around it). The pins so named are listed in 5_2_route_repair_open.txt; their
# nets lose their wires and get new global routes in the next attempt, and this session leaves
# 5_2_route_repair_retry behind so that the make recipe starts one. Any other failure ends the
# stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repair_pre.odb 5_1_grt.sdc
source [file join [file dirname [info script]] fastroute.tcl]
set block [ord::get_db_block]
set open_file $::env(RESULTS_DIR)/5_2_route_repair_open.txt
set retry_file $::env(RESULTS_DIR)/5_2_route_repair_retry
file delete $retry_file

proc odp_route_slack {what} {
  puts "route_repair_detail: slack $what"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# An instance named in a router message may carry the netlist's escapes.
proc odp_find_iterm {block pin} {
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set mterm [string range $pin [expr {$slash + 1}] end]
  foreach name [list $inst_name [string map {\\ ""} $inst_name]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $mterm]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  error "route_repair_detail: no pin $pin in the database"
}

set open_pins {}
if {[file exists $open_file]} {
  set f [open $open_file]
  foreach line [split [read $f] \n] {
    if {[string trim $line] ne ""} {
      lappend open_pins [string trim $line]
    }
  }
  close $f
}
set open_nets [dict create]
foreach pin $open_pins {
  set net [[odp_find_iterm $block $pin] getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "route_repair_detail: pin $pin has no signal net"
  }
  dict set open_nets [$net getName] $net
}
if {[dict size $open_nets] > 0} {
  dict for {name net} $open_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_open.rpt
  dict for {name net} $open_nets {
    if {[llength [$net getGuides]] == 0} {
      error "route_repair_detail: $name has no guides"
    }
  }
}
puts "route_repair_detail: [llength $open_pins] pins without access point in earlier attempts; [dict size $open_nets] nets of them lose their wires"

# Wires kept, by their shape count, to count the nets that the detailed router rips up.
set kept [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    dict set kept [$net getName] [list [$wire count] [$wire length]]
  }
}

utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  set new {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    if {[lsearch -exact $open_pins $pin] < 0 && [lsearch -exact $new $pin] < 0} {
      lappend new $pin
    }
  }
  if {[llength $new] == 0} {
    error "route_repair_detail: detailed route failed: $message"
  }
  set f [open $open_file a]
  foreach pin $new {
    puts $f $pin
  }
  close $f
  close [open $retry_file w]
  error "route_repair_detail: DRT-1231 on [llength $new] pins ([join $new {, }]); their nets lose their wires in the next attempt"
}
if {![design_is_routed]} {
  error "route_repair_detail: nets are left open after detailed route"
}
set rerouted 0
dict for {name shape} $kept {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [list [$wire count] [$wire length]] ne $shape} {
    incr rerouted
  }
}
puts "route_repair_detail: [dict size $kept] nets kept their wires, $rerouted of them were routed again by the detailed router"
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log

# The database is written ahead of the extraction, which rewrites every wire as one path through
# its vias and drops the min-area patches. The detailed router misreads such wires and routes
# every net again in a later ECO route.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
odp_route_slack "after repair"
