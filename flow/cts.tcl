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
# The SRAM clock pins leave the port net while its registers are
# clustered, and each comes back behind a buffer of its own.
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
# Trunk
# ------------------------------------------------------------------
# Clock wires are estimated on M5, where the trunk runs, not at the
# platform's default of 51 ohm/um. The constraints are read again with
# propagated clocks, since port budgets follow the tree.
set_wire_rc -clock -layer $trunk_layer
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/clock_trunk.tcl

# ------------------------------------------------------------------
# Tree nets
# ------------------------------------------------------------------
# The tree is walked from each clock port through buffers, inverters
# and clock gates. A net that drives only registers is a leaf, and the
# others are the trunk.
proc tree_nets {port_name} {
    set nets [list [[$::block findBTerm $port_name] getNet]]
    set trunk {}
    set leaves {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        if {[llength $next]} {
            lappend trunk $net
            lappend nets {*}$next
        } else {
            lappend leaves $net
        }
    }
    return [list $trunk $leaves]
}

# ------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------
# Every trunk net takes wide wires and wide spacing on M5 and M6. The
# leaves route with the signals on M2 to M4.
create_ndr -name clock_trunk \
    -width   [list $trunk_layer [lindex $trunk_width 0] $trunk_cross_layer [lindex $trunk_width 1]] \
    -spacing [list $trunk_layer [lindex $trunk_spacing 0] $trunk_cross_layer [lindex $trunk_spacing 1]]
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach port {clk hclk} {
    lassign [tree_nets $port] trunk leaves
    set lengths {}
    foreach net $trunk {
        $net setNonDefaultRule $trunk_rule
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [trunk_centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        lappend lengths [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    }
    set short [llength [lmap length $lengths {expr {$length < 10.0 ? 1 : [continue]}}]]
    puts [format "cts: %-4s %d trunk nets with the trunk rule, %d under 10 um, %.0f um of half perimeter, %d leaf nets" \
        $port [llength $trunk] $short [tcl::mathop::+ 0.0 {*}$lengths] [llength $leaves]]
}

write_db $build_dir/4_1_tree.odb
