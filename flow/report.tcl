# ------------------------------------------------------------------
# report.tcl   timing, area and cell reports of one stage
# ------------------------------------------------------------------
source flow/config.tcl
set stage    $::env(STAGE)
set mode     $::env(MODE)
set start_db $build_dir/$stage.odb
source flow/load.tcl
set_wire_models
set_wire_rc -clock -layer $trunk_layer

# The flow's view leaves scan_en and test_mode free, the sign-off view
# holds them by case analysis.
set view             $::env(VIEW)
set free_test_inputs [expr {$view eq "flow"}]

# Clocks are propagated from the tree on, and routed stages are timed
# on extracted parasitics.
set ::clock_tree_built [expr {![regexp {^[123]_} $stage]}]
read_sdc constraints/$mode.sdc
if {[regexp {^(5_2_|5_3_|6_)} $stage]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $report_dir/${stage}_${mode}_$view

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------
set summary [open $out.summary w]
foreach scene $corners {
    foreach side {max min} {
        set found [sta::find_scene $scene]
        set worst [sta::time_sta_ui [sta::worst_slack_scene $found $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]]
        puts $summary [format "%-6s %-8s %-5s %-4s wns %9.1f ps  tns %11.1f ps" $mode $view $scene $side $worst $total]
    }
}
close $summary

report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out.setup.txt
report_checks -path_delay min -scenes $hold_corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.txt

# ------------------------------------------------------------------
# Area and cells
# ------------------------------------------------------------------
# ABC's cells lose their hierarchy in the netlist, so the count per
# unit comes from synthesis (synth_units.txt) and this one is by kind.
if {$mode eq "func" && $view eq "signoff"} {
    utl::teeStringBegin
    report_design_area
    set area_line [string trim [utl::teeStringEnd]]

    set kinds {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] ne "CORE"} {
            set kind "taps and end caps"
        } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
            set kind "flops and clock gates"
        } elseif {[regexp {^(BUF|INV)} $name]} {
            set kind "buffers and inverters"
        } elseif {[regexp {^TIE} $name]} {
            set kind ties
        } else {
            set kind logic
        }
        dict incr kinds $kind
    }
    set stream [open $out.cells.txt w]
    puts $stream $area_line
    dict for {kind count} $kinds {
        puts $stream [format "%-24s %8d" $kind $count]
    }
    puts $stream [format "%-24s %8d" total [llength [$block getInsts]]]
    close $stream
}

puts [exec cat $out.summary]
