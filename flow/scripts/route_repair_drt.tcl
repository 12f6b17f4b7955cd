# Detailed route of the repaired design, then its slack on the new routes
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repaired.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "route_repair_drt: 5_2_route_repaired.odb holds no global routes"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -verbose 1

# The database is written ahead of the extraction, which rewrites every wire as one path through
# its vias and drops the min-area patches. The detailed router misreads such wires and routes
# every net again in a later ECO route.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "route_repair: slack after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
