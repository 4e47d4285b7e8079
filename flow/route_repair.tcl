# ------------------------------------------------------------------
# route_repair.tcl   repair on the global route's parasitics
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/5_1_route.odb
source flow/load.tcl
read_repair_constraints
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_1_route_$corner.spef
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Nets that a move changes are timed without wire until the router
# draws them, which the slew margin allows for. Setup is repaired and
# reported with the test inputs held low, as in the repair after the
# tree.
set test_inputs [get_ports {scan_en test_mode}]
if {$route_repair} {
    global_route -start_incremental
    repair_design -slew_margin $route_slew_margin -max_utilization $max_repair_utilization

    set_case_analysis 0 $test_inputs
    if {$setup_repair_passes > 0} {
        repair_timing -setup -setup_margin $setup_repair_margin -max_utilization $max_repair_utilization \
            -max_passes $setup_repair_passes -repair_tns $setup_repair_tns_pct
    }
    unset_case_analysis $test_inputs
    if {$hold_repair} {
        repair_timing -hold -hold_margin $hold_repair_margin -max_utilization $max_repair_utilization \
            {*}$hold_repair_options
    }

    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
}

check_placement -verbose
global_connect
set_case_analysis 0 $test_inputs
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
write_db $build_dir/5_1_grt.odb
