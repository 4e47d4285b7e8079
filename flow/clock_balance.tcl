# ------------------------------------------------------------------
# clock_balance.tcl   latency balancing of the built core tree
# ------------------------------------------------------------------
# Sourced by cts.tcl after the tree is built. The tree builder balances
# the gated branches against the free ones only coarsely. Here each
# branch point of the core tree is taken from the root down, and every
# branch whose latest sink arrives early against its siblings' latest
# gets buffers in front of it. A buffer moves its whole branch. Each
# round takes fewer buffers than the gap needs, since a buffer's delay
# varies with its wire, and the next round measures again. Arrivals
# are the late ones at the slow corner on placement parasitics.

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Latest sink arrival below each branch, by the branch's input pin
proc branch_latest {net} {
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            set below 0.0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set below [expr {max($below, [branch_latest [$output getNet]])}]
                }
            }
        } else {
            set below [get_property [get_pins $name] arrival_max_rise]
            dict set ::sink_time $name $below
        }
        dict set ::branch_time $name $below
        set latest [expr {max($latest, $below)}]
    }
    return $latest
}

proc balance_branches {net} {
    set origin ""
    if {[net_driver $net] eq ""} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set origin [list [$box xMin] [$box yMin]]
    }
    set children {}
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend children [list $name $iterm]
            set latest [expr {max($latest, [dict get $::branch_time $name])}]
        }
    }
    foreach child $children {
        lassign $child name iterm
        set short [expr {$latest - [dict get $::branch_time $name]}]
        set count 0
        if {$short > $::clock_balance_window} {
            set count [expr {max(1, int($short / $::clock_balance_step))}]
        }
        # The buffers stand at their branch's input, except at the
        # port, where they stand at the pin so that the port keeps its
        # short wire.
        for {set index 0} {$index < $count} {incr index} {
            set buffer balance_$::balance_count
            insert_buffer -buffer_cell $::clock_balance_buffer -load_pins [get_pins $name] \
                -buffer_name $buffer -net_name ${buffer}_net
            if {$origin ne ""} {
                [[net_driver [$iterm getNet]] getInst] setLocation {*}$origin
            }
            incr ::balance_count
        }
        if {$count > 0} {
            incr ::balance_moved
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    balance_branches [$output getNet]
                }
            }
        }
    }
}

set balance_count 0
set root_net [[$block findBTerm clk] getNet]
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set branch_time   [dict create]
    set sink_time     [dict create]
    set balance_moved 0
    set latest   [branch_latest $root_net]
    set earliest [tcl::mathfunc::min {*}[dict values $sink_time]]
    puts [format "clock_balance: round %d  core sinks %.1f to %.1f ps" $round $earliest $latest]
    balance_branches $root_net
    puts "clock_balance: round $round moved $balance_moved branches, $balance_count buffers in all"
    if {$balance_moved == 0} {
        break
    }
}
