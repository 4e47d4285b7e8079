# ------------------------------------------------------------------
# check_clock.tcl   clock tree slew and core skew
# ------------------------------------------------------------------
# One mode and one corner a session, on extracted parasitics. Every pin
# of the clock trees (buffer, gate and register clock pins) is held to
# the clock slew limit, and the core clock's arrival spread over its
# registers and SRAM clock pins to the skew limit.
source flow/config.tcl
set database $::env(CLOCK_DB)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set spef     $::env(SPEF)

set slew_limit 60.0
set skew_limit 80.0

suppress_message STA 1212
read_db $database
define_corners $corner
foreach lib [kit_liberty $corner $vt_flavours] {
    read_liberty -corner $corner $lib
}
foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
}

# The test inputs stay free. OpenSTA passes no rising edge through a
# clock gate whose SE is held at 1, so in shift mode every gated
# register would have no clock arrival at all.
set free_test_inputs 1
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# SPEF=estimate takes placement estimates, for a tree before routing.
if {$spef eq "estimate"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $trunk_layer
    estimate_parasitics -placement
} else {
    if {![file exists $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef
}

set block    [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------
# Tree pins
# ------------------------------------------------------------------
# The tree is walked from each clock port through buffers, inverters
# and clock gates, and every pin on its nets is taken.
proc tree_pins {port_name} {
    set nets  [list [[$::block findBTerm $port_name] getNet]]
    set pins  {}
    set sinks {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [list $pins $sinks]
}

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------
set checked 0
set unset   0
foreach port {clk hclk} {
    lassign [tree_pins $port] pins sinks
    if {[llength $sinks] == 0} {
        lappend failures "$port: no clock sinks found"
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend failures "$port: pin $name is not in the timing graph"
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr checked
        if {$slew <= 0.0} {
            incr unset
            if {$unset <= 10} {
                lappend failures "$port: no slew at $name"
            }
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $slew_limit} {
            incr over
            if {$over <= 10} {
                lappend failures [format "%s: slew %.1f ps at %s" $port $slew $name]
            }
        }
    }
    puts [format "check_clock: %-5s %-5s %-4s %6d pins  worst slew %6.1f ps at %s  over %.0f ps: %d" \
        $mode $corner $port [llength $pins] $worst $worst_pin $slew_limit $over]
}

# ------------------------------------------------------------------
# Core skew
# ------------------------------------------------------------------
# Arrivals are the late ones at every pin, so that the derates do not
# count as skew.
lassign [tree_pins clk] pins sinks
set latest   ""
set earliest ""
set unclocked 0
foreach name $sinks {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        incr unclocked
        if {$unclocked <= 10} {
            lappend failures "clk: no clock arrival at $name"
        }
        continue
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
}
if {$latest eq ""} {
    lappend failures "clk: no core sinks"
} else {
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "check_clock: %-5s %-5s clk   %6d sinks  arrival %.1f to %.1f ps  skew %.1f ps (limit %.0f)" \
        $mode $corner [llength $sinks] [lindex $earliest 0] [lindex $latest 0] $skew $skew_limit]
    puts "  earliest [lindex $earliest 1]"
    puts "  latest   [lindex $latest 1]"
    if {$skew > $skew_limit} {
        lappend failures [format "clk: skew %.1f ps over %.0f" $skew $skew_limit]
    }
}

if {$checked == 0} {
    lappend failures "no clock pin was measured"
}
if {[llength $failures]} {
    puts "check_clock: $mode $corner FAILED"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "check_clock: $mode $corner passed"
