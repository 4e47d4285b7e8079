# ------------------------------------------------------------------
# final.tcl   final database, DEF and parasitics
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/5_3_eco.odb
source flow/load.tcl
set_wire_models

# ------------------------------------------------------------------
# Vt swaps
# ------------------------------------------------------------------
# Fillers are placed again around the swapped cells, so that each gap
# takes fillers of a flavour that fits its neighbours.
set block   [ord::get_db_block]
set channel [open $build_dir/5_4_vt_swaps.txt]
set rows    [split [read $channel] \n]
close $channel
remove_fillers
set swapped 0
foreach row $rows {
    if {$row eq "" || [string match "#*" $row]} {
        continue
    }
    lassign $row name routed swapped_master
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $swapped_master]
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $routed} {
        error "final: swap row '$row' does not fit the ECO database"
    }
    $inst swapMaster $master
    incr swapped
}
puts "final: $swapped cells swapped to a faster Vt"
filler_placement $filler_cells
check_placement -verbose
global_connect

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
