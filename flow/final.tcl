# ------------------------------------------------------------------
# final.tcl   final database, netlist, parasitics and abstract
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/5_2_route.odb
source flow/load.tcl
set_wire_models

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Database and DEF
# ------------------------------------------------------------------
# Both are written before extraction, which drops the router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------
# Fill, decap and tap cells have no function and stay out.
set physical {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $build_dir/6_final.v

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------
# The reserved M7 tracks are obstructions in the database, so the
# abstract carries them to the top.
write_abstract_lef -bloat_occupied_layers $build_dir/6_final.lef
