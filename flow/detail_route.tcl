# ------------------------------------------------------------------
# detail_route.tcl   detailed routing and filler cells
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/5_1_grt.odb
source flow/load.tcl
set_wire_models

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------
# The router reads the global route's guides from the database.
# The layer range comes from set_routing_layers in the wire models.
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
    set route_end_iteration $::env(ROUTE_END_ITERATION)
}
puts "detail_route: at most $route_end_iteration passes"
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter $route_end_iteration \
    -or_seed 1 -verbose 1

# The kit's LEF carries no antenna rules, so there is nothing for
# repair_antennas to work from, and the check reports what it reads.
check_antennas -report_file $report_dir/5_2_antenna.rpt

# The route is saved ahead of the fillers, so that a failure there does
# not cost the router's run.
write_db $build_dir/5_2_route_unfilled.odb

# ------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------
filler_placement $filler_cells
check_placement -verbose
global_connect

write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
