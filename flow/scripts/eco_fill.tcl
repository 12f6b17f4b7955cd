# Fill of the ECO's routed database, read from its DEF so that the database's tables are built
# anew (eco_route_detail.tcl)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_10_eco_routed.def
read_sdc $::env(RESULTS_DIR)/5_9_eco_edit.sdc

# A DEF carries no global connection rules, so the fillers' supply pins need them again.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# 6_1_fill is where the threshold swap, the flow's final report and GDS steps start
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
