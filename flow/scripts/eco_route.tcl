# ECO route: the nets that the edit touched are routed again, globally and then in detail,
# with the rest of the routing kept; then fill and the final views
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_edit.odb 5_9_eco_edit.sdc
source [file join [file dirname [info script]] fastroute.tcl]
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/5_9_eco_edit.nets]
set names [split [string trim [read $stream]] "\n"]
close $stream

# A net whose pins moved keeps no wire, so both routers take it as new.
global_route -start_incremental
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "eco_route: [llength $names] nets routed again, $destroyed of them had wires"

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
write_verilog $::env(RESULTS_DIR)/6_final.v
