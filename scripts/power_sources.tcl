# ------------------------------------------------------------------
# power_sources.tcl   supply feed points on the M9 straps
# ------------------------------------------------------------------
# Writes the sign-off configuration's feed points for VDD and VSS: on
# every M9 strap of the net, a point every 40 um from its south end,
# which the integration notes require of the top's bumps.
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch 40.0

set out [open $::env(SOURCES_FILE).part w]
puts $out "# ------------------------------------------------------------------"
puts $out "# [file tail $::env(SOURCES_FILE)]   supply feed points, generated"
puts $out "# ------------------------------------------------------------------"
puts $out "# Written by scripts/power_sources.tcl from [file tail $::env(POWER_DB)]; do not edit."
puts $out "\[power\]"

foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M9"} {
                continue
            }
            set x      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set bottom [expr {[$box yMin] / double($dbu) + 1.0}]
            set top    [expr {[$box yMax] / double($dbu) - 1.0}]
            for {set y $bottom} {$y <= $top} {set y [expr {$y + $pitch}]} {
                lappend points [format {["M9", %.3f, %.3f]} $x $y]
            }
        }
    }
    if {![llength $points]} {
        error "power_sources: $name has no M9 strap"
    }
    puts $out "sources.$name = \[\n    [join [lsort -dictionary $points] ",\n    "],\n\]"
    puts "power_sources: $name [llength $points] points"
}
close $out
file rename -force $::env(SOURCES_FILE).part $::env(SOURCES_FILE)
