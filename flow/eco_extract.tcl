# ------------------------------------------------------------------
# eco_extract.tcl   parasitics of the routed database for the ECO
# ------------------------------------------------------------------
# Extraction runs in a session of its own, since it drops the router's
# patches from the database that it works on.
source flow/config.tcl
set start_db $build_dir/5_2_route.odb
source flow/load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
