# ------------------------------------------------------------------
# check_pin_order.tcl   pin order file against abstract and database
# ------------------------------------------------------------------
# Pin plan of the specification (floorplan section)
set pin_layer_sides M4
set pin_layer_south M5
set south_ports     {ahb_* scan_* clk hclk rst_n hresetn test_mode}
set clock_ports     {clk hclk}
set middle_slack    1.0
set position_slack  0.0005

set pin_file $::env(PIN_FILE)
set lef_file $::env(PIN_LEF)
set database $::env(PIN_DB)

set failures {}
set passes   {}

proc judge {ok what} {
    if {$ok} {
        lappend ::passes $what
    } else {
        lappend ::failures $what
    }
}

# Failures of one kind are listed up to a few names each.
proc judge_list {names what} {
    set count [llength $names]
    set shown [join [lrange $names 0 4] ", "]
    if {$count > 5} {
        append shown ", ..."
    }
    judge [expr {$count == 0}] [expr {$count ? "$what: $shown" : $what}]
}

# ------------------------------------------------------------------
# Pin order file
# ------------------------------------------------------------------
set rows      [dict create]
set listed    [dict create]
set malformed {}
set stream [open $pin_file]
set number 0
while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 10
            || ![string is integer -strict [lindex $fields 1]]
            || ![string is double -strict [lindex $fields 5]]
            || ![string is double -strict [lindex $fields 6]]} {
        lappend malformed "line $number"
        continue
    }
    lassign $fields edge order name direction layer x y clock max min
    dict incr listed $name
    dict set rows $name [dict create edge $edge order $order direction $direction layer $layer \
        x $x y $y clock $clock max $max min $min]
}
close $stream
judge_list $malformed "rows with ten fields (edge, order, pin, direction, layer, x, y, clock, max, min)"

set repeated {}
dict for {name count} $listed {
    if {$count > 1} {
        lappend repeated "$name ($count times)"
    }
}
judge_list $repeated "every pin listed once"

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } else {
        set edge north
    }
    dict set ports [$bterm getName] [dict create edge $edge layer [[$box getTechLayer] getName] \
        direction [string tolower [$bterm getIoType]] \
        x [expr {([$box xMin] + [$box xMax] - 2 * [$die xMin]) / 2.0 / $dbu}] \
        y [expr {([$box yMin] + [$box yMax] - 2 * [$die yMin]) / 2.0 / $dbu}]]
}

set missing {}
foreach name [lsort -dictionary [dict keys $ports]] {
    if {![dict exists $rows $name]} {
        lappend missing $name
    }
}
judge_list $missing "every port of the database listed"

set unknown {}
foreach name [dict keys $rows] {
    if {![dict exists $ports $name]} {
        lappend unknown $name
    }
}
judge_list $unknown "every listed pin a port of the database"

set differ {}
dict for {name row} $rows {
    if {![dict exists $ports $name]} {
        continue
    }
    set port [dict get $ports $name]
    foreach key {edge layer direction} {
        if {[dict get $row $key] ne [dict get $port $key]} {
            lappend differ "$name $key [dict get $row $key], database [dict get $port $key]"
        }
    }
    if {abs([dict get $row x] - [dict get $port x]) > $position_slack
            || abs([dict get $row y] - [dict get $port y]) > $position_slack} {
        lappend differ "$name at ([dict get $row x], [dict get $row y]), database\
            ([format %.3f [dict get $port x]], [format %.3f [dict get $port y]])"
    }
}
judge_list $differ "edge, layer, direction and place as in the database"

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------
# Each PIN's first shape, and the layers of the supply pins
set shapes   [dict create]
set supplies [dict create]
set stream [open $lef_file]
set pin_name ""
set use      SIGNAL
set layer    ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
        set use   SIGNAL
        set layer ""
    } elseif {$pin_name ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
    } elseif {$pin_name ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$pin_name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        if {$use in {POWER GROUND}} {
            dict lappend supplies $pin_name $layer
        } elseif {![dict exists $shapes $pin_name]} {
            dict set shapes $pin_name [list $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin_name} {
        set pin_name ""
    }
}
close $stream

set absent {}
set differ {}
dict for {name row} $rows {
    if {![dict exists $shapes $name]} {
        lappend absent $name
        continue
    }
    lassign [dict get $shapes $name] layer x y
    if {$layer ne [dict get $row layer] || abs($x - [dict get $row x]) > $position_slack
            || abs($y - [dict get $row y]) > $position_slack} {
        lappend differ "$name [dict get $row layer] ([dict get $row x], [dict get $row y]), abstract $layer ([format %.3f $x], [format %.3f $y])"
    }
}
judge_list $absent "every listed pin in the abstract"
judge_list $differ "layer and place as in the abstract"
judge [expr {[dict size $shapes] == [dict size $ports]}] \
    "abstract signal pins [dict size $shapes], database ports [dict size $ports]"
foreach supply {VDD VSS} {
    set layers {}
    if {[dict exists $supplies $supply]} {
        set layers [dict get $supplies $supply]
    }
    judge [expr {[llength $layers] && [lsort -unique $layers] eq "M9"}] "$supply in the abstract on M9 alone, [llength $layers] shapes"
}

# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------
proc planned {name} {
    if {[string match fig_* $name]} {
        return [list west $::pin_layer_sides]
    }
    if {[string match shot0_* $name] || [string match shot1_* $name]} {
        return [list east $::pin_layer_sides]
    }
    foreach pattern $::south_ports {
        if {[string match $pattern $name]} {
            return [list south $::pin_layer_south]
        }
    }
    return {}
}

set off_plan {}
dict for {name row} $rows {
    set plan [planned $name]
    if {![llength $plan]} {
        lappend off_plan "$name (no planned edge)"
        continue
    }
    lassign $plan edge layer
    if {[dict get $row edge] ne $edge || [dict get $row layer] ne $layer} {
        lappend off_plan "$name [dict get $row edge] [dict get $row layer], planned $edge $layer"
    }
    set y [dict get $row y]
    if {([string match shot0_* $name] && $y < $die_middle) || ([string match shot1_* $name] && $y >= $die_middle)} {
        lappend off_plan "$name at y $y um, in the wrong half of the east edge"
    }
}
judge_list $off_plan "every pin on its planned edge and layer"

if {[dict exists $rows clk]} {
    set x [dict get $rows clk x]
    judge [expr {[dict get $rows clk edge] eq "south" && abs($x - $die_width / 2.0) <= $middle_slack}] \
        [format "clk at x %.3f um of the south edge, middle %.3f um" $x [expr {$die_width / 2.0}]]
} else {
    judge 0 "clk listed"
}

# ------------------------------------------------------------------
# Order along each edge
# ------------------------------------------------------------------
# West and east run from south to north, south and north from west to
# east, and each edge counts from 0 without a gap.
set disorder {}
foreach edge {west east south north} {
    set along [expr {$edge in {west east} ? "y" : "x"}]
    set members {}
    dict for {name row} $rows {
        if {[dict get $row edge] eq $edge} {
            lappend members [list [dict get $row order] $name [dict get $row $along]]
        }
    }
    set expected 0
    set previous {}
    foreach member [lsort -integer -index 0 $members] {
        lassign $member order name position
        if {$order != $expected} {
            lappend disorder "$edge order $order at $name, expected $expected"
            set expected $order
        }
        if {[llength $previous] && $position <= [lindex $previous 1]} {
            lappend disorder "$edge $name (order $order) at $along $position um, not past [lindex $previous 0] at [lindex $previous 1] um"
        }
        set previous [list $name $position]
        incr expected
    }
}
judge_list $disorder "order numbers and places ascending along each edge"

# ------------------------------------------------------------------
# Clock and budget columns
# ------------------------------------------------------------------
set unbudgeted {}
dict for {name row} $rows {
    if {$name in $clock_ports} {
        set ok [expr {[dict get $row max] eq "-" && [dict get $row min] eq "-" && [dict get $row clock] ne "-"}]
    } else {
        set ok [expr {[dict get $row clock] ne "-" && [string is double -strict [dict get $row max]]
                      && [string is double -strict [dict get $row min]]}]
    }
    if {!$ok} {
        lappend unbudgeted $name
    }
}
judge_list $unbudgeted "a clock and both budgets on every pin, a clock alone on the clock pins"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
puts "check_pin_order: $pin_file against $lef_file and $database"
foreach line $passes {
    puts "  pass  $line"
}
foreach line $failures {
    puts "  FAIL  $line"
}
if {[llength $failures]} {
    puts "check_pin_order: [llength $failures] of [expr {[llength $failures] + [llength $passes]}] items FAILED"
    exit 1
}
puts "check_pin_order: all [llength $passes] items passed, [dict size $rows] pins"
