# ------------------------------------------------------------------
# clock_slew.tcl   clock tree drivers sized for the slew limit
# ------------------------------------------------------------------
# Sourced by cts.tcl before and after the balancing. Every tree net
# whose slowest pin, the driver's output included, is over the target
# takes the next size of its driver, a buffer or a clock gate, and the
# nets are measured again after each round. Resizing keeps a cell's
# place, so it moves no branch much.
#
# A driver already at its largest size gets repeaters instead, unless
# clock_repeaters is 0. The long wires from the clock pins to the first
# tree buffers were over the limit at BUFx24 (118 ps core, 149 ps hclk,
# r15).

set buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set gate_ladder   {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

proc next_size {master} {
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master -> size suffix]} {
        return ""
    }
    foreach ladder [list $::buffer_ladder $::gate_ladder] {
        set index [lsearch -exact $ladder $size]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
            return [lindex $ladder [expr {$index + 1}]]$suffix
        }
    }
    return ""
}

proc tree_net_list {port_name} {
    set nets [list [[$::block findBTerm $port_name] getNet]]
    set all {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend all $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $all
}

# ------------------------------------------------------------------
# Repeaters
# ------------------------------------------------------------------
# A net that feeds only a few tree cells gets one repeater for each, half
# way along its wire, so that its branches stay equal. Any other net gets
# one repeater at the middle of its loads, which then drives them all.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Loads spread wider than clock_repeater_span are cut in two halves
# across their longer side. One repeater at the middle of wide loads left
# the slew as it was, since the wire stayed as long (r21 trial).
proc split_loads {loads} {
    set dbu    [$::block getDbUnitsPerMicron]
    set points [lmap load $loads {list $load {*}[pin_centre $load]}]
    set xs     [lmap point $points {lindex $point 1}]
    set ys     [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || max($width, $height) <= $::clock_repeater_span * $dbu} {
        return [list $loads]
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half   [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc add_repeaters {net driver} {
    set dbu [$::block getDbUnitsPerMicron]
    set loads {}
    set tree_loads 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set tree_loads 0
            }
        }
    }
    if {![llength $loads]} {
        return 0
    }
    lassign [pin_centre [lindex [$driver getITerms] 0]] driver_x driver_y
    if {$tree_loads && [llength $loads] <= $::clock_repeater_fanout} {
        set groups [lmap load $loads {list $load}]
        set share 0.5
    } else {
        set groups [split_loads $loads]
        set share 1.0
    }
    set added 0
    foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            lassign [pin_centre $load] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$driver_x + $share * ($sum_x / [llength $group] - $driver_x)}]
        set y [expr {$driver_y + $share * ($sum_y / [llength $group] - $driver_y)}]
        set name clock_repeater_$::clock_repeater_count
        incr ::clock_repeater_count
        set pins [lmap load $group {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
        insert_buffer -buffer_cell $::clock_repeater_cell -load_pins $pins \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name ${name}_net
        incr added
    }
    return $added
}

if {![info exists clock_repeater_count]} {
    set clock_repeater_count 0
}
set repeated 0
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
    estimate_parasitics -placement
    set resized 0
    set stuck   {}
    set repeated_before $repeated
    foreach port {clk hclk} {
        foreach net [tree_net_list $port] {
            set worst 0.0
            set driver ""
            foreach iterm [$net getITerms] {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
            if {$worst <= $clock_slew_target || $driver eq ""} {
                continue
            }
            set bigger [next_size [[$driver getMaster] getName]]
            if {$bigger eq ""} {
                lappend stuck [list $net $driver]
                continue
            }
            replace_cell [$driver getName] $bigger
            incr resized
        }
    }

    # The estimate is taken again between resizing and buffering, which
    # otherwise stops the next estimate (EST-0104).
    if {[llength $stuck] && $clock_repeaters} {
        estimate_parasitics -placement
        foreach item $stuck {
            incr repeated [add_repeaters {*}$item]
        }
    }
    puts "clock_slew: round $round resized $resized drivers, $repeated repeaters in all,\
        [llength $stuck] at their largest size"
    if {$resized == 0 && $repeated == $repeated_before} {
        break
    }
}
