# ------------------------------------------------------------------
# dump_cells.tcl   instance boxes of a database for the layout picture
# ------------------------------------------------------------------
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set stream [open $::env(PICTURE_BOXES) w]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $stream "[[$inst getMaster] getType] [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
