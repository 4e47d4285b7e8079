# ------------------------------------------------------------------
# pin_order.tcl   pin order file for the top's floorplan
# ------------------------------------------------------------------
source flow/config.tcl
set sdc_file   $handoff_dir/fracturer_func.sdc
set pin_file   $handoff_dir/fracturer.pins
set provenance "run $::env(HANDOFF_RUN), commit $::env(HANDOFF_COMMIT), from $build_dir/6_final.odb"

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------
# Clocks and budgets
# ------------------------------------------------------------------
# Each port's clock and its -max and -min delays, as the timer wrote
# them back in the functional mode's SDC.
set clock_of  [dict create]
set budget_of [dict create]
set stream [open $sdc_file]
while {[gets $stream line] >= 0} {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]} $line -> clock ports]} {
        foreach port $ports {
            dict set clock_of $port $clock
            dict set budget_of $port {max - min -}
        }
        continue
    }
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{([^\}]+)\}\]\s*$} \
            $line -> direction delay clock options ports]} {
        continue
    }
    set sides {max min}
    if {[string match {* -max *} "$options "]} {
        set sides max
    } elseif {[string match {* -min *} "$options "]} {
        set sides min
    }
    foreach port $ports {
        if {[dict exists $clock_of $port] && [dict get $clock_of $port] ne $clock} {
            error "pin_order: $port has delays on [dict get $clock_of $port] and $clock"
        }
        dict set clock_of $port $clock
        foreach side $sides {
            dict set budget_of $port $side [format %.1f $delay]
        }
    }
}
close $stream

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# A pin's edge is the one that its shape touches. West and east run
# from south to north, south and north from west to east.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        error "pin_order: $name has [llength $pins] pins, expected one shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } else {
        error "pin_order: $name touches no edge of the die"
    }
    if {![dict exists $clock_of $name]} {
        error "pin_order: $name has no clock or delay in $sdc_file"
    }
    set budget [dict get $budget_of $name]
    if {![dict exists $budget max] || ![dict exists $budget min]} {
        error "pin_order: $name lacks a -max or a -min delay in $sdc_file"
    }
    lappend rows [list $edge $along $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
        [expr {double($x - [$die xMin]) / $dbu}] [expr {double($y - [$die yMin]) / $dbu}] \
        [dict get $clock_of $name] [dict get $budget max] [dict get $budget min]]
}

# ------------------------------------------------------------------
# File
# ------------------------------------------------------------------
file mkdir $handoff_dir
set out [open $pin_file.part w]
puts $out "# fracturer pin order"
puts $out "# $provenance"
puts $out "# Positions are pin centres in um from the die's lower left corner. Budgets are the"
puts $out "# functional mode's port delays in ps, counted from the clock's mean arrival at the"
puts $out "# block's registers. The supply pins are the abstract's M9 straps."
puts $out [format "# %-5s %5s  %-16s %-9s %-5s %9s %9s  %-8s %8s %8s" \
    edge order pin direction layer x_um y_um clock max_ps min_ps]
set count 0
foreach edge {west east south north} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row side along name direction layer x y clock max min
        puts $out [format "  %-5s %5d  %-16s %-9s %-5s %9.3f %9.3f  %-8s %8s %8s" \
            $side $order $name $direction $layer $x $y $clock $max $min]
        incr order
        incr count
    }
}
close $out
file rename -force $pin_file.part $pin_file
puts "pin_order: $count pins written to $pin_file"
