# ------------------------------------------------------------------
# timing_model.tcl   Liberty view of the block at one corner
# ------------------------------------------------------------------
# One corner a session: with several loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the top. The SDC is
# read without a driving cell, which the model would count into every
# arc.
source flow/config.tcl
set corner $::env(CORNER)

suppress_message STA 1212
read_db $build_dir/6_final.odb
define_corners $corner
foreach lib [kit_liberty $corner $vt_flavours] {
    read_liberty -corner $corner $lib
}
foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
}
read_spef $build_dir/6_final.spef

set free_test_inputs 0
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/func.sdc

write_timing_model -library_name fracturer_$corner -cell_name $design_name \
    $build_dir/6_final_$corner.lib
