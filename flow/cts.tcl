# ------------------------------------------------------------------
# cts.tcl   clock trees, then timing repair on them
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/3_scan.odb
source flow/load.tcl
set_wire_models

set free_test_inputs 1
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net for the build and
# join the register tree's nearest leaf afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [$pin getNet]]
    $pin disconnect
}

# ------------------------------------------------------------------
# Large clock gates
# ------------------------------------------------------------------
source flow/clock_gate_split.tcl

# ------------------------------------------------------------------
# Tree build
# ------------------------------------------------------------------
# Clock wires are estimated on M5, where the trunk runs, not at the
# platform's default of 51 ohm/um.
set_wire_rc -clock -layer $trunk_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none -dont_use_dummy_load

# ------------------------------------------------------------------
# Root buffers at the pins
# ------------------------------------------------------------------
# The port's driver is a small buffer, so each root buffer moves next to
# its clock pin and drives the long wire itself.
foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    set box   [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        [$iterm getInst] setLocation [$box xMin] [expr {[$box yMax] + int(2 * $row_height * [$block getDbUnitsPerMicron])}]
    }
}

# ------------------------------------------------------------------
# Tree nets
# ------------------------------------------------------------------
# The tree is walked from each clock port through buffers, inverters
# and clock gates. A net that drives only registers is a leaf, and the
# others are the trunk.
proc tree_nets {port_name} {
    set nets [list [list [[$::block findBTerm $port_name] getNet] 0]]
    set trunk {}
    set leaves {}
    set free_leaves {}
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net gated
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$gated || [string match ICG* $master]}]]
                    }
                }
            }
        }
        if {[llength $next]} {
            lappend trunk $net
            lappend nets {*}$next
        } else {
            lappend leaves $net
            if {!$gated} {
                lappend free_leaves $net
            }
        }
    }
    return [list $trunk $leaves $free_leaves]
}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [tree_nets clk] core_trunk core_leaves core_free_leaves
lassign [tree_nets hclk] ahb_trunk ahb_leaves ahb_free_leaves
puts "cts: clk [llength $core_trunk] trunk and [llength $core_leaves] leaf nets,\
    hclk [llength $ahb_trunk] trunk and [llength $ahb_leaves] leaf nets"

# ------------------------------------------------------------------
# SRAM clock pins back on the tree
# ------------------------------------------------------------------
# Each gets a buffer of its own beside its clock pin, fed from the net
# above the ungated core leaf buffer nearest to it. The SRAMs have no
# clock gate, and their clock pins are large and come late on a shared
# leaf. The balancing below then sets their latency.
set root_net [[$block findBTerm clk] getNet]
foreach item $sram_pins {
    lassign $item pin old_net
    if {$old_net ne $root_net} {
        error "cts: [[$pin getInst] getName] was clocked from [$old_net getName], not the clock port"
    }
    lassign [centre [$pin getInst]] sram_x sram_y
    set best ""
    set best_distance 0
    foreach net $core_free_leaves {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [centre $driver] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf net for [[$pin getInst] getName]"
    }
    set leaf_driver ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
        }
    }
    set parent [[$leaf_driver findITerm [expr {[string match ICG* [[$leaf_driver getMaster] getName]] ? "CLK" : "A"}]] getNet]

    set sram   [$pin getInst]
    set name   "clkbuf_sram_[string map {. _} [$sram getName]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set pin_box [$pin getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %-40s on %-32s %6.1f um away" [$sram getName] [$parent getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------
# Balancing
# ------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again with
# propagated clocks.
# The slew repair runs ahead of each balancing, since its repeaters
# move the latency of the branches that they serve. Repeaters after the
# last balancing left 118.1 ps of skew (r20), so the last repair only
# resizes.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set clock_repeaters 1
foreach pass {1 2 3} {
    source flow/clock_slew.tcl
    source flow/clock_balance.tcl
}
set clock_repeaters 0
source flow/clock_slew.tcl
lassign [tree_nets clk] core_trunk core_leaves core_free_leaves

# ------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------
# The trunk takes wide wires and wide spacing on M5 and M6, on nets
# whose pins span at least trunk_rule_span. r20 gave the rule to all its
# 9,032 tree nets, 8,376 of them under 10 um, and global routing kept
# overflow in the lanes, where the rule came off the edge list entries'
# gated clocks first.
create_ndr -name clock_trunk \
    -width   [list $trunk_layer [lindex $trunk_width 0] $trunk_cross_layer [lindex $trunk_width 1]] \
    -spacing [list $trunk_layer [lindex $trunk_spacing 0] $trunk_cross_layer [lindex $trunk_spacing 1]]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set dbu        [$block getDbUnitsPerMicron]
set ruled      0
foreach net [concat $core_trunk $ahb_trunk] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span >= $trunk_rule_span * $dbu} {
        $net setNonDefaultRule $trunk_rule
        incr ruled
    }
}
puts "cts: trunk rule on $ruled of [llength [concat $core_trunk $ahb_trunk]] tree nets"

write_db $build_dir/4_1_tree.odb
