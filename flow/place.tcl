# ------------------------------------------------------------------
# place.tcl   timing-driven placement and electrical repair
# ------------------------------------------------------------------
source flow/config.tcl
set start_db $build_dir/2_scan.odb
source flow/load.tcl
set_wire_models

# The flow times scan_en and test_mode as data, so that their trees are
# repaired here.
set free_test_inputs 1
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------
set placement_options [list -routability_driven -density $place_density]
if {$place_timing_driven} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------
# Slew and capacitance at both corners, against the SDC's 120 ps data
# and 60 ps clock limits. CI places with PLACE_REPAIR=0 into a database
# of its own, since repair takes most of this stage's time, and CI's
# checks judge the constraints, macros, supplies, taps and floorplan.
set repair [expr {![info exists ::env(PLACE_REPAIR)] || $::env(PLACE_REPAIR)}]
if {$repair} {
    estimate_parasitics -placement
    repair_design
}

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/[expr {$repair ? "3_place" : "3_1_unrepaired"}].odb
