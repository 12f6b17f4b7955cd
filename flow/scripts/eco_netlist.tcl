# Netlist of the ECO's start database, for the patch to name its cells
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ODP_ECO_START).odb $::env(ODP_ECO_START).sdc
write_verilog $::env(RESULTS_DIR)/$::env(ODP_ECO_START).v
