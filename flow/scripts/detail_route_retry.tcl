# One attempt of a detailed route on a routed database whose edited nets have guides and no
# wires, and every other net keeps its wires (route repair, ECO route).
# The router can stop in its first pass with DRT-1231 on a pin of a net that was not edited:
# the pin has no access point with the kept wires around it. The pins so named are listed in
# TAG_open.txt in the results. In the next attempt their nets lose their wires and get new
# global routes first, and an attempt that stops so leaves TAG_retry behind, so that the make
# recipe starts another. Any other failure is an error.
#
# With ODP_DETAIL_ALL=1 every signal net loses its wires and keeps its guides, and the whole
# design is routed in detail along the global routes it had: the fallback when the attempts
# above do not end (the closing notes of 'signoff help closing' report 7 ps of slack change
# for that on a routed block).
#
#   odp_detail_route TAG ARGS     ARGS go to detailed_route

proc odp_find_iterm {block pin} {
  # An instance named in a router message may carry the netlist's escapes.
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
  error "detail_route: no pin $pin in the database"
}

proc odp_detail_route {tag route_args} {
  set block [ord::get_db_block]
  set open_file $::env(RESULTS_DIR)/${tag}_open.txt
  set retry_file $::env(RESULTS_DIR)/${tag}_retry
  file delete $retry_file

  if {[env_var_equals ODP_DETAIL_ALL 1]} {
    set destroyed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        if {[llength [$net getGuides]] == 0} {
          error "detail_route: [$net getName] has wires and no guides"
        }
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "detail_route: every signal net is routed again along its guides ($destroyed lost their wires)"
    file delete $open_file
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
      error "detail_route: pin $pin has no signal net"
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
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_${tag}_open.rpt
    dict for {name net} $open_nets {
      if {[llength [$net getGuides]] == 0} {
        error "detail_route: $name has no guides"
      }
    }
  }
  puts "detail_route: [llength $open_pins] pins without access point in earlier attempts;\
    [dict size $open_nets] nets of them lose their wires"

  # Wires kept, by their shape count, to count the nets that the detailed router rips up.
  set kept [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set kept [$net getName] [list [$wire count] [$wire length]]
    }
  }

  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set new {}
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      if {[lsearch -exact $open_pins $pin] < 0 && [lsearch -exact $new $pin] < 0} {
        lappend new $pin
      }
    }
    if {[llength $new] == 0} {
      error "detail_route: detailed route failed: $message"
    }
    set f [open $open_file a]
    foreach pin $new {
      puts $f $pin
    }
    close $f
    close [open $retry_file w]
    error "detail_route: DRT-1231 on [llength $new] pins ([join $new {, }]);\
      their nets lose their wires in the next attempt"
  }
  if {![design_is_routed]} {
    error "detail_route: nets are left open after detailed route"
  }
  # The router ends after its last pass whether or not it reached zero.
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    error "detail_route: the router reported no violation count"
  }
  set left [lindex $counts end]
  if {$left > 0} {
    error "detail_route: $left violations left after the detailed route"
  }
  set rerouted 0
  dict for {name shape} $kept {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [list [$wire count] [$wire length]] ne $shape} {
      incr rerouted
    }
  }
  puts "detail_route: [dict size $kept] nets kept their wires,\
    $rerouted of them were routed again by the detailed router"
}
