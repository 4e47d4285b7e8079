# ------------------------------------------------------------------
# handoff.tcl   netlists, abstract, parasitics and layout views
# ------------------------------------------------------------------
source flow/config.tcl
read_db $build_dir/6_final.odb

set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set dbu        [$block getDbUnitsPerMicron]
set provenance "run $::env(HANDOFF_RUN), commit $::env(HANDOFF_COMMIT), from $build_dir/6_final.odb"
file mkdir $handoff_dir

# Header lines ahead of a view that was written beside its place
proc place_with_header {part path header} {
    set out [open $path.new w]
    puts $out $header
    set in [open $part]
    fconfigure $in  -translation binary
    fconfigure $out -translation binary
    fcopy $in $out
    close $in
    close $out
    file delete $part
    file rename -force $path.new $path
}

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------
# Fill, decap and tap cells have no function and stay out of the
# netlist without supply pins. The one with supply pins keeps them,
# because they connect to the rails as the layout does.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        lappend physical $master
    }
}
set physical [lsort -unique $physical]

write_verilog -remove_cells $physical $handoff_dir/fracturer.v.part
place_with_header $handoff_dir/fracturer.v.part $handoff_dir/fracturer.v \
    "// fracturer netlist without supply pins, fill, decap and tap cells\n// $provenance"

write_verilog -include_pwr_gnd $handoff_dir/fracturer_pg.v.part
place_with_header $handoff_dir/fracturer_pg.v.part $handoff_dir/fracturer_pg.v \
    "// fracturer netlist with supply pins and every cell of the layout\n// $provenance"
puts "handoff: netlists written, [llength $physical] physical masters kept out of fracturer.v"

# ------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------
# The flow's obstructions on M7 mark the reserved tracks, and stop
# short of any supply via that lands on one. Each piece becomes an
# open lane of the abstract, widened by the layer's spacing on both
# sides, so that a wire of the top at minimum width fits on the track.
set reserved [$tech findLayer $reserved_layer]
set half     [expr {[$reserved getWidth] / 2}]
set spacing  [$reserved getSpacing]
set die      [$block getDieArea]
set x_origin [$die xMin]
set y_origin [$die yMin]
set tracks   [[$block findTrackGrid $reserved] getGridX]

set lanes [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserved_layer} {
        continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set index  [lsearch -exact -integer $tracks $centre]
    if {$index < 0 || $index % $reserved_every != 0} {
        error "handoff: $reserved_layer obstruction at x [expr {$centre / double($dbu)}] um is on no reserved track"
    }
    dict lappend lanes $centre [list [$box yMin] [$box yMax]]
}
set reserved_count [expr {([llength $tracks] + $reserved_every - 1) / $reserved_every}]
if {[dict size $lanes] != $reserved_count} {
    error "handoff: [dict size $lanes] of $reserved_count reserved $reserved_layer tracks carry an obstruction"
}

# ------------------------------------------------------------------
# M7 obstruction
# ------------------------------------------------------------------
# The layer is covered between the lanes and across the gaps of each
# lane, where a supply via stands on the track.
proc micron {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc cover {x0 y0 x1 y1} {
    lappend ::cover_rects [format "     RECT  %s %s %s %s ;" \
        [micron [expr {$x0 - $::x_origin}]] [micron [expr {$y0 - $::y_origin}]] \
        [micron [expr {$x1 - $::x_origin}]] [micron [expr {$y1 - $::y_origin}]]]
}

set cover_rects {}
set open_length 0
set from_x [$die xMin]
foreach centre [lsort -integer [dict keys $lanes]] {
    set left  [expr {max([$die xMin], $centre - $half - $spacing)}]
    set right [expr {min([$die xMax], $centre + $half + $spacing)}]
    if {$left > $from_x} {
        cover $from_x [$die yMin] $left [$die yMax]
    }
    set from_y [$die yMin]
    foreach piece [lsort -integer -index 0 [dict get $lanes $centre]] {
        lassign $piece low high
        if {$low > $from_y} {
            cover $left $from_y $right $low
        }
        incr open_length [expr {$high - max($low, $from_y)}]
        set from_y [expr {max($from_y, $high)}]
    }
    if {$from_y < [$die yMax]} {
        cover $left $from_y $right [$die yMax]
    }
    set from_x $right
}
if {$from_x < [$die xMax]} {
    cover $from_x [$die yMin] [$die xMax] [$die yMax]
}
set open_share [expr {100.0 * $open_length / ([dict size $lanes] * double([$die dy]))}]

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------
# write_abstract_lef covers each occupied layer whole, M7 too. That one
# rectangle is replaced by the cover above.
set written $handoff_dir/fracturer.lef.written
write_abstract_lef -bloat_occupied_layers $written

set in       [open $written]
set out      [open $handoff_dir/fracturer.lef.part w]
set in_obs   0
set skipping 0
set replaced 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    }
    if {$skipping} {
        if {[regexp {^\s*RECT\s} $line]} {
            continue
        }
        set skipping 0
    }
    puts $out $line
    if {$in_obs && [regexp "^\\s*LAYER\\s+$reserved_layer\\s*;" $line]} {
        puts $out [join $cover_rects \n]
        set skipping 1
        incr replaced
    }
}
close $in
close $out
file delete $written
if {$replaced != 1} {
    error "handoff: the written abstract has $replaced $reserved_layer obstructions, expected one"
}
place_with_header $handoff_dir/fracturer.lef.part $handoff_dir/fracturer.lef \
    "# fracturer abstract\n# $provenance"
puts [format "handoff: abstract written, %s covered by %d rectangles, %d reserved tracks open over %.1f%% of their length" \
    $reserved_layer [llength $cover_rects] [dict size $lanes] $open_share]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# The kit has one RC rule set, so the file for each corner is the one
# extraction of the final layout, with a header that says so.
foreach {corner name} $spef_names {
    set rc [dict get {slow max fast min} $corner]
    set in [open $build_dir/6_final.spef]
    set out [open $handoff_dir/$name.spef.part w]
    fconfigure $in  -translation binary
    fconfigure $out -translation binary
    puts $out [gets $in]
    puts $out "// fracturer parasitics, $rc RC, for the [dict get {slow SS fast FF} $corner] corner"
    puts $out "// $provenance"
    puts $out "// The kit has one RC rule set, so the max RC and min RC files carry the same extraction."
    fcopy $in $out
    close $in
    close $out
    file rename -force $handoff_dir/$name.spef.part $handoff_dir/$name.spef
}
puts "handoff: parasitics written for [dict size $spef_names] corners from one extraction"

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# make gds streams the layout with the platform's layer table. ASAP7
# has no fill deck, so the layout holds the flow's filler and decap
# cells and no metal fill.
file copy -force $build_dir/6_final.gds $handoff_dir/fracturer.gds.part
file rename -force $handoff_dir/fracturer.gds.part $handoff_dir/fracturer.gds
puts "handoff: layout copied"
