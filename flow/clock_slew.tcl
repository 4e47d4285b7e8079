# ------------------------------------------------------------------
# clock_slew.tcl   clock tree drivers sized for the slew limit
# ------------------------------------------------------------------
# Sourced by cts.tcl after the balancing. Every tree net whose slowest
# pin is over the target takes the next size of its driver, a buffer or
# a clock gate, and the nets are measured again after each round.
# Resizing keeps a cell's place, so it moves no branch much.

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

for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
    estimate_parasitics -placement
    set resized 0
    set stuck   0
    foreach port {clk hclk} {
        foreach net [tree_net_list $port] {
            set worst 0.0
            set driver ""
            foreach iterm [$net getITerms] {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    continue
                }
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
            if {$worst <= $clock_slew_target || $driver eq ""} {
                continue
            }
            set bigger [next_size [[$driver getMaster] getName]]
            if {$bigger eq ""} {
                incr stuck
                continue
            }
            replace_cell [$driver getName] $bigger
            incr resized
        }
    }
    puts "clock_slew: round $round resized $resized drivers, $stuck at their largest size"
    if {$resized == 0} {
        break
    }
}
