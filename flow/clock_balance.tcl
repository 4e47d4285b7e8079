# ------------------------------------------------------------------
# clock_balance.tcl   early branches of the core tree brought up
# ------------------------------------------------------------------
# Sourced by cts.tcl after the tree is built. The tree builder balances
# gated against free branches only coarsely. Where every register below
# a tree cell arrives more than the window before the latest register of
# the whole core tree, the cell gets buffers at its input, about one for
# each step by which its own latest register is early. The walk then
# goes down to its branches with that delay counted. The latest leaf is
# never touched, so the latency stays as built. Arrivals are the late
# ones at the slow corner on placement parasitics, measured again each
# round.
#
# Delay taken above a clock gate keeps the gate's own clock late. With
# buffers only at the leaves (r20), a gate's clock came 279 ps before its
# registers' and its enable path failed by 215 ps after the tree.

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_pin {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Register and SRAM clock pins on a net, and the nets of the tree cells
# that it feeds
proc net_fanout {net} {
    set loads    {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend branches [$output getNet]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return [list $loads $branches]
}

# Latest arrival at a net's own loads, and at everything below it. An
# SRAM clock pin counts as clock_sram_advance later than it is, so that
# it is balanced to come that much before the registers. Every SRAM input
# needs about 50 ps of hold, and r20 spent 3,285 of its 10,092 hold
# buffers on them. The SRAM's read data leave that much earlier in turn.
proc measure_net {net} {
    lassign [net_fanout $net] loads branches
    set own ""
    foreach load $loads {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set time [get_property $pin arrival_max_rise]
        if {[[[$load getInst] getMaster] isBlock]} {
            set time [expr {$time + $::clock_sram_advance}]
        } else {
            lappend ::balance_register_times $time
        }
        set own [expr {$own eq "" ? $time : max($own, $time)}]
    }
    set latest $own
    foreach branch $branches {
        set below [measure_net $branch]
        if {$below ne ""} {
            set latest [expr {$latest eq "" ? $below : max($latest, $below)}]
        }
    }
    set ::balance_own([$net getName])    $own
    set ::balance_below([$net getName])  $latest
    return $latest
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
    incr ::balance_count
    return $buffer
}

# A chain of buffers ahead of the anchors, the first next to them. It
# returns the delay that the chain is taken to add.
proc balance_chain {anchors x y gap} {
    set count [expr {max(1, round($gap / $::clock_balance_step))}]
    for {set index 0} {$index < $count} {incr index} {
        set inserted [balance_buffer $anchors $x $y]
        set anchors [list [$inserted findITerm A]]
    }
    incr ::balance_moved
    return [expr {$count * $::clock_balance_step}]
}

proc balance_net {net latest added} {
    set name   [$net getName]
    set driver [leaf_driver $net]
    set gap    [expr {$latest - $::balance_below($name) - $added}]
    if {$driver ne "" && $gap > $::clock_balance_window} {
        lassign [$driver getLocation] x y
        set added [expr {$added + [balance_chain [list [input_pin $driver]] $x $y $gap]}]
    }

    # Where the net also feeds tree cells, its own pins get the buffers,
    # placed at their middle so that the wire to them stays short. A
    # buffer at the driver left 130.7 ps of slew at a register clock pin
    # (r20).
    lassign [net_fanout $net] loads branches
    set own $::balance_own($name)
    if {$own ne "" && [llength $branches] && $latest - $own - $added > $::clock_balance_window} {
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign [[$load getInst] getLocation] load_x load_y
            incr sum_x $load_x
            incr sum_y $load_y
        }
        balance_chain $loads [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] \
            [expr {$latest - $own - $added}]
    }
    foreach branch $branches {
        if {$::balance_below([$branch getName]) ne ""} {
            balance_net $branch $latest $added
        }
    }
}

if {![info exists balance_count]} {
    set balance_count 0
}
set root_net [[$block findBTerm clk] getNet]
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    array unset balance_own
    array unset balance_below
    set balance_register_times {}
    measure_net $root_net
    set times {}
    foreach {name time} [array get balance_own] {
        if {$time ne ""} {
            lappend times $time
        }
    }
    set latest [tcl::mathfunc::max {*}$balance_register_times]
    puts [format "clock_balance: round %d  %d leaves, latest sinks %.1f to %.1f ps, registers to %.1f ps" \
        $round [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $latest]

    set before $balance_count
    set balance_moved 0
    balance_net $root_net $latest 0.0
    puts "clock_balance: round $round moved $balance_moved branches, [expr {$balance_count - $before}] buffers,\
        $balance_count in all"
    if {$balance_moved == 0} {
        break
    }
}
