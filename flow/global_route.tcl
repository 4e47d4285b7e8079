# ------------------------------------------------------------------
# global_route.tcl   global routing and repair on routed wires
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/4_cts.odb
source flow/load.tcl
read_repair_constraints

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
# Parasitics for the repair
# ------------------------------------------------------------------
# The repair reads the global route's parasitics, one file a corner, in
# a session of its own (route_repair.tcl). With them estimated in the
# session, each repair move routed its nets again, and slew repair had
# not ended its first pass after 30 minutes (r26), as in r11.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing -spef_file $build_dir/5_1_route.spef
report_wns
report_tns
report_worst_slack -min
write_db $build_dir/5_1_route.odb
