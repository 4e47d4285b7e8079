# ------------------------------------------------------------------
# cts_repair.tcl   scan order by clock branch, then timing repair
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/4_1_tree.odb
source flow/load.tcl
read_repair_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Scan order by clock branch
# ------------------------------------------------------------------
# Shift paths between flops of one leaf net need no hold buffers, so
# the chains are stitched again with each leaf's flops together.
set dbu [$block getDbUnitsPerMicron]
source flow/scan_lib.tcl
stitch_chains [branch_chains [scan_flops_by_clock] $scan_branch_band]

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
# With scan_en and test_mode free, their trees get buffered and the
# shift paths get hold repair. Setup is repaired and reported with both
# held low, as sign-off reads func: timed as data at the core period,
# the scan enable alone read -1,006 ps (r15).
set test_inputs [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
repair_clock_nets
repair_design

set_case_analysis 0 $test_inputs
if {$setup_repair_passes > 0} {
    repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -setup_margin $setup_repair_margin \
        -max_utilization $max_repair_utilization -max_passes $setup_repair_passes -repair_tns $setup_repair_tns_pct
}
unset_case_analysis $test_inputs
if {$hold_repair} {
    repair_timing -hold -hold_margin $hold_repair_margin -max_utilization $max_repair_utilization \
        {*}$hold_repair_options
}

detailed_placement
check_placement -verbose
global_connect

set_case_analysis 0 $test_inputs
report_clock_skew -setup
report_wns
report_tns
report_worst_slack -min
write_db $build_dir/4_cts.odb
