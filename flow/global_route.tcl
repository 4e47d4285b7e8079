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
# Clock drivers on routed wires
# ------------------------------------------------------------------
# Leaf nets route with the signals and can take detours round congested
# lanes, which the tree's sizing on placement parasitics does not see
# (r28: 27.6 and 37.3 fF against under 17 fF estimated, 343.8 ps). A
# driver of a leaf net over the target on the global route's parasitics
# takes the next faster Vt of its size, and at SLVT the next size.
#
# A faster Vt keeps the driver's input load, where the next size can
# raise it fourfold (ICGx5 1.4 fF, ICGx5p33DC 3.5 to 5.8 fF) and so load
# the tap above. In r30, sizes first, a tap at the largest buffer drove
# 64 fF of stepped-up gates and gave 62.3 ps at their clock pins.
set gate_sizes   {x1 x2 x3 x4 x5 x5p33DC x6p67DC x8DC}
set buffer_sizes {x2 x3 x4f x6f x8 x10 x12f x16f x24}
set faster_vt    {R L L SL}
proc next_clock_step {master} {
    if {![regexp {^(ICG|BUF)(x[0-9a-zA-Z]+)_ASAP7_75t_(R|L|SL)$} $master -> kind size flavour]} {
        return ""
    }
    if {$flavour ne "SL"} {
        return ${kind}${size}_ASAP7_75t_[dict get $::faster_vt $flavour]
    }
    set sizes [expr {$kind eq "ICG" ? $::gate_sizes : $::buffer_sizes}]
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return ""
    }
    return $kind[lindex $sizes [expr {$index + 1}]]_ASAP7_75t_SL
}

set clock_drivers {}
foreach inst [$block getInsts] {
    if {![regexp {^(ICG|BUF)} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
            continue
        }
        if {[lsearch -exact $leaf_nets [$iterm getNet]] >= 0} {
            lappend clock_drivers [list $inst [$iterm getNet]]
        }
    }
}
for {set round 1} {$round <= $clock_trunk_rounds} {incr round} {
    estimate_parasitics -global_routing
    set resized 0
    set stuck   0
    foreach item $clock_drivers {
        lassign $item inst net
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin   [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst <= $clock_route_slew_target} {
            continue
        }
        set stronger [next_clock_step [[$inst getMaster] getName]]
        if {$stronger eq ""} {
            incr stuck
            continue
        }
        replace_cell [$inst getName] $stronger
        incr resized
    }
    puts "global_route: clock drivers round $round, [llength $clock_drivers] leaf drivers, $resized stepped up, $stuck at their strongest"
    if {$resized == 0} {
        break
    }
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
