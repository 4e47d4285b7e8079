# ------------------------------------------------------------------
# check_layout.tcl   legal placement, macros and supply connections
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/$::env(STAGE).odb
source flow/load.tcl
set_wire_models

set block    [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_pins > 10} {
    lappend failures "and [expr {$open_pins - 10}] more open supply pins"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "check_layout: FAILED"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "check_layout: [llength $macros] macros legal, supplies connected, placement legal"
