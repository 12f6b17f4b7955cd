# Detailed route after the route repair, one attempt per session
# Starts from 5_2_route_repair_pre.odb, where the nets that the repair changed have guides and
# no wires, and every other net keeps its wires. An attempt that stops with DRT-1231 names
# more nets to unroute in the next one (detail_route_retry.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repair_pre.odb 5_1_grt.sdc
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] detail_route_retry.tcl]

proc odp_route_slack {what} {
  puts "route_repair_detail: slack $what"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

odp_detail_route 5_2_route_repair [list -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -verbose 1]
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
