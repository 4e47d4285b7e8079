# ------------------------------------------------------------------
# scan_swap.tcl   plain flops swapped for muxed-D scan flops
# ------------------------------------------------------------------
source flow/config.tcl
read_db $build_dir/2_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# SE goes to scan_en now, through the tree below. SI shares its flop's
# D net until the chains are stitched, which adds no path and no
# constant.
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped {}
set kept    {}
set enables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFFHQN* $master]} {
        continue
    }
    set name [$inst getName]
    set twin [scan_twin $name $master]
    if {$twin eq ""} {
        lappend kept $name
        continue
    }

    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D]   connect $data
    [$scan findITerm SI]  connect $data
    if {$output ne "NULL"} {
        [$scan findITerm QN] connect $output
    }
    dict lappend enables [join [lrange [split $name .] 0 end-1] .] [$scan findITerm SE]
    dict incr swapped $twin
}

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------
# scan_en reaches every scan flop. One buffer per unit, and below it one
# per 32 flops in name order, so that the bits of a register share a
# leaf, leave repair a tree to size instead of one net to split.
set unit_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set leaf_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set leaf_size   32
set units       0
set leaves      0
dict for {unit pins} $enables {
    set unit_net [odb::dbNet_create $block scan_enable_unit_${units}_net]
    set driver   [odb::dbInst_create $block $unit_buffer scan_enable_unit_$units]
    [$driver findITerm A] connect $scan_enable
    [$driver findITerm Y] connect $unit_net
    incr units

    for {set first 0} {$first < [llength $pins]} {incr first $leaf_size} {
        set leaf_net [odb::dbNet_create $block scan_enable_leaf_${leaves}_net]
        set leaf     [odb::dbInst_create $block $leaf_buffer scan_enable_leaf_$leaves]
        [$leaf findITerm A] connect $unit_net
        [$leaf findITerm Y] connect $leaf_net
        foreach pin [lrange $pins $first [expr {$first + $leaf_size - 1}]] {
            $pin connect $leaf_net
        }
        incr leaves
    }
}
global_connect

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set report [open $report_dir/scan_swap.txt w]
dict for {twin count} $swapped {
    puts $report [format "%-24s %6d" $twin $count]
}
puts $report [format "%-24s %6d" "scan enable units" $units]
puts $report [format "%-24s %6d" "scan enable leaves" $leaves]
puts $report [format "%-24s %6d" "kept plain" [llength $kept]]
foreach name [lsort $kept] {
    puts $report "  $name"
}
close $report
puts [exec cat $report_dir/scan_swap.txt]

foreach pattern $scan_kept_flops {
    if {![llength [lsearch -all -glob $kept $pattern]]} {
        error "scan_swap: no flop matches the kept pattern $pattern"
    }
}

write_db $build_dir/2_scan.odb
