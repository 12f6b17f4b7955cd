# Parasitics and LEF abstract of a routed database, for the hand-off views
set database $::env(ODP_HANDOFF_DB)
set folder $::env(ODP_HANDOFF_DIR)

# The cells' libraries give the units of the platform's RC settings.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database

# OpenRCX with the platform's rules, after its via resistances as in the
# flow's final stage. The kit has one set of rules, so this one extraction
# serves every corner.
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/odp_tracker.spef

write_abstract_lef -bloat_occupied_layers $folder/odp_tracker.lef
