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

# Fill runs in a session of its own from the DEF (eco_fill.tcl). On ECO 2's route of eco1 the
# database's instance table looped in dbInst::create at the same filler, in the router's
# session and in a fresh one; read from the DEF, the same fill took 2 s.
orfs_write_db $::env(RESULTS_DIR)/5_10_eco_routed.odb
write_def $::env(RESULTS_DIR)/5_10_eco_routed.def
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
