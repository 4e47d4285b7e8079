# ------------------------------------------------------------------
# eco.tcl   last slew and timing repair on the routed database
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/5_2_route.odb
source flow/load.tcl
read_repair_constraints
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_route.spef
}

# Without a source of estimates the resizer times every net that it
# changes by wire load models, so without wire (EST-0027 in r30).
# Placement becomes the source for changed nets, and the others keep
# their extracted parasitics.
est::set_parasitics_src placement

set block       [ord::get_db_block]
set test_inputs [get_ports {scan_en test_mode}]

proc report_slack {when} {
    puts "eco: $when"
    set_case_analysis 0 $::test_inputs
    report_wns
    report_tns
    unset_case_analysis $::test_inputs
    report_worst_slack -min
    set file $::report_dir/5_3_eco_${when}_electrical.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    puts "eco: $when [regexp -all {VIOLATED} $text] slew, capacitance and fanout violations"
}

# ------------------------------------------------------------------
# Cells as routed
# ------------------------------------------------------------------
# A change of Vt flavour alone keeps the cell's footprint and pins, so
# its wires stay.
proc cell_footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master "" footprint
    return $footprint
}

proc cell_state {inst} {
    return [list [cell_footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
}

set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [cell_state $inst]
}
report_slack before

# ------------------------------------------------------------------
# Clock leaf drivers
# ------------------------------------------------------------------
# A leaf driver that the global route left at its largest size can
# still pass the clock limit on extracted wires (r29: 58.8 ps at an
# ICGx8DC on the global route). It takes the next faster Vt of its own
# size, which keeps its wires, round by round.
set clock_faster {R L L SL}
for {set round 1} {$round <= 2} {incr round} {
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(ICG|BUF)\S+_ASAP7_75t_(R|L)$} $master -> kind flavour]} {
            continue
        }
        set output [expr {$kind eq "ICG" ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        set net    [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        set leaf  1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
            set pin   [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {!$leaf || $worst <= $eco_clock_slew_target} {
            continue
        }
        set faster [dict get $clock_faster $flavour]
        replace_cell [$inst getName] [regsub {_(R|L)$} $master _$faster]
        incr swapped
    }
    puts "eco: clock leaf drivers round $round, $swapped to a faster Vt"
    if {$swapped == 0} {
        break
    }
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Nets that the repair changes are estimated from their placement, the
# others keep their extracted parasitics.
remove_fillers

# Signal wires
# The router draws every net again from its guides in any case (r30,
# r32). With the old wires left in, the nets that the ECO changed did
# not converge around them (r32: 803 violations from pass 5 to 59, each
# on a changed net), and pins of untouched cells lost their access
# (DRT-1231 in r30 and r32). The router therefore starts from the guides
# alone, as the first route does, and the extracted parasitics stay in
# the timer.
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco: $cleared signal wires removed"

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -max_utilization $max_repair_utilization

# Nets near the limit that the repair left
# repair_design judges a net by its own estimate of the wire, which can
# pass a net that the extraction puts well over the limit (r30: 70 um
# bank request nets from an AO21x1 at 182 ps, left as they were). Such a
# net gets a strong buffer beside its driver, and a buffer that drives it
# is sized up instead.
#
# The router then draws every net again, so a net just under the limit
# here can end over it (r32: shot0_tdata[27] at 127.3 ps after the ECO,
# under 120 ps before). The step therefore reports against the data
# limit less the slew margin.
set buffer_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set channel [open constraints/boundary.sdc]
set found [regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $channel] -> data_slew_limit]
close $channel
if {!$found} {
    error "eco: no data slew limit in constraints/boundary.sdc"
}
set violators_file $report_dir/5_3_eco_repair_slew.txt
set_max_transition [expr {$data_slew_limit * (100 - $eco_slew_margin) / 100.0}] [current_design]
report_check_types -max_slew -violators > $violators_file
set_max_transition $data_slew_limit [current_design]
set channel [open $violators_file]
set violators [read $channel]
close $channel
# Clock pins carry the lower clock limit and are left to the clock step.
set rows {}
set data_limit 0.0
foreach line [split $violators \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} {
        lappend rows $name $limit
        set data_limit [expr {max($data_limit, $limit)}]
    }
}
set long_nets [dict create]
foreach {name limit} $rows {
    if {$limit < $data_limit} {
        continue
    }
    # A port's row names the port, whose net carries its name.
    if {[string match */* $name]} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL"} {
        error "eco: net of $name in the slew report not found"
    }
    dict set long_nets [get_full_name $net] $net
}
proc database_cell {cell} {
    set name [get_full_name $cell]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: cell $name not found in the database"
    }
    return $inst
}

set buffered 0
set upsized  0
set at_port  0
set left     0
set micron   [expr {double([$block getDbUnitsPerMicron])}]
dict for {name net} $long_nets {
    # An output port's wire to its driver crosses the block (r32: 55 um
    # from the merger's output registers to shot0_tdata), so the port gets
    # a buffer of its own at its pin, and the long wire loses the port's
    # load.
    set port [get_ports -quiet -of_objects $net -filter "direction==output"]
    if {[llength $port] == 1} {
        set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $port -buffer_name eco_port_buffer \
            -location [list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}]]
        incr at_port
        continue
    }

    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        incr left
        continue
    }
    set inst   [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        set step [lsearch $buffer_steps $size]
        set next [lindex $buffer_steps [expr {min($step + 3, [llength $buffer_steps] - 1)}]]
        if {$step < 0 || $next eq $size} {
            incr left
            continue
        }
        replace_cell [get_full_name $inst] ${next}_ASAP7_75t_$flavour
        incr upsized
    } else {
        set location [[database_cell $inst] getLocation]
        set loads    [get_pins -of_objects $net -filter "direction==input"]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -buffer_name eco_slew_buffer \
            -location [list [expr {[lindex $location 0] / $micron}] [expr {[lindex $location 1] / $micron}]]
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]]
        if {[llength $buffer] != 1} {
            error "eco: no single buffer after [get_full_name $driver]"
        }
        set placed [[database_cell $buffer] getLocation]
        if {abs([lindex $placed 0] - [lindex $location 0]) + abs([lindex $placed 1] - [lindex $location 1]) > 5 * $micron} {
            error "eco: [get_full_name $buffer] stands at $placed, not beside its driver at $location"
        }
        incr buffered
    }
}
puts "eco: [dict size $long_nets] nets within the slew margin of the limit, $at_port buffered at an output port, $buffered buffered at the driver, $upsized buffers sized up, $left left"

# Buffer removal merges two nets under the incremental global route, and
# the router then finds no segment at a moved pin and stops (GRT-0703 in
# r35, in the fifth pass). Vt swaps and sizing suffice here: without it
# r35's 14 endpoints went from -69.6 ps to +11.9 ps.
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_setup_passes \
    -max_utilization $max_repair_utilization -skip_buffer_removal
unset_case_analysis $test_inputs
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_repair_utilization

# ------------------------------------------------------------------
# Placement of new and resized cells
# ------------------------------------------------------------------
# Cells that kept their footprint are locked, so that only new and
# resized ones move in legalization.
#
# The moving cells keep one site free on each side, which leaves their
# neighbours' pins room for access.
set locked {}
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $routed_cells $name] && [lindex [dict get $routed_cells $name] 0] eq [cell_footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend moving $name
    }
}
puts "eco: [llength $moving] new or resized cells to place"
if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
}
detailed_placement
if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 0 -right 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
    set route_end_iteration $::env(ROUTE_END_ITERATION)
}
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter $route_end_iteration \
    -or_seed 1 -verbose 1

filler_placement $filler_cells
check_placement -verbose
global_connect
write_db $build_dir/5_3_eco.odb
