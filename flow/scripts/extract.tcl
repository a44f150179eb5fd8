source $::env(FLOW_SCRIPTS)/common.tcl

# Extraction rewrites the routed wires in the database it runs on, so it
# runs in a session of its own on a copy read from disk.
read_db $::env(EXTRACT_DB)
read_views 0
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
