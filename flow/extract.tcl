set clock_tree_built 1
source flow/load.tcl

# Extraction drops the router's patches from the database that it runs on,
# so it runs in a session of its own and leaves only the parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
