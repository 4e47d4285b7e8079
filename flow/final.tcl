# ------------------------------------------------------------------
# final.tcl   final database, DEF and parasitics
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/5_3_eco.odb
source flow/load.tcl
set_wire_models

# ------------------------------------------------------------------
# Database and DEF
# ------------------------------------------------------------------
# Both are written before extraction, which drops the router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
