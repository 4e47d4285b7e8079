# ------------------------------------------------------------------
# floorplan.tcl   outline, macros, pins, taps and grid
# ------------------------------------------------------------------
source flow/load.tcl
read_verilog $build_dir/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
    return [expr {round(double($value) / $step) * $step}]
}

# Nearest track of a layer along x or y, in microns
proc on_track {layer axis value} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    set origin [microns $origin]
    set step   [microns $step]
    return [expr {$origin + [snap [expr {$value - $origin}] $step]}]
}

# ------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------
# Synthesis leaves one tie cell per unit, and each load gets its own.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# Plain flops count at their scan twin's area, because the swap comes
# before placement and the utilization target is for that netlist.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin   [scan_twin [$inst getName] [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core height is a whole number of rail pairs.
set margin $core_margin
lassign $die_size die_width die_height
set core_height [expr {$die_height - 2 * $margin}]
set core_width  [expr {$die_width - 2 * $margin}]
if {abs([snap $core_height [expr {2 * $row_height}]] - $core_height) > 1e-6} {
    error "floorplan: core height $core_height um is no whole number of rail pairs"
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_wire_models

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
proc macro_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# The macro pins lie on M4 tracks when the lower edge lies on a
# multiple of the M4 pitch, which is rounded down to stay in the core.
proc put_macro {inst x y orient} {
    set pitch [microns [[$::tech findLayer M4] getPitch]]
    set x [expr {$::core_x0 + [snap [expr {$x - $::core_x0}] $::site_width]}]
    set y [expr {floor($y / $pitch + 1e-6) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set vertex_width  [microns [[[ord::get_db] findMaster $vertex_ram] getWidth]]
set vertex_height [microns [[[ord::get_db] findMaster $vertex_ram] getHeight]]
set seam_width    [microns [[[ord::get_db] findMaster $seam_ram] getWidth]]
set seam_height   [microns [[[ord::get_db] findMaster $seam_ram] getHeight]]

# Regions along x, as fractions of the core width
set lanes_start   0.09
set banks_start   0.50
set banks_end     0.90

# Four lane bands over a south strip for the register file and the
# bridge. A band takes 24 of 124 um of core, and never less than a
# vertex buffer with its halos.
set lane_band   [expr {max($core_height * 24.0 / 124.0, $vertex_height + 2 * 0.54 + 0.5)}]
set south_strip [expr {$core_height - 4 * $lane_band}]
if {$south_strip < 10.0} {
    error "floorplan: a south strip of $south_strip um leaves no room for the register file"
}

# Vertex buffers, lane 0 north, pins facing east into their lane
for {set lane 0} {$lane < 4} {incr lane} {
    set band_low [expr {$core_y0 + $south_strip + (3 - $lane) * $lane_band}]
    set x [expr {$core_x0 + $lanes_start * $core_width}]
    set y [expr {$band_low + ($lane_band - $vertex_height) / 2.0}]
    put_macro [macro_of $vertex_ram "*u_lane$lane.u_vbuf*"] $x $y MY
}

# Seam banks, pass 0 along the north edge and pass 1 along the south
# edge. Each bank is a facing pair with its logic in the channel between,
# and a free gap separates the two pairs of a row.
set bank_span    [expr {($banks_end - $banks_start) * $core_width}]
set free_width   [expr {$bank_span - 4 * $seam_width}]
set bank_channel [snap [expr {0.4 * $free_width}] $site_width]
set pair_gap     [snap [expr {$free_width - 2 * $bank_channel}] $site_width]
set pair_width   [expr {2 * $seam_width + $bank_channel}]
if {$bank_channel < 8.0} {
    error "floorplan: bank channels of $bank_channel um are too narrow"
}

set north_row [expr {$core_y1 - $seam_height}]
set south_row $core_y0
set bank_rows [list 0 $north_row 1 $north_row 2 $south_row 3 $south_row]
set gaps {}
dict for {bank y} $bank_rows {
    set x [expr {$core_x0 + $banks_start * $core_width + ($bank % 2) * ($pair_width + $pair_gap)}]
    put_macro [macro_of $seam_ram "*u_bank$bank.u_ram_lo*"] $x $y MY
    put_macro [macro_of $seam_ram "*u_bank$bank.u_ram_hi*"] [expr {$x + $seam_width + $bank_channel}] $y R0
    if {$bank % 2 == 0} {
        lappend gaps [list [expr {$x + $pair_width}] $y]
    }
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------
# Rows stop short of every macro. On the pin side a soft blockage keeps
# global placement off, so that legalized hold buffers find room there.
set halo_x     1.08
set halo_y     0.54
set pin_apron  4.32

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0  [microns [$box xMin]]
    set y0  [microns [$box yMin]]
    set x1  [microns [$box xMax]]
    set y1  [microns [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        create_blockage -region [list $x1 $y0 [expr {$x1 + $pin_apron}] $y1] -soft
    } else {
        create_blockage -region [list [expr {$x0 - $pin_apron}] $y0 $x0 $y1] -soft
    }
}

# The gap between the two bank pairs of a row stays free of logic,
# which would otherwise choke the routes into the bank channels.
foreach gap $gaps {
    lassign $gap x y
    create_blockage -region [list $x $y [expr {$x + $pair_gap}] [expr {$y + $seam_height}]] -soft
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# Each group is spread evenly over its stretch of edge, on the pin
# layer's tracks, in the order given.
proc bus {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc spread_pins {names side from to} {
    set count [llength $names]
    set step  [expr {($to - $from) / $count}]
    set depth 0.24
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $side {
            west {
                set layer $::pin_layer_sides
                set location [list [expr {$depth / 2}] [on_track $layer y $along]]
            }
            east {
                set layer $::pin_layer_sides
                set location [list [expr {$::die_width - $depth / 2}] [on_track $layer y $along]]
            }
            south {
                set layer $::pin_layer_south
                set location [list [on_track $layer x $along] [expr {$depth / 2}]]
            }
        }
        set width [microns [[$::tech findLayer $layer] getWidth]]
        set size  [expr {$side eq "south" ? [list $width $depth] : [list $depth $width]}]
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size -placed_status
    }
}

# Figure stream, west edge, control bits in the middle
set figure_pins [concat [bus fig_tdata 255 128] fig_tvalid fig_tready fig_tlast [bus fig_tdata 127 0]]
spread_pins $figure_pins west $core_y0 $core_y1

# Shot streams, east edge, pass 0 north and pass 1 south
set middle [expr {$die_height / 2.0}]
spread_pins [concat shot0_tvalid shot0_tready shot0_tlast [bus shot0_tdata 127 0]] east $middle $core_y1
spread_pins [concat [bus shot1_tdata 127 0] shot1_tlast shot1_tready shot1_tvalid] east $core_y0 $middle

# Core clock at the middle of the south edge
place_pin -pin_name clk -layer $pin_layer_south -pin_size {0.024 0.24} -placed_status \
    -location [list [on_track $pin_layer_south x [expr {$die_width / 2.0}]] 0.12]

# Register port, resets and test pins, south edge under the register strip
set south_pins [concat \
    [bus scan_in 15 0] scan_en test_mode rst_n hresetn hclk \
    ahb_hsel [bus ahb_haddr 11 0] [bus ahb_htrans 1 0] ahb_hwrite [bus ahb_hsize 2 0] ahb_hready \
    [bus ahb_hwdata 31 0] ahb_hreadyout ahb_hresp [bus ahb_hrdata 31 0] \
    [bus scan_out 15 0]]
spread_pins $south_pins south [expr {$core_x0 + $lanes_start * $core_width}] [expr {$core_x0 + 0.46 * $core_width}]

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
source flow/pdn.tcl

# ------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------
source flow/reserve_tracks.tcl

# ------------------------------------------------------------------
# Report and database
# ------------------------------------------------------------------
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.1f um2" "standard cells after scan" $cell_area]
puts $report [format "%-28s %10.1f um2" "macros" $macro_area]
puts $report [format "%-28s %10.1f um2" "core area" $core_area]
puts $report [format "%-28s %10.2f %%" "utilization" $utilization]
puts $report [format "%-28s %10.2f um" "lane band" $lane_band]
puts $report [format "%-28s %10.2f um" "bank channel" $bank_channel]
puts $report [format "%-28s %10.2f um" "gap between bank pairs" $pair_gap]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "%-28s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    }
}
close $report
puts [exec cat $report_dir/floorplan.txt]

write_db $build_dir/2_floorplan.odb
