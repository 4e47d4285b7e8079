# ------------------------------------------------------------------
# reserve_tracks.tcl   every third M7 track kept free for the top
# ------------------------------------------------------------------
set reserved [$tech findLayer $reserved_layer]
set tracks   [[$block findTrackGrid $reserved] getGridX]
set half     [expr {[$reserved getWidth] / 2}]
set spacing  [$reserved getSpacing]
set die      [$block getDieArea]

# The grid sets its via stacks from M5 to M8 between reserved tracks.
# Should one land on a reserved track, the obstruction stops short of
# it, so that it holds no supply metal, and the floorplan check counts
# the gap.
set landings {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            if {$reserved_layer in $layers} {
                lappend landings [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

set obstructions 0
set kept 0
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
    set x [lindex $tracks $index]
    incr kept

    set stops {}
    foreach landing $landings {
        lassign $landing x0 y0 x1 y1
        if {$x + $half + $spacing > $x0 && $x - $half - $spacing < $x1} {
            lappend stops [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
        }
    }

    set from [$die yMin]
    foreach stop [lsort -integer -index 0 $stops] {
        lassign $stop low high
        if {$low > $from} {
            odb::dbObstruction_create $block $reserved [expr {$x - $half}] $from [expr {$x + $half}] $low
            incr obstructions
        }
        set from [expr {max($from, $high)}]
    }
    if {$from < [$die yMax]} {
        odb::dbObstruction_create $block $reserved [expr {$x - $half}] $from [expr {$x + $half}] [$die yMax]
        incr obstructions
    }
}
puts "reserve_tracks: $kept of [llength $tracks] $reserved_layer tracks kept free by $obstructions obstructions"
