# ------------------------------------------------------------------
# global_route.tcl   global routing and repair on routed wires
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/4_cts.odb
source flow/load.tcl
set_wire_models
set_wire_rc -clock -layer $trunk_layer

set free_test_inputs 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------
# M2 loses part of its capacity to pin access, and the upper layers a
# little to the supply straps.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router gives every net typed as a clock the clock layers, M5 and
# M6, and r20's 11,879 clock nets overflowed there for 30 rounds. Nets
# that feed only register and SRAM clock pins are leaves and route with
# the signals, and get their type back once routed. Every trunk net
# keeps the clock layers.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
        }
    }
    if {$leaf} {
        lappend leaf_nets $net
        $net setSigType SIGNAL
    }
}
puts "global_route: [llength $leaf_nets] clock leaf nets route with the signals"

global_route -congestion_iterations $route_congestion_rounds -allow_congestion \
    -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
foreach net $leaf_nets {
    $net setSigType CLOCK
}

# ------------------------------------------------------------------
# Trunk share
# ------------------------------------------------------------------
# The routing check's measure on the global route's wires
source scripts/trunk_nets.tcl
set stream [open $report_dir/5_1_trunk_share.txt w]
foreach port {clk hclk} {
    lassign [trunk_share $port -global_route] count lengths share unread
    set line "global_route: [trunk_share_line $port $count $lengths $share $trunk_share_limit]"
    puts $line
    puts $stream $line
    foreach text $unread {
        puts $stream "  unread: $text"
    }
}
close $stream

# ------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------
# Setup is repaired and reported with the test inputs held low, as in
# the repair after the tree.
set test_inputs [get_ports {scan_en test_mode}]
if {$route_repair} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin $route_slew_margin
    set_case_analysis 0 $test_inputs
    if {$setup_repair_passes > 0} {
        repair_timing -setup -setup_margin $setup_repair_margin -max_utilization $max_repair_utilization \
            -max_passes $setup_repair_passes -repair_tns $setup_repair_tns_pct
    }
    unset_case_analysis $test_inputs
    if {$hold_repair} {
        repair_timing -hold -hold_margin $hold_repair_margin -max_utilization $max_repair_utilization \
            {*}$hold_repair_options
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_incremental.rpt
}

check_placement -verbose
global_connect
set_case_analysis 0 $test_inputs
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
write_db $build_dir/5_1_grt.odb
