# Clock tree stage: sourced before the tree is built and again after it
source [file join [file dirname [info script]] setup.tcl]

if {![info exists ::odp_sram_clocks]} {
  # before the tree
  # Clock wires are estimated on M5 (19 ohm/um), where the tree is routed,
  # and not at the platform's average of 51 ohm/um.
  set_wire_rc -clock -layer M5

  # The SRAM clock pins leave their net while the tree is built. Left on it,
  # they get a macro tree of their own that arrives well before the flops
  # and costs hold buffers on every SRAM input.
  set ::odp_sram_clocks {}
  foreach inst [odp_instances_of $::odp_sram_master] {
    set iterm [$inst findITerm clk]
    lappend ::odp_sram_clocks [list $inst [odp_clock_port $iterm]]
    $iterm disconnect
  }
} else {
  # after the tree
  # Each SRAM clock pin joins the ungated leaf net of the register tree whose
  # buffer is nearest to the pin, so the SRAM is clocked like the flops beside it.
  foreach pair $::odp_sram_clocks {
    lassign $pair inst port
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
      error "clock: no shape for the clock pin of [$inst getName]"
    }
    set best ""
    set best_distance ""
    foreach buffer [[odp_block] getInsts] {
      set output [$buffer findITerm Y]
      if {![string match clkbuf* [$buffer getName]] || $output eq "NULL"} {
        continue
      }
      set leaf [$output getNet]
      if {[odp_clock_gated $leaf]} {
        continue
      }
      set drives_flops 0
      foreach sink [$leaf getITerms] {
        if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
          set drives_flops [expr {[odp_clock_port $sink] eq $port}]
          break
        }
      }
      if {!$drives_flops} {
        continue
      }
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no register leaf net for [$inst getName]"
    }
    $pin connect $best
    puts "clock: [$inst getName] on [$best getName], [odp_um $best_distance] um from its buffer"
  }
  source [file join [file dirname [info script]] .. scripts scan_reorder.tcl]
  estimate_parasitics -placement

  # The port budgets count from the mean clock arrival, so the SDC is read
  # again on the built tree before timing is repaired at both corners.
  set ::clock_tree_built 1
  source $::env(ODP_FLOW_SDC)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  if {[info exists ::env(ODP_CTS_TRIAL)] && $::env(ODP_CTS_TRIAL)} {
    # a tree-only trial: the tree is judged by its skew, before any repair
    return
  }
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
