# ============================================================================
# extract.tcl: parasitics of a routed database
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/net_names.tcl

# The same names as the ECO session that reads the file
rename_instance_nets

# The kit has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(SPEF_OUTPUT)
