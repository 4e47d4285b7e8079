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
# the signals, and so do tree nets whose pins lie within a few microns,
# such as those between balance buffers, which would only climb to M5
# and back. All get their type back once routed.
set block         [ord::get_db_block]
set dbu           [$block getDbUnitsPerMicron]
set short_net_um  10.0
set leaf_nets     {}
set short_nets    {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 1
    set xs   {}
    set ys   {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$leaf} {
        lappend leaf_nets $net
        $net setSigType SIGNAL
    } elseif {[llength [$net getBTerms]] == 0 && $span < $short_net_um * $dbu} {
        lappend short_nets $net
        $net setSigType SIGNAL
    }
}
puts "global_route: [llength $leaf_nets] clock leaf nets and [llength $short_nets] short tree nets route with the signals"

global_route -congestion_iterations $route_congestion_rounds -allow_congestion \
    -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
foreach net [concat $leaf_nets $short_nets] {
    $net setSigType CLOCK
}

# ------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------
# Each repair works on the global route's parasitics and is followed by
# an incremental route of the nets that legalization moved. With the
# incremental route open during repair, every move rerouted its nets,
# and slew repair had not ended its first pass after 20 minutes (r26).
# Setup is repaired and reported with the test inputs held low, as in
# the repair after the tree.
set test_inputs [get_ports {scan_en test_mode}]
if {$route_repair} {
    estimate_parasitics -global_routing
    repair_design -slew_margin $route_slew_margin -max_utilization $max_repair_utilization
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt

    estimate_parasitics -global_routing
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
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt
}

check_placement -verbose
global_connect
set_case_analysis 0 $test_inputs
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
write_db $build_dir/5_1_grt.odb
