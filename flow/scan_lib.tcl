# ------------------------------------------------------------------
# scan_lib.tcl   scan flop lookup, chain order and stitching
# ------------------------------------------------------------------
# Sourced by scan_stitch.tcl after placement and by cts.tcl after the
# tree, with block, dbu, report_dir, build_dir and core_chains set.

# ------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------
# A flop's clock is the port at the root of its clock net, found
# through clock gates and buffers.
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

proc scan_flops_by_clock {} {
    set by_clock [dict create clk {} hclk {}]
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $by_clock $root]} {
            error "scan: [$inst getName] is clocked from '$root'"
        }
        set box [$inst getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        dict lappend by_clock $root [list $inst $x $y]
    }
    return $by_clock
}

# ------------------------------------------------------------------
# Serpentine order
# ------------------------------------------------------------------
# Bands of the given height are walked in turns, north or south.
proc serpentine {flops north band_height} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int($y / $band_height)}]
        set along [expr {($band % 2) ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    set direction [expr {$north ? "-increasing" : "-decreasing"}]
    set order [lsort -real -index 1 $keyed]
    set order [lsort -integer -index 0 $direction $order]
    return [lmap item $order {lindex $item 2}]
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

proc stitch_chains {chains} {
    set report [open $::report_dir/scan_chains.txt w]
    set order  [open $::build_dir/scan_chains.txt w]
    dict for {chain flops} $chains {
        if {![llength $flops]} {
            error "scan: chain $chain is empty"
        }

        # Scan input
        set in_net [port_side_net "scan_in\[$chain\]"]
        if {$in_net eq "NULL"} {
            error "scan: scan_in\[$chain\] has no net"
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
        set out_bterm [$::block findBTerm "scan_out\[$chain\]"]
        set out_net   [$out_bterm getNet]
        set driver    ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "scan: scan_out\[$chain\] has no port buffer"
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
    foreach inst [$::block getInsts] {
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
    for {set chain 1} {$chain <= $::core_chains} {incr chain} {
        lappend lengths [llength [dict get $chains $chain]]
    }
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts $report [format "core chains %d to %d flops, spread %d; tie cells removed %d" $shortest $longest \
        [expr {$longest - $shortest}] $removed]
    close $report
    puts [exec cat $::report_dir/scan_chains.txt]

    if {$longest - $shortest > 1} {
        error "scan: core chains differ by more than one flop"
    }
}

# ------------------------------------------------------------------
# Order by clock branch
# ------------------------------------------------------------------
# Flops of one leaf net are kept together, so that a shift path leaves
# its clock branch only where one leaf's flops end. The leaves are
# walked by their centres in bands of branch_band um, and each leaf's
# flops in columns of 2.16 um in the direction of its band.
proc branch_order {flops branch_band} {
    set groups [dict create]
    foreach flop $flops {
        set net [[[lindex $flop 0] findITerm CLK] getNet]
        dict lappend groups [$net getName] $flop
    }
    set keyed {}
    dict for {name members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $members {
            set sum_x [expr {$sum_x + [lindex $flop 1]}]
            set sum_y [expr {$sum_y + [lindex $flop 2]}]
        }
        set count [llength $members]
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set band [expr {int($y / $branch_band)}]
        lappend keyed [list $band [expr {($band % 2) ? -$x : $x}] $name $members]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]]

    set order {}
    foreach item $keyed {
        lassign $item band along name members
        set columns {}
        foreach flop $members {
            lassign $flop inst x y
            set column [expr {int($x / (8 * $::row_height))}]
            set east   [expr {$band % 2 == 0}]
            set up     [expr {($column % 2) == 0}]
            lappend columns [list [expr {$east ? $column : -$column}] [expr {$up ? $y : -$y}] $flop]
        }
        set columns [lsort -integer -index 0 [lsort -real -index 1 $columns]]
        lappend order {*}[lmap column $columns {lindex $column 2}]
    }
    return $order
}

# The core's order is cut into chains of equal length, within one flop.
proc branch_chains {by_clock branch_band} {
    set chains [dict create 0 [branch_order [dict get $by_clock hclk] $branch_band]]
    set core   [branch_order [dict get $by_clock clk] $branch_band]
    set count  [llength $core]
    set first  0
    for {set chain 1} {$chain <= $::core_chains} {incr chain} {
        set length [expr {$count / $::core_chains + ($chain <= $count % $::core_chains)}]
        dict set chains $chain [lrange $core $first [expr {$first + $length - 1}]]
        incr first $length
    }
    return $chains
}
