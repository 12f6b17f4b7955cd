# Global route after the clock tree, then design, setup, hold and antenna
# repair on global-route parasitics.
# The stock step's pin_access pass left 13 overflowed segments where this
# route, without it, ends with none (run r08). The detailed router finds its
# own pin access.
# Run r08 read -76 ps of hold at the fast corner on global-route parasitics,
# where the tree step had left +3.9 ps on placement estimates.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] fastroute.tcl]

proc odp_grt_slack { what } {
  puts "odp_grt: slack $what"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
odp_grt_slack "after global route"

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Slew, capacitance and setup on global-route parasitics, then hold at both
# corners together with the flow's hold margin. In run r18 a placement buffer
# drove 66 fF to u_miss.hostop over a wire that the global route made 345 ps
# long (1,036 ps of slew), and setup fell from -53.6 ps to -347.1 ps.
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -max_iterations 150 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
odp_grt_slack "after hold repair"

# antenna diodes on the global routes; the detailed router's own antenna
# passes are not run (config.mk)
repair_antennas -iterations 3 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
odp_grt_slack "after antenna repair"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
