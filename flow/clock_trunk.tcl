# ------------------------------------------------------------------
# clock_trunk.tcl   clock trunk, taps and cluster drivers
# ------------------------------------------------------------------
# Sourced by cts.tcl after the gate split, with block, dbu and the SRAM
# clock pins set. Every register below a clock port hangs on a cluster
# driver: a clock gate, a leaf buffer for ungated registers or an SRAM
# buffer. The drivers are cut in halves by input load, the longer side
# of their box first, until each part fits one tap. Each tap sits at its
# part's centre, and each node of the cut above the taps is a buffer
# half way between its two halves, so that every register sees the
# same number of stages from the port.

proc trunk_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_driver_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc trunk_driver_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc trunk_sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Input capacitance in fF of a master's clock input, from the slow view
proc trunk_input_cap {master} {
    if {![info exists ::trunk_cap_cache($master)]} {
        set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set ::trunk_cap_cache($master) [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
    }
    return $::trunk_cap_cache($master)
}

# ------------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------------
# A point inside a macro moves to the nearest side of it, and every
# point stays in the core. The legalizer then only shifts the cell.
set trunk_core   [$block getCoreArea]
set trunk_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend trunk_macros [$inst getBBox]
    }
}

proc trunk_legal_point {x y} {
    set keep [expr {int(2 * $::row_height * $::dbu)}]
    set x [expr {max([$::trunk_core xMin] + $keep, min([$::trunk_core xMax] - $keep, $x))}]
    set y [expr {max([$::trunk_core yMin] + $keep, min([$::trunk_core yMax] - $keep, $y))}]
    foreach box $::trunk_macros {
        set x0 [expr {[$box xMin] - $keep}]
        set x1 [expr {[$box xMax] + $keep}]
        set y0 [expr {[$box yMin] - $keep}]
        set y1 [expr {[$box yMax] + $keep}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                           [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
        }
    }
    return [list $x $y]
}

proc trunk_buffer {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lassign [trunk_legal_point $x $y] x y
    set box [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $box / 2}] [expr {$y - int($::row_height * $::dbu / 2)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# ------------------------------------------------------------------
# Leaf buffers
# ------------------------------------------------------------------
# Registers on the port net itself are cut into clusters as the gates'
# registers are, and each cluster gets a leaf buffer at its centre.
proc trunk_leaf_buffers {port} {
    set net [[$::block findBTerm $port] getNet]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            lappend points [load_point $iterm]
        }
    }
    if {![llength $points]} {
        return 0
    }
    set diameter [expr {int($::clock_gate_split_diameter * $::dbu)}]
    set gap      [expr {int($::clock_gate_split_gap * $::dbu)}]
    set index 0
    foreach cluster [split_points $points $::clock_gate_split_size $diameter $gap] {
        lassign [cluster_centre $cluster] x y
        set buffer [trunk_buffer $::clock_leaf_buffer trunk_${port}_leaf_$index $x $y]
        set leaf   [[$buffer findITerm Y] getNet]
        foreach point $cluster {
            set load [lindex $point 0]
            $load disconnect
            $load connect $leaf
        }
        [$buffer findITerm A] connect $net
        incr index
    }
    return $index
}

# ------------------------------------------------------------------
# SRAM buffers
# ------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own beside it, which the cut
# takes as one more cluster driver.
proc trunk_sram_buffers {} {
    set root_net [[$::block findBTerm clk] getNet]
    foreach item $::sram_pins {
        lassign $item pin old_net
        if {$old_net ne $root_net} {
            error "clock_trunk: [[$pin getInst] getName] was clocked from [$old_net getName], not the clock port"
        }
        set sram   [$pin getInst]
        set box    [$pin getBBox]
        set name   "clkbuf_sram_[string map {. _} [$sram getName]]"
        set buffer [trunk_buffer $::sram_clock_buffer $name [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
        $pin connect [[$buffer findITerm Y] getNet]
        [$buffer findITerm A] connect $root_net
    }
}

# ------------------------------------------------------------------
# Cut by load
# ------------------------------------------------------------------
# A part's tap load is the input capacitance of its drivers plus an
# estimate of its wire, 0.6 sqrt(n A) plus half its half perimeter for n
# drivers over an area A, at the trunk layer's capacitance per micron.
# The estimate was fitted to the measured tap nets of a first trunk on
# r25's placement (3.9 um of wire off, root mean square).
proc trunk_part_load {part} {
    set xs   [lmap item $part {lindex $item 1}]
    set ys   [lmap item $part {lindex $item 2}]
    set w    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
    set h    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    set pins [tcl::mathop::+ 0.0 {*}[lmap item $part {lindex $item 3}]]
    set wire [expr {0.6 * sqrt([llength $part] * $w * $h) + 0.5 * ($w + $h)}]
    return [expr {$pins + $wire * $::clock_trunk_wire_cap}]
}

# Halves across the longer side of the part's box, of equal tap load
proc trunk_halves {part} {
    set xs     [lmap item $part {lindex $item 1}]
    set ys     [lmap item $part {lindex $item 2}]
    set w      [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set h      [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$w >= $h ? 1 : 2}]
    set sorted [lsort -integer -index $axis $part]
    set low    1
    set high   [expr {[llength $sorted] - 1}]
    while {$low < $high} {
        set cut [expr {($low + $high) / 2}]
        if {[trunk_part_load [lrange $sorted 0 [expr {$cut - 1}]]] < [trunk_part_load [lrange $sorted $cut end]]} {
            set low [expr {$cut + 1}]
        } else {
            set high $cut
        }
    }
    return [list [lrange $sorted 0 [expr {$low - 1}]] [lrange $sorted $low end]]
}

# Parts at a given depth, each as a list of {inst x y cap}
proc trunk_cut {part depth} {
    if {$depth == 0 || [llength $part] < 2} {
        return [list $part]
    }
    lassign [trunk_halves $part] low high
    return [concat [trunk_cut $low [expr {$depth - 1}]] [trunk_cut $high [expr {$depth - 1}]]]
}

# ------------------------------------------------------------------
# Tree build
# ------------------------------------------------------------------
# A node cuts its part into as many parts as its level's fanout, by
# halving each part again, and sits at the centre of its children's box.
# With two children that is their middle, which it reaches by equal
# lengths of wire.
proc trunk_build {port part fanouts path} {
    if {![llength $fanouts] || [llength $part] < 2} {
        set taps  {}
        set index 0
        foreach item [trunk_tap_parts $part] {
            lappend taps [trunk_tap $port $item $path$index]
            incr index
        }
        return $taps
    }
    set fanouts [lassign $fanouts fanout]
    set parts [list $part]
    while {[llength $parts] < $fanout} {
        set halves {}
        foreach item $parts {
            lappend halves {*}[trunk_halves $item]
        }
        set parts $halves
    }
    set children {}
    set index 0
    foreach item $parts {
        lappend children {*}[trunk_build $port $item $fanouts $path$index]
        incr index
    }
    lassign [trunk_middle $children] x y
    set label [expr {$path eq "" ? "top" : "p$path"}]
    set node  [trunk_buffer $::clock_trunk_buffer trunk_${port}_node_$label $x $y]
    set net   [[$node findITerm Y] getNet]
    foreach child $children {
        [$child findITerm A] connect $net
    }
    lappend ::trunk_nodes($port) $node
    return [list $node]
}

# Centre of the box of some cells
proc trunk_middle {insts} {
    set xs [lmap inst $insts {lindex [trunk_centre $inst] 0}]
    set ys [lmap inst $insts {lindex [trunk_centre $inst] 1}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc trunk_part_centre {part} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $part {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    return [list [expr {int($sum_x / [llength $part])}] [expr {int($sum_y / [llength $part])}]]
}

# A part over the tap load, or with a driver further from its centre
# than clock_tap_reach, is halved again into taps on the same node, so
# that its registers keep the same number of stages.
proc trunk_tap_parts {part} {
    lassign [trunk_part_centre $part] x y
    set reach 0
    foreach item $part {
        set reach [expr {max($reach, abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y))}]
    }
    if {[llength $part] < 2 || ([trunk_part_load $part] <= $::clock_tap_load
                                && $reach <= $::clock_tap_reach * $::dbu)} {
        return [list $part]
    }
    lassign [trunk_halves $part] low high
    return [concat [trunk_tap_parts $low] [trunk_tap_parts $high]]
}

proc trunk_tap {port part label} {
    lassign [trunk_part_centre $part] x y
    set tap [trunk_buffer $::clock_trunk_buffer trunk_${port}_tap_p$label $x $y]
    set net [[$tap findITerm Y] getNet]
    foreach item $part {
        set input [trunk_driver_input [lindex $item 0]]
        $input disconnect
        $input connect $net
    }
    lappend ::trunk_taps($port) $tap
    set ::trunk_estimate([$tap getName]) [trunk_part_load $part]
    return $tap
}

# Fanouts from the top for a cut of the given depth, taken from
# clock_trunk_fanouts and ending in halves
proc trunk_fanouts {depth} {
    set fanouts {}
    foreach fanout $::clock_trunk_fanouts {
        set bits [expr {int(round(log($fanout) / log(2)))}]
        if {$depth < $bits} {
            break
        }
        lappend fanouts $fanout
        incr depth -$bits
    }
    for {} {$depth > 0} {incr depth -1} {
        lappend fanouts 2
    }
    return $fanouts
}

# The cluster drivers of one port, each as {inst x y cap}
proc trunk_drivers {port} {
    set part {}
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            lassign [trunk_centre $inst] x y
            lappend part [list $inst $x $y [trunk_input_cap [[$inst getMaster] getName]]]
        }
    }
    return $part
}

# Drivers of one port, cut to the least depth at which the median part
# fits a tap, and hung below the port's root buffer
proc trunk_port {port} {
    set net   [[$::block findBTerm $port] getNet]
    set part  [trunk_drivers $port]
    set depth 0
    while {[trunk_median [lmap item [trunk_cut $part $depth] {trunk_part_load $item}]] > $::clock_tap_load} {
        incr depth
    }
    set fanouts [trunk_fanouts $depth]
    set ::trunk_taps($port)   {}
    set ::trunk_nodes($port)  {}
    set ::trunk_risers($port) {}
    set tops [trunk_build $port $part $fanouts ""]

    # The root buffer stands at the pin, and risers at equal steps carry
    # its wire to the top node where it is longer than one span.
    set bterm  [$::block findBTerm $port]
    set box    [$bterm getBBox]
    set root_x [$box xMin]
    set root_y [expr {[$box yMax] + int(2 * $::row_height * $::dbu)}]
    set root   [trunk_buffer $::clock_root_buffer trunk_${port}_root $root_x $root_y]
    [$root findITerm A] connect $net
    lassign [trunk_middle $tops] top_x top_y
    set span   [expr {(abs($top_x - $root_x) + abs($top_y - $root_y)) / double($::dbu)}]
    set steps  [expr {int(ceil($span / $::clock_riser_span))}]
    set driver $root
    for {set step 1} {$step < $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        set riser [trunk_buffer $::clock_trunk_buffer trunk_${port}_riser_$step \
            [expr {int($root_x + $share * ($top_x - $root_x))}] [expr {int($root_y + $share * ($top_y - $root_y))}]]
        [$riser findITerm A] connect [[$driver findITerm Y] getNet]
        lappend ::trunk_risers($port) $riser
        set driver $riser
    }
    foreach top $tops {
        [$top findITerm A] connect [[$driver findITerm Y] getNet]
    }
    puts [format "clock_trunk: %-4s %4d cluster drivers, depth %d, fanouts %s, %3d taps, %3d nodes, %d risers" \
        $port [llength $part] $depth [join $fanouts x] [llength $::trunk_taps($port)] [llength $::trunk_nodes($port)] \
        [llength $::trunk_risers($port)]]
}

# The drivers go back on the port net, and the trunk's cells and nets
# are removed.
proc trunk_remove {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach tap $::trunk_taps($port) {
        foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
    foreach inst [concat $::trunk_taps($port) $::trunk_nodes($port) $::trunk_risers($port) \
                      [list [$::block findInst trunk_${port}_root]]] {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    set ::trunk_taps($port)   {}
    set ::trunk_nodes($port)  {}
    set ::trunk_risers($port) {}
}

# ------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------
# Latest arrival and worst slew at a driver's leaf pins, its output
# included
proc trunk_measure {inst} {
    set output [trunk_driver_output $inst]
    set slew   [expr {max([get_property [trunk_sta_pin $output] slew_max_rise], \
        [get_property [trunk_sta_pin $output] slew_max_fall])}]
    set latest ""
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin  [trunk_sta_pin $iterm]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set time [get_property $pin arrival_max_rise]
        set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
    return [list $latest $slew]
}

proc trunk_step {master ladder step} {
    set index [lsearch -exact $ladder $master]
    if {$index < 0} {
        return ""
    }
    set next [expr {$index + $step}]
    if {$next < 0 || $next >= [llength $ladder]} {
        return ""
    }
    return [lindex $ladder $next]
}

proc trunk_ladder {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return $::clock_gate_ladder
    }
    return $::clock_leaf_ladder
}

# ------------------------------------------------------------------
# Sizing for slew
# ------------------------------------------------------------------
# Drivers are measured on placement parasitics at the slow corner, and
# each takes the next size up while its leaf is over the slew target.
# Starting from the smallest size, this gives the least load on the
# taps.
proc trunk_port_drivers {port} {
    set drivers {}
    foreach tap $::trunk_taps($port) {
        foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
    }
    return $drivers
}

proc trunk_size_round {port mode} {
    set measured {}
    set times    {}
    foreach inst [trunk_port_drivers $port] {
        lassign [trunk_measure $inst] latest slew
        lappend measured [list $inst $latest $slew]
        if {![string match clkbuf_sram_* [$inst getName]]} {
            lappend times $latest
        }
    }
    set times   [lsort -real $times]
    set worst   [tcl::mathfunc::max {*}[lmap item $measured {lindex $item 2}]]
    set changed 0
    foreach item $measured {
        lassign $item inst latest slew
        if {$mode eq "slew" && $slew > $::clock_slew_target} {
            set next [trunk_step [[$inst getMaster] getName] [trunk_ladder $inst] 1]
            if {$next ne ""} {
                replace_cell [$inst getName] $next
                incr changed
            }
        }
    }
    puts [format "clock_trunk: %-4s %-6s %4d drivers, registers %.1f to %.1f ps, worst slew %.1f ps, %d resized" \
        $port $mode [llength $measured] [lindex $times 0] [lindex $times end] $worst $changed]
    return $changed
}

# Worst slew on the nets of the root, nodes and taps
proc trunk_tree_slew {port} {
    set worst 0.0
    set where ""
    foreach inst [concat [list [$::block findInst trunk_${port}_root]] $::trunk_risers($port) \
                      $::trunk_nodes($port) $::trunk_taps($port)] {
        foreach iterm [concat [list [$inst findITerm A]] [[[$inst findITerm Y] getNet] getITerms]] {
            set pin  [trunk_sta_pin $iterm]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    return [list $worst $where]
}

proc trunk_size {mode rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach port {clk hclk} {
            lassign [trunk_tree_slew $port] worst where
            puts [format "clock_trunk: round %d %-4s trunk worst slew %.1f ps at %s" $round $port $worst $where]
            incr changed [trunk_size_round $port $mode]
        }
        if {$changed == 0} {
            break
        }
    }
}

# Tap loads as estimated by the cut and as measured
proc trunk_tap_report {port} {
    set scene [sta::find_scene $::setup_corner]
    set estimated {}
    set measured  {}
    foreach tap $::trunk_taps($port) {
        lappend estimated $::trunk_estimate([$tap getName])
        lappend measured [expr {[[sta::find_net [[[$tap findITerm Y] getNet] getName]] capacitance $scene max] * 1e15}]
    }
    puts [format "clock_trunk: %-4s tap loads estimated %.1f to %.1f fF, measured %.1f to %.1f fF" $port \
        [tcl::mathfunc::min {*}$estimated] [tcl::mathfunc::max {*}$estimated] \
        [tcl::mathfunc::min {*}$measured] [tcl::mathfunc::max {*}$measured]]
}

# ------------------------------------------------------------------
# Cells for skew
# ------------------------------------------------------------------
# Skew is taken out by each driver's cell, chosen among sizes and Vt
# flavours whose input load lies within clock_choice_cap_step of its
# present cell's, so that the taps' loads stay as sized for slew. A
# cell's delay and output slew grow nearly linearly with its load, so
# each choice is tried on three drivers of light, middle and heavy load
# and a line fitted to each. A driver's latest register under a choice
# is then its input arrival, the fitted delay at its load and its leaf
# wire's delay, with the fit's error on its present cell added. One aim
# is then sought for all drivers of a port that gives the least spread
# from the earliest register to the latest, SRAM clock pins counting
# clock_sram_advance early.
proc trunk_state {inst} {
    set scene  [sta::find_scene $::setup_corner]
    set input  [trunk_sta_pin [trunk_driver_input $inst]]
    set output [trunk_driver_output $inst]
    set pin    [trunk_sta_pin $output]
    set state  [dict create a_in [get_property $input arrival_max_rise] a_out [get_property $pin arrival_max_rise] \
        s_out [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] \
        load [expr {[[sta::find_net [[$output getNet] getName]] capacitance $scene max] * 1e15}]]
    set latest   ""
    set earliest ""
    set slew     [dict get $state s_out]
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [trunk_sta_pin $iterm]
        set time [get_property $load arrival_max_rise]
        set latest   [expr {$latest eq "" ? $time : max($latest, $time)}]
        set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
        set slew     [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    dict set state latest $latest
    dict set state earliest $earliest
    dict set state s_leaf $slew
    return $state
}

proc trunk_line {points} {
    set n   [llength $points]
    set sx  0.0
    set sy  0.0
    set sxx 0.0
    set sxy 0.0
    foreach point $points {
        lassign $point x y
        set sx  [expr {$sx + $x}]
        set sy  [expr {$sy + $y}]
        set sxx [expr {$sxx + $x * $x}]
        set sxy [expr {$sxy + $x * $y}]
    }
    set slope [expr {($n * $sxy - $sx * $sy) / max(1e-9, $n * $sxx - $sx * $sx)}]
    return [list [expr {($sy - $slope * $sx) / $n}] $slope]
}

proc trunk_fit {drivers choices} {
    set loaded {}
    foreach inst $drivers {
        lappend loaded [list $inst [dict get [trunk_state $inst] load]]
    }
    set loaded  [lsort -real -index 1 $loaded]
    set count   [llength $loaded]
    set samples [lsort -unique [lmap share {0.1 0.5 0.9} {lindex $loaded [expr {int($share * ($count - 1))}] 0}]]
    foreach choice $choices {
        set delays {}
        set slews  {}
        foreach inst $samples {
            set present [[$inst getMaster] getName]
            replace_cell [$inst getName] $choice
            set state [trunk_state $inst]
            lappend delays [list [dict get $state load] [expr {[dict get $state a_out] - [dict get $state a_in]}]]
            lappend slews  [list [dict get $state load] [dict get $state s_out]]
            replace_cell [$inst getName] $present
        }
        dict set ::trunk_model $choice [list {*}[trunk_line $delays] {*}[trunk_line $slews]]
    }
}

proc trunk_model_at {choice load} {
    lassign [dict get $::trunk_model $choice] d0 d1 s0 s1
    return [list [expr {$d0 + $d1 * $load}] [expr {$s0 + $s1 * $load}]]
}

# Feasible choices of one driver, each {latest spread sram choice}
proc trunk_options {inst} {
    set state   [trunk_state $inst]
    set present [[$inst getMaster] getName]
    set load    [dict get $state load]
    lassign [trunk_model_at $present $load] d_present s_present
    set error   [expr {[dict get $state a_out] - [dict get $state a_in] - $d_present}]
    set wire    [expr {[dict get $state latest] - [dict get $state a_out]}]
    set spread  [expr {[dict get $state latest] - [dict get $state earliest]}]
    set rise    [expr {[dict get $state s_leaf] - $s_present}]
    set sram    [string match clkbuf_sram_* [$inst getName]]
    set choices [expr {[string match ICG* $present] ? [concat $::clock_gate_choices $::clock_heavy_gate_choices] \
        : $::clock_buffer_choices}]
    if {$present ni $choices} {
        lappend choices $present
    }
    set cap     [trunk_input_cap $present]
    set options {}
    foreach choice $choices {
        lassign [trunk_model_at $choice $load] delay slew
        if {$choice eq $present || (abs([trunk_input_cap $choice] - $cap) <= $::clock_choice_cap_step
                                    && $slew + $rise <= $::clock_slew_target)} {
            lappend options [list [expr {[dict get $state a_in] + $delay + $error + $wire}] $spread $sram $choice]
        }
    }
    return $options
}

proc trunk_pick {options aim} {
    set best ""
    foreach option $options {
        set miss [expr {abs([lindex $option 0] - ($aim - [lindex $option 2] * $::clock_sram_advance))}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $option]
        }
    }
    return [lindex $best 1]
}

proc trunk_choose {port} {
    set drivers [trunk_port_drivers $port]
    set table   {}
    set low     ""
    set high    ""
    foreach inst $drivers {
        set options [trunk_options $inst]
        lappend table [list $inst $options]
        foreach option $options {
            set time [lindex $option 0]
            set low  [expr {$low eq "" ? $time : min($low, $time)}]
            set high [expr {$high eq "" ? $time : max($high, $time)}]
        }
    }
    set best ""
    for {set aim [expr {floor($low)}]} {$aim <= $high} {set aim [expr {$aim + 1.0}]} {
        set latest   ""
        set earliest ""
        foreach item $table {
            lassign [trunk_pick [lindex $item 1] $aim] time spread
            set latest   [expr {$latest eq "" ? $time : max($latest, $time)}]
            set earliest [expr {$earliest eq "" ? $time - $spread : min($earliest, $time - $spread)}]
        }
        if {$best eq "" || $latest - $earliest < [lindex $best 0] - 1e-6} {
            set best [list [expr {$latest - $earliest}] $aim]
        }
    }
    lassign $best skew aim
    set changed 0
    foreach item $table {
        lassign $item inst options
        set choice [lindex [trunk_pick $options $aim] 3]
        if {$choice ne [[$inst getMaster] getName]} {
            replace_cell [$inst getName] $choice
            incr changed
        }
    }
    puts [format "clock_trunk: %-4s aim %.1f ps, predicted spread %.1f ps, %d cells changed" $port $aim $skew $changed]
}

# ------------------------------------------------------------------
# Trunk cells for skew
# ------------------------------------------------------------------
# Before the drivers' own choice, the trunk's cells are chosen level by
# level from the top in the same way, among BUFx12f to BUFx24 of every
# Vt, whose inputs all load their parents alike. Each cell aims the
# middle of its drivers' reach, the median over its drivers of the mean
# of their earliest and latest choice, at the median of the port's, so
# that every driver is left with a choice around the common aim. The
# delay of a BUFx12f in SLVT at a light load is 7 ps less than a
# BUFx24's, and an RVT BUFx24's 14 ps more.
proc trunk_reach {inst} {
    set times [lmap option [trunk_options $inst] {lindex $option 0}]
    set sram  [string match clkbuf_sram_* [$inst getName]]
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 \
        + $sram * $::clock_sram_advance}]
}

proc trunk_median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc trunk_below {inst} {
    set drivers {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match trunk_*_node_* [$load getName]] || [string match trunk_*_tap_* [$load getName]]} {
            lappend drivers {*}[trunk_below $load]
        } else {
            lappend drivers $load
        }
    }
    return $drivers
}

proc trunk_levels {port} {
    set levels {}
    set level  [list [$::block findInst trunk_${port}_node_top]]
    if {[lindex $level 0] eq "NULL"} {
        set level $::trunk_taps($port)
    }

    while {[llength $level]} {
        lappend levels $level
        set next {}
        foreach inst $level {
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && [regexp {^trunk_.*_(node|tap)_} [[$iterm getInst] getName]]} {
                    lappend next [$iterm getInst]
                }
            }
        }
        set level $next
    }
    return $levels
}

proc trunk_balance {port} {
    set scene  [sta::find_scene $::setup_corner]
    set depth  0
    foreach level [trunk_levels $port] {
        set reach {}
        foreach inst [trunk_port_drivers $port] {
            dict set reach $inst [trunk_reach $inst]
        }
        set aim     [trunk_median [dict values $reach]]
        set changed 0
        set misses  {}
        foreach inst $level {
            set middle  [trunk_median [lmap driver [trunk_below $inst] {dict get $reach $driver}]]
            set present [[$inst getMaster] getName]
            set output  [[$inst findITerm Y] getNet]
            set load    [expr {[[sta::find_net [$output getName]] capacitance $scene max] * 1e15}]
            set slew    0.0
            foreach iterm [$output getITerms] {
                set pin  [trunk_sta_pin $iterm]
                set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
            lassign [trunk_model_at $present $load] d_present s_present
            set choices $::clock_trunk_choices
            if {$present ni $choices} {
                lappend choices $present
            }
            set best ""
            foreach choice $choices {
                lassign [trunk_model_at $choice $load] delay choice_slew
                if {$choice ne $present && ($choice_slew + $slew - $s_present > $::clock_slew_target
                                            || abs([trunk_input_cap $choice] - [trunk_input_cap $present]) > $::clock_choice_cap_step)} {
                    continue
                }
                set miss [expr {abs($middle + $delay - $d_present - $aim)}]
                if {$best eq "" || $miss < [lindex $best 0]} {
                    set best [list $miss $choice]
                }
            }
            lappend misses [expr {$middle - $aim}]
            if {[lindex $best 1] ne $present} {
                replace_cell [$inst getName] [lindex $best 1]
                incr changed
            }
        }
        puts [format "clock_trunk: %-4s level %2d %4d cells, aim %.1f ps, reach %.1f to %.1f ps from it, %d changed" \
            $port $depth [llength $level] $aim [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses] $changed]
        incr depth
    }
}

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------
# The first trunk only sizes the drivers for slew. The second is cut on
# their sized input loads, of which the DC gates' are nearly three times
# the others', and the drivers are sized below it for slew and then for
# skew. Every driver starts at the smallest size of its ladder.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] [lindex $clock_gate_ladder 0]
    }
}
foreach port {clk hclk} {
    puts "clock_trunk: $port [trunk_leaf_buffers $port] leaf buffers"
}
trunk_sram_buffers
foreach port {clk hclk} {
    trunk_port $port
}
trunk_size slew $clock_trunk_rounds
foreach port {clk hclk} {
    trunk_tap_report $port
    trunk_remove $port
    trunk_port $port
}
trunk_size slew $clock_trunk_rounds
set drivers [concat [trunk_port_drivers clk] [trunk_port_drivers hclk]]
trunk_fit [lmap inst $drivers {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}] \
    [concat $clock_gate_choices $clock_heavy_gate_choices]

# A driver or trunk cell may keep the size that the slew ladder gave
# it, so every ladder size needs a fitted model as well as the choices.
proc with_ladder {choices} {
    foreach cell $::clock_leaf_ladder {
        if {$cell ni $choices} {
            lappend choices $cell
        }
    }
    return $choices
}

trunk_fit [lmap inst $drivers {expr {[string match ICG* [[$inst getMaster] getName]] ? [continue] : $inst}}] \
    [with_ladder $clock_buffer_choices]
set tree {}
foreach port {clk hclk} {
    lappend tree {*}[concat {*}[trunk_levels $port]]
}
trunk_fit $tree [with_ladder $clock_trunk_choices]
estimate_parasitics -placement
foreach port {clk hclk} {
    trunk_balance $port
}
for {set round 1} {$round <= $clock_trunk_skew_rounds} {incr round} {
    estimate_parasitics -placement
    foreach port {clk hclk} {
        trunk_choose $port
    }
}
estimate_parasitics -placement
foreach port {clk hclk} {
    trunk_tap_report $port
    lassign [trunk_tree_slew $port] worst where
    puts [format "clock_trunk: %-4s trunk worst slew %.1f ps at %s" $port $worst $where]
    trunk_size_round $port report
}
