# ------------------------------------------------------------------
# scan_stitch.tcl   scan chains stitched by location
# ------------------------------------------------------------------
source flow/config.tcl
read_db $build_dir/3_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/scan_lib.tcl
set by_clock [scan_flops_by_clock]

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------
# Each core chain takes one column of the die, in flop count. It runs
# north through the column's west half and back south through its east
# half, so both ends lie near the south edge, where the scan pins are.
# Within a half, rows of flops 2.16 um high are walked in turns. The
# clock tree stage orders the chains again by clock branch.
set band_height [expr {8 * $row_height}]

proc column_order {flops} {
    set by_x  [lsort -real -index 1 $flops]
    set half  [expr {[llength $by_x] / 2}]
    set west  [lrange $by_x 0 [expr {$half - 1}]]
    set east  [lrange $by_x $half end]
    return [concat [serpentine $west 1 $::band_height] [serpentine $east 0 $::band_height]]
}

set core_flops  [lsort -real -index 1 [dict get $by_clock clk]]
set core_count  [llength $core_flops]
set chains      [dict create 0 [column_order [dict get $by_clock hclk]]]
set first       0
for {set chain 1} {$chain <= $core_chains} {incr chain} {
    set length [expr {$core_count / $core_chains + ($chain <= $core_count % $core_chains)}]
    set column [lrange $core_flops $first [expr {$first + $length - 1}]]
    dict set chains $chain [column_order $column]
    incr first $length
}

stitch_chains $chains
write_db $build_dir/3_scan.odb
