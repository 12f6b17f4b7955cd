# Detailed route of the ECO's nets, one attempt per session, then fill and the final views
# Starts from 5_10_eco_route_pre.odb, where only the edit's nets have guides and no wires. An
# attempt that stops with DRT-1231 names more nets to unroute in the next one
# (detail_route_retry.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_10_eco_route_pre.odb 5_9_eco_edit.sdc
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] detail_route_retry.tcl]

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
odp_detail_route 5_10_eco_route $route_args

# The routed database before fill: filler placement once spent over an hour in row 0 after a
# clean route, and the route should not be lost with it.
orfs_write_db $::env(RESULTS_DIR)/5_10_eco_routed.odb
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# 6_1_fill is where the flow's final report and GDS steps start (do-6_report, do-gds); they
# write 6_final.odb, its DEF and netlist again from it, as for the base.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
write_verilog $::env(RESULTS_DIR)/6_final.v
