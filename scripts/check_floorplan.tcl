# ------------------------------------------------------------------
# check_floorplan.tcl   placed design and settings against the plan
# ------------------------------------------------------------------
# Targets of the specification (floorplan and test sections)
set utilization_target 52.0
set utilization_slack  1.0
set aspect_target      2.0
set signal_top         M7
set pin_layer_sides    M4
set pin_layer_south    M5
set reserved_layer     M7
set reserved_every     3
set lanes              4
set banks              4
set vertex_ram         fakeram7_128x64
set seam_ram           fakeram_256x64

set failures {}
set passes   {}

proc judge {ok what} {
    if {$ok} {
        lappend ::passes $what
    } else {
        lappend ::failures $what
    }
}

proc open_db {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------
# The settings file is read in an interpreter of its own, so that its
# names cannot shadow the targets above.
set settings [interp create]
$settings eval [list source $::env(SETTINGS)]
proc setting {name} {
    return [$::settings eval [list set $name]]
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}

proc layer_within {name top} {
    set index [lsearch $::layer_order $name]
    return [expr {$index >= 0 && $index <= [lsearch $::layer_order $top]}]
}

lassign [setting die_size] outline_width outline_height
judge [expr {abs($outline_width / $outline_height - $aspect_target) < 1e-6}] \
    "settings: outline $outline_width x $outline_height um"
judge [expr {[layer_within [setting max_signal_layer] $signal_top] && [setting min_signal_layer] ne "M1"}] \
    "settings: signals on [setting min_signal_layer] to [setting max_signal_layer], M1 for pin access"
judge [layer_within [setting max_clock_layer] $signal_top] \
    "settings: clocks on [setting min_clock_layer] to [setting max_clock_layer]"
judge [expr {[setting reserved_layer] eq $reserved_layer && [setting reserved_every] == $reserved_every}] \
    "settings: one [setting reserved_layer] track in [setting reserved_every] reserved"
judge [expr {[setting pin_layer_sides] eq $pin_layer_sides && [setting pin_layer_south] eq $pin_layer_south}] \
    "settings: pins on [setting pin_layer_sides] east and west, [setting pin_layer_south] south"

# ------------------------------------------------------------------
# First floorplan
# ------------------------------------------------------------------
# Standard cells and macros over the core, taps left out, as the
# floorplan sized it for the scan netlist.
set first [open_db $::env(FLOORPLAN_DB)]
set block [[$first getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_ENDCAP}} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * $used / $core_area}]
judge [expr {abs($utilization - $utilization_target) <= $utilization_slack}] \
    [format "utilization of the first floorplan %.2f%% (target %.0f%% within %.0f)" $utilization $utilization_target $utilization_slack]

# ------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------
set placed [open_db $::env(PLACED_DB)]
set block  [[$placed getChip] getBlock]
set tech   [$placed getTech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
judge [expr {$die_width > $die_height && abs($die_width / $die_height - $aspect_target) < 0.005}] \
    [format "die %.3f x %.3f um, aspect %.3f, long side east-west" $die_width $die_height [expr {$die_width / $die_height}]]
judge [expr {abs($die_width - $outline_width) < 1e-3 && abs($die_height - $outline_height) < 1e-3}] \
    [format "die %.3f x %.3f um is the fixed outline" $die_width $die_height]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
proc macro_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc inside {box outer} {
    return [expr {[$box xMin] >= [$outer xMin] && [$box yMin] >= [$outer yMin] && [$box xMax] <= [$outer xMax] && [$box yMax] <= [$outer yMax]}]
}

set core_x0     [microns [$core xMin]]
set core_width  [microns [$core dx]]
set core_y0     [microns [$core yMin]]
set core_height [microns [$core dy]]
set middle_y    [expr {$core_y0 + $core_height / 2.0}]

# One vertex buffer per lane band at the lanes' west end, lane 0
# north, pins facing east
set previous_y [expr {$core_y0 + $core_height}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set found [macro_of $vertex_ram "*u_lane$lane.*"]
    if {[llength $found] != 1} {
        judge 0 "lane $lane: [llength $found] vertex buffers"
        continue
    }
    set inst [lindex $found 0]
    set box  [$inst getBBox]
    set x    [expr {([microns [$box xMin]] - $core_x0) / $core_width}]
    set y    [microns [$box yMin]]
    judge [expr {[inside $box $core] && [$inst isFixed]}] "lane $lane: vertex buffer fixed inside the core"
    judge [expr {[$inst getOrient] eq "MY"}] "lane $lane: vertex buffer pins face east ([$inst getOrient])"
    judge [expr {$x >= 0.05 && $x <= 0.15 && $y < $previous_y}] \
        [format "lane %d: vertex buffer at %.2f of the width, under the lane before" $lane $x]
    set previous_y $y
}

# Seam banks of pass 0 north and pass 1 south, in the east half, each
# a facing pair with its channel between
for {set bank 0} {$bank < $banks} {incr bank} {
    set low  [macro_of $seam_ram "*u_bank$bank.u_ram_lo*"]
    set high [macro_of $seam_ram "*u_bank$bank.u_ram_hi*"]
    if {[llength $low] != 1 || [llength $high] != 1} {
        judge 0 "bank $bank: [llength $low] low and [llength $high] high macros"
        continue
    }
    set low_box  [$low getBBox]
    set high_box [$high getBBox]
    set north    [expr {$bank < 2}]
    set centre   [microns [expr {([$low_box yMin] + [$low_box yMax]) / 2}]]
    set x        [expr {([microns [$low_box xMin]] - $core_x0) / $core_width}]
    judge [expr {[inside $low_box $core] && [inside $high_box $core] && [$low isFixed] && [$high isFixed]}] \
        "bank $bank: macros fixed inside the core"
    judge [expr {[$low getOrient] eq "MY" && [$high getOrient] eq "R0"}] \
        "bank $bank: low macro faces east ([$low getOrient]), high macro faces west ([$high getOrient])"
    judge [expr {[$low_box xMax] < [$high_box xMin] && abs([$low_box yMin] - [$high_box yMin]) == 0}] \
        "bank $bank: low macro west of the high one, channel between"
    judge [expr {$x >= 0.45 && ($north ? $centre > $middle_y : $centre < $middle_y)}] \
        [format "bank %d: pass %d row in the %s, east half (%.2f of the width)" $bank [expr {$bank / 2}] [expr {$north ? "north" : "south"}] $x]
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------
# No row reaches into a macro's halo, and a soft blockage lies along
# each macro's pin side and in each gap between bank pairs.
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set halo [expr {round(0.5 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box   [$inst getBBox]
    set guard [odb::Rect]
    $guard init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $guard]} {
            incr intruders
        }
    }
    judge [expr {$intruders == 0}] "[$inst getName]: no row within 0.5 um ($intruders)"

    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set apron 0
    foreach area $soft {
        if {[$area yMin] < [$box yMax] && [$box yMin] < [$area yMax] && (abs([$area xMin] - $pin_x) <= 2 || abs([$area xMax] - $pin_x) <= 2)} {
            set apron 1
        }
    }
    judge $apron "[$inst getName]: soft blockage along the pin side"
}

foreach pass {0 1} {
    set east_of_first [[[lindex [macro_of $seam_ram "*u_bank[expr {2 * $pass}].u_ram_hi*"] 0] getBBox] xMax]
    set west_of_next  [[[lindex [macro_of $seam_ram "*u_bank[expr {2 * $pass + 1}].u_ram_lo*"] 0] getBBox] xMin]
    set covered 0
    foreach area $soft {
        if {[$area xMin] <= $east_of_first && [$area xMax] >= $west_of_next} {
            set covered 1
        }
    }
    judge $covered "pass $pass: soft blockage in the gap between the bank pairs"
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
proc pin_side {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$::die xMin]} {
        return [list west $layer [$box yMin]]
    }
    if {[$box xMax] == [$::die xMax]} {
        return [list east $layer [$box yMin]]
    }
    if {[$box yMin] == [$::die yMin]} {
        return [list south $layer [$box xMin]]
    }
    return [list north $layer [$box xMin]]
}

set misplaced {}
set middle_dbu [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_side $bterm] side layer along
    switch -glob $name {
        fig_*   { set ok [expr {$side eq "west" && $layer eq $pin_layer_sides}] }
        shot0_* { set ok [expr {$side eq "east" && $layer eq $pin_layer_sides && $along >= $middle_dbu}] }
        shot1_* { set ok [expr {$side eq "east" && $layer eq $pin_layer_sides && $along < $middle_dbu}] }
        default { set ok [expr {$side eq "south" && $layer eq $pin_layer_south}] }
    }
    if {!$ok} {
        lappend misplaced "$name ($side, $layer)"
    }
}
judge [expr {[llength $misplaced] == 0}] "ports on their planned edges and layers [lrange $misplaced 0 4]"

lassign [pin_side [$block findBTerm clk]] side layer along
judge [expr {$side eq "south" && abs([microns $along] - $die_width / 2.0) < 1.0}] \
    [format "clk on the south edge at %.2f um, die middle %.2f um" [microns $along] [expr {$die_width / 2.0}]]

# ------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------
# Each reserved track is covered along at least 90% of the die height.
# The rest is left to the supply vias that cross it.
set layer  [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set cover  {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
        continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    dict set cover $centre [expr {([dict exists $cover $centre] ? [dict get $cover $centre] : 0) + [$box getDY]}]
}
set bare 0
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
    set x [lindex $tracks $index]
    if {![dict exists $cover $x] || [dict get $cover $x] < 0.9 * [$die dy]} {
        incr bare
    }
}
set reserved [expr {([llength $tracks] + $reserved_every - 1) / $reserved_every}]
judge [expr {$bare == 0}] "$reserved_layer: [expr {$reserved - $bare}] of $reserved reserved tracks obstructed"

# ------------------------------------------------------------------
# Scan and clock gates
# ------------------------------------------------------------------
# A plain flop may stay only as a synchronizer stage. Within two gates
# before its D, not counting buffers and inverters, lies a flop of
# another clock, or a stage of its own chain (a plain or a set-reset
# flop). Clocks are told apart by the
# port that they come from, through clock gates and buffers.
# clock_root comes from the flow's scan procedures.
source flow/scan_lib.tcl

proc stage_source {iterm clock depth {self ""} {hops 0}} {
    if {$self eq ""} {
        set self [$iterm getInst]
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
            continue
        }
        set inst [$other getInst]
        set kind [[$inst getMaster] getName]
        if {[string match DFFASRHQN* $kind] || ([string match DFFHQN* $kind] && $inst ne $self)} {
            return 1
        }
        if {[string match SDFH* $kind]} {
            return [expr {[clock_root [[$inst findITerm CLK] getNet]] ne $clock}]
        }
        # Buffers and inverters that repair put on a long wire do not
        # count as gates, up to a chain of eight
        set wire_cell [regexp {^(BUF|INV)} $kind]
        set next [expr {$wire_cell ? $depth : $depth - 1}]
        if {$next >= 0 && $hops < 8 + 2} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [stage_source $input $clock $next $self [expr {$hops + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set plain       {}
set unexplained {}
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} {
        continue
    }
    lappend plain [$inst getName]
    if {![stage_source [$inst findITerm D] [clock_root [[$inst findITerm CLK] getNet]] 2]} {
        lappend unexplained [$inst getName]
    }
}
judge [expr {[llength $unexplained] == 0}] \
    "scan: [llength $plain] plain flops left, all synchronizer stages [lrange $unexplained 0 4]"

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict incr gates [lindex [split [$inst getName] .] 0]
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set count [expr {[dict exists $gates u_lane$lane] ? [dict get $gates u_lane$lane] : 0}]
    judge [expr {$count > 0}] "lane $lane: $count clock gates"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
puts "check_floorplan: $::env(PLACED_DB) with $::env(SETTINGS)"
foreach line $passes {
    puts "  pass  $line"
}
foreach line $failures {
    puts "  FAIL  $line"
}
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] of [expr {[llength $failures] + [llength $passes]}] items FAILED"
    exit 1
}
puts "check_floorplan: all [llength $passes] items passed"
