# ------------------------------------------------------------------
# timing_model.tcl   Liberty view of the block at one corner
# ------------------------------------------------------------------
# One corner a session: with several loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the top. The SDC is
# read without a driving cell, which the model would count into every
# arc.
source flow/config.tcl
set corner     $::env(CORNER)
set name       [dict get $model_names $corner]
set provenance "run $::env(HANDOFF_RUN), commit $::env(HANDOFF_COMMIT), from $build_dir/6_final.odb"

suppress_message STA 1212
set_thread_count $thread_count
read_db $build_dir/6_final.odb
define_corners $corner
foreach lib [kit_liberty $corner $vt_flavours] {
    read_liberty -corner $corner $lib
}
foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
}
read_spef $handoff_dir/[dict get $spef_names $corner].spef

set free_test_inputs 0
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/func.sdc

# ------------------------------------------------------------------
# Timer's figures
# ------------------------------------------------------------------
# Each port's arrival and slack, and for each clock's port the earliest
# and the latest arrival at its registers. A property query alone does
# not bring the timing up to date, so the worst slacks come first.
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc timer_figures {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set found [dict create]
    foreach port [get_ports *] {
        set port_name [get_full_name $port]
        set pin [sta::find_pin $port_name]
        foreach side {max min} {
            foreach edge {rise fall} {
                dict set found $port_name arrival $side $edge [get_property $pin arrival_${side}_$edge]
                dict set found $port_name slack $side $edge [get_property $port slack_${side}_$edge]
            }
        }
    }
    # The clocks have the default waveform, so the falling edge is at half the period.
    foreach clock [all_clocks] {
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        set pins   [all_registers -clock_pins -clock $clock]
        set edges  [dict create rise 0.0 fall [expr {[get_property $clock period] / 2.0}]]
        foreach edge {rise fall} {
            set early {}
            set late  {}
            foreach pin $pins {
                set value [get_property $pin arrival_min_$edge]
                if {[finite $value]} {
                    lappend early $value
                }
                set value [get_property $pin arrival_max_$edge]
                if {[finite $value]} {
                    lappend late $value
                }
            }
            set time [dict get $edges $edge]
            dict set found $source latency min $edge [expr {[tcl::mathfunc::min {*}$early] - $time}]
            dict set found $source latency max $edge [expr {[tcl::mathfunc::max {*}$late] - $time}]
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Underated model
# ------------------------------------------------------------------
# write_timing_model leaves every derate out, so its arcs are the
# underated delays. Each arc is then moved by the difference that the
# derates make to the timer's own figure for it.
set base $handoff_dir/$name.lib.base
file mkdir $handoff_dir
write_timing_model -library_name $name -cell_name $design_name $base

set derated [timer_figures]
unset_timing_derate
set underated [timer_figures]

# ------------------------------------------------------------------
# Shifts
# ------------------------------------------------------------------
# Setup is timed at SS and hold at FF, so the SS view carries the late
# clock-to-output and the FF view the early one, which the top's hold
# check needs. Setup and hold constraints come from the timer's slack,
# with the late derate on the data and the early one on the capture
# clock for setup, and the reverse for hold.
set output_side [dict get {slow max fast min} $corner]

proc figure {which port args} {
    set value [dict get [set ::$which] $port {*}$args]
    if {![finite $value]} {
        error "timing_model: $port has no $which $args figure for its arc"
    }
    return $value
}

proc change {port args} {
    return [expr {[figure derated $port {*}$args] - [figure underated $port {*}$args]}]
}

proc shift {port type edge} {
    switch -glob $type {
        rising_edge - falling_edge {
            return [expr {[figure derated $port arrival $::output_side $edge] - [figure underated $port arrival max $edge]}]
        }
        setup_* {
            return [expr {-([change $port arrival max $edge] + [change $port slack max $edge])}]
        }
        hold_* {
            return [expr {[change $port arrival min $edge] - [change $port slack min $edge]}]
        }
        min_clock_tree_path {
            return [change $port latency min $edge]
        }
        max_clock_tree_path {
            return [change $port latency max $edge]
        }
    }
    error "timing_model: no derate rule for a $type arc of $port"
}

# ------------------------------------------------------------------
# Derated model
# ------------------------------------------------------------------
# Delay and constraint tables move by their arc's shift, and
# transitions stay as they are. A clock tree path of the written model
# must match the underated latency, or the model was derated already.
set in      [open $base]
set out     [open $handoff_dir/$name.lib.part w]
set pin     ""
set type    ""
set table   ""
set moved   [dict create]
set mismatch 0.0
puts $out "/* $name: fracturer at the $corner corner, derated as signed off */"
puts $out "/* $provenance */"
while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set table ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set type  ""
        set table ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^(\s*comment\s*:\s*)"";} $line -> lead]} {
        set line "$lead\"$name, $provenance\";"
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> lead numbers tail]
              && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
        set edge   [expr {[string match *rise* $table] ? "rise" : "fall"}]
        set amount [shift $pin $type $edge]
        if {[string match *clock_tree_path $type]} {
            set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
            set mismatch [expr {max($mismatch, abs($numbers - [figure underated $pin latency $side $edge]))}]
        }
        set values {}
        foreach number [split $numbers ,] {
            lappend values [format %.5f [expr {[string trim $number] + $amount}]]
        }
        set line "$lead[join $values ,]$tail"
        dict lappend moved $type $amount
    } elseif {[regexp {^\s*values\(} $line] && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
        error "timing_model: unread table line '$line' of $pin"
    }
    puts $out $line
}
close $in
close $out

if {$mismatch > 1.0} {
    error [format "timing_model: the written clock tree paths differ from the underated latencies by %.2f ps" $mismatch]
}
file delete $base
file rename -force $handoff_dir/$name.lib.part $handoff_dir/$name.lib

dict for {type amounts} $moved {
    puts [format "timing_model: %-5s %-20s %4d tables moved by %7.1f to %7.1f ps" $corner $type [llength $amounts] \
        [tcl::mathfunc::min {*}$amounts] [tcl::mathfunc::max {*}$amounts]]
}
puts [format "timing_model: %-5s clk latency %.1f to %.1f ps derated, %.1f to %.1f ps underated (rise)" $corner \
    [figure derated clk latency min rise] [figure derated clk latency max rise] \
    [figure underated clk latency min rise] [figure underated clk latency max rise]]
puts [format "timing_model: %-5s shot0_tvalid arrival %.1f ps late and %.1f ps early derated, %.1f ps late underated (rise)" $corner \
    [figure derated shot0_tvalid arrival max rise] [figure derated shot0_tvalid arrival min rise] \
    [figure underated shot0_tvalid arrival max rise]]
