# ------------------------------------------------------------------
# scan_stitch.tcl   scan chains stitched by location
# ------------------------------------------------------------------
source flow/config.tcl
read_db $build_dir/3_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------
# A flop's clock is the port at the root of its clock net, found
# through clock gates and buffers.
proc clock_root {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set pin   [$driver findITerm $input]
        if {$pin eq "NULL"} {
            break
        }
        set net [$pin getNet]
    }
    return ""
}

set by_clock [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $by_clock $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root'"
    }
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend by_clock $root [list $inst $x $y]
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------
# Each core chain takes one column of the die, in flop count. It runs
# north through the column's west half and back south through its east
# half, so both ends lie near the south edge, where the scan pins are.
# Within a half, rows of flops 2.16 um high are walked in turns.
set band_height [expr {8 * $row_height}]

proc serpentine {flops north} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int($y / $::band_height)}]
        set along [expr {($band % 2) ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    set direction [expr {$north ? "-increasing" : "-decreasing"}]
    set order [lsort -real -index 1 $keyed]
    set order [lsort -integer -index 0 $direction $order]
    return [lmap item $order {lindex $item 2}]
}

proc column_order {flops} {
    set by_x  [lsort -real -index 1 $flops]
    set half  [expr {[llength $by_x] / 2}]
    set west  [lrange $by_x 0 [expr {$half - 1}]]
    set east  [lrange $by_x $half end]
    return [concat [serpentine $west 1] [serpentine $east 0]]
}

set core_chains 15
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

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------
# SDFHx* has only QN, so each flop inverts the chain. The scan ports
# keep the buffers that placement put on them, whose other ends move
# from the tie cells to the chain.
proc port_side_net {port_name} {
    set bterm [$::block findBTerm $port_name]
    set net   [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$iterm getMTerm] ne "NULL"
            && [[$iterm getMTerm] getName] eq "A"} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
        $pin connect $net
    }
    return $net
}

set report [open $report_dir/scan_chains.txt w]
set order  [open $build_dir/scan_chains.txt w]
dict for {chain flops} $chains {
    if {![llength $flops]} {
        error "scan_stitch: chain $chain is empty"
    }

    # Scan input
    set in_net [port_side_net "scan_in\[$chain\]"]
    if {$in_net eq "NULL"} {
        error "scan_stitch: scan_in\[$chain\] has no net"
    }

    set previous $in_net
    foreach flop $flops {
        set inst [lindex $flop 0]
        set si   [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
        puts $order "$chain [$inst getName]"
    }

    # Scan output, through its port buffer
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net   [$out_bterm getNet]
    set driver    ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [$driver findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous

    lassign [lindex $flops 0] head head_x head_y
    lassign [lindex $flops end] tail tail_x tail_y
    puts $report [format "chain %2d  %5d flops  %-6s  first %-48s last %s" $chain [llength $flops] \
        [expr {$chain == 0 ? "hclk" : "clk"}] [$head getName] [$tail getName]]
}
close $order

# Tie cells left without a load go
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}

set lengths {}
for {set chain 1} {$chain <= $core_chains} {incr chain} {
    lappend lengths [llength [dict get $chains $chain]]
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report [format "core chains %d to %d flops, spread %d; tie cells removed %d" $shortest $longest \
    [expr {$longest - $shortest}] $removed]
close $report
puts [exec cat $report_dir/scan_chains.txt]

if {$longest - $shortest > 1} {
    error "scan_stitch: core chains differ by more than one flop"
}

write_db $build_dir/3_scan.odb
