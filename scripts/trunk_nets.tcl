# ------------------------------------------------------------------
# trunk_nets.tcl   clock trunk nets and their share of M5 and M6
# ------------------------------------------------------------------
# Sourced by check_routing.tcl on the routed layout and by the flow's
# global routing, with block, trunk_layer and trunk_cross_layer set.

set trunk_share_limit 95.0

# ------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------
# The trunk runs from each clock port down to the last buffers before
# the registers: every tree net that drives a buffer, inverter or
# clock gate.
proc trunk_nets {port_name} {
    set bterm [$::block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set nets  [list [$bterm getNet]]
    set trunk {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set next {}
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
            }
        }
        if {[llength $next]} {
            lappend trunk $net
            lappend nets {*}$next
        }
    }
    return $trunk
}

# ------------------------------------------------------------------
# Trunk share on M5 and M6
# ------------------------------------------------------------------
# Wire length by layer over a port's trunk nets, from the detailed or
# the global route (source -detailed_route or -global_route). It
# returns the net count, the lengths by layer, the share on the trunk
# layers in percent and any lines that it could not read.
proc trunk_share {port_name source} {
    set lengths [dict create]
    set unread  {}
    set nets    [trunk_nets $port_name]
    foreach net $nets {
        utl::teeStringBegin
        report_wire_length -net [$net getName] $source -verbose
        set text [utl::teeStringEnd]
        foreach line [split $text \n] {
            if {[regexp {Layer\s+(\S+)\s*:\s*([0-9.]+)um} $line -> layer length]} {
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0.0
                }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
            } elseif {[string match {*GRT-0240*} $line] || [string trim $line] eq ""} {
                continue
            } else {
                lappend unread $line
            }
        }
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set upper 0.0
    foreach layer [list $::trunk_layer $::trunk_cross_layer] {
        if {[dict exists $lengths $layer]} {
            set upper [expr {$upper + [dict get $lengths $layer]}]
        }
    }
    set share [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}]
    return [list [llength $nets] $lengths $share $unread]
}

proc trunk_share_line {port_name count lengths share limit} {
    set total    [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set by_layer [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.1f" $layer [dict get $lengths $layer]}] ", "]
    return [format "%-4s trunk %3d nets  %8.1f um  on %s/%s %.1f%% (limit %.0f%%)  %s" \
        $port_name $count $total $::trunk_layer $::trunk_cross_layer $share $limit $by_layer]
}
