# ------------------------------------------------------------------
# clock_gate_split.tcl   large clock gates split by register cluster
# ------------------------------------------------------------------
# Sourced by cts.tcl ahead of the tree build. A gate that clocks many
# registers gets a subtree of its own below it, so its clock pin comes
# that much before its registers' and its enable path loses the
# subtree's delay. Each such gate is copied once for every cluster of
# its registers, and each copy sits at its cluster's centre with the
# same clock, enable and test enable.

proc load_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clusters by cuts across the longer side
#
# A set is cut first where its registers leave a gap wider than the
# given one along that side. A leaf net across such a gap took a detour
# of 65 um round the congested edge lists on the global route, at 343.8
# ps of slew (two gate copies in lane 1, r28). A set over the size is
# then cut for the fewest clusters that can hold it, in proportion to
# the clusters on each side of the cut. Plain halving left clusters of
# 13 to 14 registers on average against 24 allowed, and every cluster
# driver is one more pin on the trunk.
proc split_points {points size diameter gap} {
    set count [llength $points]
    if {$count <= 1} {
        return [list $points]
    }
    set xs     [lmap point $points {lindex $point 1}]
    set ys     [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]

    set widest 0
    set cut    0
    for {set index 1} {$index < $count} {incr index} {
        set space [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$space > $widest} {
            set widest $space
            set cut    $index
        }
    }
    if {$widest <= $gap} {
        if {$count <= $size && $width + $height <= $diameter} {
            return [list $points]
        }
        set parts [expr {max(2, ($count + $size - 1) / $size)}]
        set cut   [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    }
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter $gap] \
                   [split_points [lrange $sorted $cut end] $size $diameter $gap]]
}

proc cluster_centre {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set split_dbu      [$block getDbUnitsPerMicron]
set split_diameter [expr {int($clock_gate_split_diameter * $split_dbu)}]
set split_gap      [expr {int($clock_gate_split_gap * $split_dbu)}]
set split_gates    0
set split_copies   0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set output [$gate findITerm GCLK]
    set net    [$output getNet]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [load_point $iterm]
        }
    }
    set clusters [split_points $points $clock_gate_split_size $split_diameter $split_gap]
    if {[llength $clusters] < 2} {
        continue
    }

    # The first cluster stays on the gate, which moves to its centre.
    set clusters [lassign $clusters first]
    $gate setLocation {*}[cluster_centre $first]
    set index 1
    foreach cluster $clusters {
        set name   "[$gate getName]_split$index"
        set copy   [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block ${name}_gclk]
        $copy_net setSigType CLOCK
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach point $cluster {
            set load [lindex $point 0]
            $load disconnect
            $load connect $copy_net
        }
        $copy setLocation {*}[cluster_centre $cluster]
        $copy setPlacementStatus PLACED
        incr index
        incr split_copies
    }
    incr split_gates
}
puts "clock_gate_split: $split_gates gates split into $split_copies more copies"
