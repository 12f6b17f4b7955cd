# Liberty timing model of the routed block at one corner
set corner $::env(ODP_HANDOFF_CORNER)
set folder $::env(ODP_HANDOFF_DIR)

# Only this corner's libraries and parasitics are loaded. With several
# corners in one session the fast model took the slow clock-to-output.
set library_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $library_lists $corner]} {
  error "handoff_model: no corner $corner"
}
define_corners $corner
foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  puts "handoff_model: $corner reads [file tail $library]"
  read_liberty -corner $corner $library
}
read_db $::env(ODP_HANDOFF_DB)

# The SDC is the functional mode's without set_driving_cell, because
# write_timing_model would count the driver of the clock port into every arc.
# It is read before the SPEF, since a load set after read_spef is timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(ODP_HANDOFF_SDC)
read_spef -corner $corner $folder/odp_tracker_$corner.spef

# worst slack on the way, for the log
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name odp_tracker_$corner -cell_name odp_tracker $folder/odp_tracker_$corner.lib
