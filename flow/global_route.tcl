# ------------------------------------------------------------------
# global_route.tcl   global routing and the parasitics for its repair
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
