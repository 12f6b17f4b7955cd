# Clock tree stage: sourced before the tree is built and again after it
source [file join [file dirname [info script]] setup.tcl]

if {![info exists ::odp_clock_nets]} {
  # before the tree
  # Clock wires are estimated on M5 (19 ohm/um), where the tree is routed,
  # and not at the platform's average of 51 ohm/um.
  set_wire_rc -clock -layer M5
  source [file join [file dirname [info script]] clock_trunk.tcl]
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets $::odp_clock_nets]
} else {
  # after the tree
  source [file join [file dirname [info script]] .. scripts scan_reorder.tcl]
  estimate_parasitics -placement

  # The port budgets count from the mean clock arrival, so the SDC is read
  # again on the built tree before timing is repaired at both corners.
  set ::clock_tree_built 1
  source $::env(ODP_FLOW_SDC)
  source [file join [file dirname [info script]] clock_balance.tcl]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  if {[info exists ::env(ODP_CTS_TRIAL)] && $::env(ODP_CTS_TRIAL)} {
    # a tree-only trial: the tree is judged by its skew, before any repair
    return
  }

  # The gate copies load the enable nets anew, so slew and fanout are
  # repaired before timing.
  repair_design_helper

  # Setup repair stops after 500 iterations in all. In run r16 the worst
  # slack stopped moving at iteration 470 (u_miss.hostop, a logic path), and
  # the next 600 took half an hour for 3 ns of TNS.
  repair_timing_helper -max_iterations 500

  # Gate copies from the trunk and from repair take their test enables from
  # wherever the scan_en tree happened to be, so it is built again.
  source [file join [file dirname [info script]] .. scripts scan_buffers.tcl]
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
