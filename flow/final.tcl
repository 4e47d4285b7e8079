# ------------------------------------------------------------------
# final.tcl   final database, netlist, parasitics and abstract
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/5_3_eco.odb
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
# Pin order
# ------------------------------------------------------------------
# One line a pin, by edge and then along it, west and east from south to
# north and south from west to east, for the top's own floorplan.
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set pin_rows {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
        set edge [lindex [lsort -integer -index 0 [list \
            [list [expr {$x - [$die xMin]}] west $y] \
            [list [expr {[$die xMax] - $x}] east $y] \
            [list [expr {$y - [$die yMin]}] south $x] \
            [list [expr {[$die yMax] - $y}] north $x]]] 0]
        lappend pin_rows [list [lindex $edge 1] [lindex $edge 2] [$bterm getName] $layer \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
set pin_file [open $build_dir/6_final.pins w]
puts $pin_file [format "# %-6s %5s  %-20s %-5s %10s %10s" edge order pin layer x_um y_um]
foreach edge {west east south north} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $pin_rows $edge]] {
        lassign $row side along name layer x y
        puts $pin_file [format "  %-6s %5d  %-20s %-5s %10.3f %10.3f" $side $order $name $layer $x $y]
        incr order
    }
}
close $pin_file

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------
# The reserved M7 tracks are obstructions in the database, so the
# abstract carries them to the top.
write_abstract_lef -bloat_occupied_layers $build_dir/6_final.lef
