# ------------------------------------------------------------------
# check_routing.tcl   clock trunk layers and free M7 tracks
# ------------------------------------------------------------------
source flow/config.tcl
set database $::env(ROUTED_DB)
set def_file $::env(ROUTED_DEF)

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ------------------------------------------------------------------
# Trunk share on M5 and M6
# ------------------------------------------------------------------
source scripts/trunk_nets.tcl
foreach port {clk hclk} {
    lassign [trunk_share $port -detailed_route] count lengths share unread
    foreach line $unread {
        lappend failures "$port: unparsed wire length line '$line'"
    }
    if {[tcl::mathop::+ 0.0 {*}[dict values $lengths]] <= 0} {
        lappend failures "$port: trunk has no routed wire ($count nets)"
        continue
    }
    puts "check_routing: [trunk_share_line $port $count $lengths $share $trunk_share_limit]"
    if {$share < $trunk_share_limit} {
        lappend failures [format "%s: trunk share on %s and %s is %.1f%%" $port $trunk_layer $trunk_cross_layer $share]
    }
}

# ------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------
# Every routed M7 segment of the DEF is held away from each reserved
# track by the layer's half width plus its spacing.
set reserved [$tech findLayer $reserved_layer]
set tracks   [[$block findTrackGrid $reserved] getGridX]
set keep     [expr {[$reserved getWidth] + [$reserved getSpacing]}]
set reserved_x {}
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
    lappend reserved_x [lindex $tracks $index]
}

set stream  [open $def_file]
set in_nets 0
set segments 0
set hits     0
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(SPECIAL)?NETS\s} $line -> special]} {
        set in_nets [expr {$special eq ""}]
        continue
    }
    if {[regexp {^\s*END\s+NETS} $line]} {
        set in_nets 0
        continue
    }
    if {!$in_nets} {
        continue
    }
    if {![regexp "(ROUTED|NEW)\\s+$reserved_layer\\s+(.*)" $line -> - rest]} {
        continue
    }
    # A RECT patch gives its edges relative to the point before it, and
    # counts here by the centre line of a wire of the layer's width
    set patch {}
    if {[regexp {^(.*?)RECT\s*\(\s*(-?\d+)\s+-?\d+\s+(-?\d+)\s+-?\d+\s*\)} $rest -> rest left right]} {
        set patch [list $left $right]
    }
    set points [regexp -all -inline {\(\s*([-0-9*]+)\s+([-0-9*]+)[^)]*\)} $rest]
    set xs {}
    foreach {whole x y} $points {
        if {$x ne "*"} {
            lappend xs $x
        } elseif {[llength $xs]} {
            lappend xs [lindex $xs end]
        }
    }
    if {[llength $patch] && [llength $xs]} {
        set origin [lindex $xs end]
        set half   [expr {[$reserved getWidth] / 2}]
        set xs [list [expr {$origin + [lindex $patch 0] + $half}] [expr {$origin + [lindex $patch 1] - $half}]]
    }
    if {![llength $xs]} {
        continue
    }
    incr segments
    set low  [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach x $reserved_x {
        if {$high + $keep > $x && $low - $keep < $x} {
            incr hits
            if {$hits <= 10} {
                lappend failures "M7 wire on a reserved track at x [expr {$x / double($dbu)}] um: [string trim $line]"
            }
            break
        }
    }
}
close $stream
puts [format "check_routing: %s  %d reserved tracks, %d routed segments, %d on reserved tracks" \
    $reserved_layer [llength $reserved_x] $segments $hits]
if {[llength $reserved_x] == 0} {
    lappend failures "no reserved $reserved_layer tracks found"
}

if {[llength $failures]} {
    puts "check_routing: FAILED"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "check_routing: passed"
