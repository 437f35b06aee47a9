# Extraction of a routed database in a session of its own
# Extraction drops the router's patches from the database in memory, so a session that
# extracts must not write the database again; the ECO reads this SPEF instead.

source flow/scripts/session.tcl
source flow/scripts/backend_settings.tcl
file mkdir [file dirname $::env(FLOW_SPEF)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(FLOW_SPEF)
puts "extract: wrote $::env(FLOW_SPEF)"
