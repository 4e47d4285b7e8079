# ------------------------------------------------------------------
# vt_swap.tcl   faster Vt on the routed ECO database
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/5_3_eco.odb
source flow/load.tcl
set_wire_models

# The database is extracted here and never written, since extraction
# drops the router's patches. final.tcl applies the swaps that this
# session writes to its list.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $build_dir/5_3_eco.spef
write_spef $spef_file
foreach corner $corners {
    read_spef -corner $corner $spef_file
}

# Timed as the sign-off times it, with the test inputs held.
set free_test_inputs 0
set clock_tree_built 1
read_sdc constraints/func.sdc

set channel [open constraints/boundary.sdc]
set found [regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $channel] -> data_slew_limit]
close $channel
if {!$found} {
    error "vt_swap: no data slew limit in constraints/boundary.sdc"
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------
# A cell takes the next faster flavour of its own size, which keeps its
# footprint and pins, so every wire stays as routed. Flops, clock gates
# and clock tree cells keep theirs.
set faster {R L L SL}
set swaps  [dict create]

proc swap_candidate {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
        return ""
    }
    if {[regexp {^(SDF|DFF|ICG|TIE|TAP|FILLER|DECAP)} $base]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return ""
        }
    }
    set master [$::db findMaster ${base}_ASAP7_75t_[dict get $::faster $flavour]]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

proc swap {inst master} {
    set name [$inst getName]
    if {![dict exists $::swaps $name]} {
        dict set ::swaps $name [list [[$inst getMaster] getName] ""]
    }
    $inst swapMaster $master
    dict set ::swaps $name [list [lindex [dict get $::swaps $name] 0] [$master getName]]
}

proc undo_swap {name} {
    set inst [$::block findInst $name]
    $inst swapMaster [$::db findMaster [lindex [dict get $::swaps $name] 0]]
    dict unset ::swaps $name
}

proc path_cells {path_end} {
    set cells {}
    set arrival_in 0.0
    foreach point [get_property $path_end points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[get_property $pin direction] eq "output"} {
            lappend cells [list $inst [expr {$arrival - $arrival_in}]]
        } else {
            set arrival_in $arrival
        }
    }
    return $cells
}

proc setup_slack {} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::setup_corner] max]
}

proc hold_slack {} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::hold_corner] min]
}

# Pins within the margin of the data slew limit, at every corner. Clock
# pins carry their own lower limit and are left out.
proc slew_violators {} {
    set limit [expr {$::data_slew_limit * (100 - $::swap_slew_margin) / 100.0}]
    set_max_transition $limit [current_design]
    set file $::report_dir/5_4_vt_slew.txt
    report_check_types -max_slew -violators > $file
    set_max_transition $::data_slew_limit [current_design]
    set channel [open $file]
    set rows [split [read $channel] \n]
    close $channel
    set pins {}
    foreach row $rows {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $row -> name row_limit]
            && abs($row_limit - $limit) < 0.01 && $name ni $pins} {
            lappend pins $name
        }
    }
    return $pins
}

proc report_state {when} {
    puts [format "vt_swap: %-6s setup %7.1f ps, hold %6.1f ps, %d pins near the slew limit, %d cells swapped" \
        $when [setup_slack] [hold_slack] [llength [slew_violators]] [dict size $::swaps]]
}
report_state before

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------
# On the worst path of each endpoint under the margin, cells are swapped
# from the slowest down until their gain, taken as a fifth of their
# delay, covers the path's deficit, and the paths are timed again.
set rounds 0
while {$rounds < $swap_rounds} {
    set ends [sta::find_timing_paths -path_delay max -scenes $setup_corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max [expr {$swap_setup_margin - 1e-3}] -sort_by_slack]
    if {[llength $ends] == 0} {
        break
    }
    incr rounds
    set swapped 0
    foreach path_end $ends {
        set deficit [expr {$swap_setup_margin - [get_property $path_end slack]}]
        set cells   [lsort -real -decreasing -index 1 [path_cells $path_end]]
        foreach cell $cells {
            lassign $cell inst delay
            if {$deficit <= 0} {
                break
            }
            set master [swap_candidate $inst]
            if {$master eq ""} {
                continue
            }
            swap $inst $master
            set deficit [expr {$deficit - 0.2 * $delay}]
            incr swapped
        }
    }
    puts "vt_swap: setup round $rounds, [llength $ends] endpoints under $swap_setup_margin ps, $swapped cells swapped"
    if {$swapped == 0} {
        break
    }
}

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------
# A port or pin near the limit gets a faster driver (r35: shot0_tdata[31]
# at 134.1 ps behind an RVT BUFx4, 114.7 ps with the SLVT one).
for {set round 1} {$round <= 2} {incr round} {
    set swapped 0
    foreach name [slew_violators] {
        if {[string match */* $name]} {
            set net [[sta::find_pin $name] net]
        } else {
            # A port's row names the port, whose net carries its name.
            set net [get_nets $name]
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst   [sta::sta_to_db_inst [$driver instance]]
            set master [swap_candidate $inst]
            if {$master ne ""} {
                swap $inst $master
                incr swapped
            }
        }
    }
    puts "vt_swap: slew round $round, $swapped drivers swapped"
    if {$swapped == 0} {
        break
    }
}

# ------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------
# A swapped cell on a path under the hold floor gets its own flavour
# back. The sign-off then judges setup again.
set ends [sta::find_timing_paths -path_delay min -scenes $hold_corner -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max [expr {$swap_hold_floor - 1e-3}]]
set undone 0
foreach path_end $ends {
    foreach cell [path_cells $path_end] {
        set name [[lindex $cell 0] getName]
        if {[dict exists $swaps $name]} {
            undo_swap $name
            incr undone
        }
    }
}
puts "vt_swap: [llength $ends] hold endpoints under $swap_hold_floor ps, $undone swaps undone"

# ------------------------------------------------------------------
# Swap list
# ------------------------------------------------------------------
set counts [dict create]
set channel [open $build_dir/5_4_vt_swaps.txt w]
puts $channel "# Written by flow/vt_swap.tcl: cell, routed master, swapped master"
dict for {name masters} $swaps {
    puts $channel "$name [join $masters]"
    dict incr counts "[lindex $masters 0] to [lindex $masters 1]"
}
close $channel
dict for {kind count} $counts {
    puts "vt_swap: $count $kind"
}
report_state after
report_checks -path_delay max -scenes $setup_corner -fields {slew cap fanout} -digits 1 > $report_dir/5_4_vt_setup.txt
report_checks -path_delay min -scenes $hold_corner -fields {slew cap fanout} -digits 1 > $report_dir/5_4_vt_hold.txt
