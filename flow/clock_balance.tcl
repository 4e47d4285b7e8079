# ------------------------------------------------------------------
# clock_balance.tcl   early leaves of the core tree brought up
# ------------------------------------------------------------------
# Sourced by cts.tcl after the tree is built. The tree builder balances
# gated against free branches only coarsely. A leaf net whose latest
# sink arrives more than the window before the latest sink of the whole
# core tree gets buffers at its driver's input, about one for each step
# of the gap. The latest leaf is never touched, so the latency stays as
# built. Arrivals are the late ones at the slow corner on placement
# parasitics, measured again each round.

# A leaf is a net with register or SRAM clock pins on it. Where the net
# also feeds tree cells, only its own pins get a buffer.
proc core_leaves {net} {
    set loads {}
    set next  {}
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
        } else {
            lappend loads $iterm
        }
    }
    set leaves {}
    if {[llength $loads]} {
        lappend leaves [list $net $loads [expr {[llength $next] > 0}]]
    }
    foreach child $next {
        lappend leaves {*}[core_leaves $child]
    }
    return $leaves
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The buffers are made in the database, since insert_buffer estimates
# the clock nets again for every buffer (more than 35 minutes for a
# first round of about 3,000). Each round starts from a new estimate.
proc balance_buffer {anchors x y} {
    set name   balance_$::balance_count
    set old    [[lindex $anchors 0] getNet]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_balance_buffer] $name]
    set net    [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    foreach anchor $anchors {
        $anchor disconnect
        $anchor connect $net
    }
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

if {![info exists balance_count]} {
    set balance_count 0
}
set root_net [[$block findBTerm clk] getNet]
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement

    # Latest sink of each leaf
    set leaf_times {}
    foreach leaf [core_leaves $root_net] {
        lassign $leaf net loads mixed
        set latest 0.0
        foreach load $loads {
            set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
        lappend leaf_times [list $net $latest $loads $mixed]
    }
    set times    [lmap item $leaf_times {lindex $item 1}]
    set latest   [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    puts [format "clock_balance: round %d  %d leaves, latest sinks %.1f to %.1f ps" \
        $round [llength $leaf_times] $earliest $latest]

    # Buffers ahead of early leaves
    set moved 0
    foreach item $leaf_times {
        lassign $item net time loads mixed
        set gap [expr {$latest - $time}]
        set driver [leaf_driver $net]
        if {$gap <= $clock_balance_window || $driver eq ""} {
            continue
        }
        set count [expr {max(1, round($gap / $clock_balance_step))}]
        # Where the leaf also feeds tree cells, its own pins get the
        # buffers, placed at their middle so that the wire to them stays
        # short. A buffer at the driver left 130.7 ps of slew at a
        # register clock pin (r20).
        lassign [$driver getLocation] x y
        if {$mixed} {
            set anchors $loads
            set sum_x 0
            set sum_y 0
            foreach load $loads {
                lassign [[$load getInst] getLocation] load_x load_y
                incr sum_x $load_x
                incr sum_y $load_y
            }
            set x [expr {$sum_x / [llength $loads]}]
            set y [expr {$sum_y / [llength $loads]}]
        } else {
            set anchors [list [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]]
        }
        for {set index 0} {$index < $count} {incr index} {
            set inserted [balance_buffer $anchors $x $y]
            if {$balance_count == 0} {
                puts "clock_balance: first buffer [$inserted getName] at [$inserted getLocation], driver at $x $y"
            }

            # The new buffer drives the anchors, and the next goes ahead of it.
            set anchors [list [$inserted findITerm A]]
            incr balance_count
        }
        incr moved
    }
    puts "clock_balance: round $round moved $moved leaves, $balance_count buffers in all"
    if {$moved == 0} {
        break
    }
}
