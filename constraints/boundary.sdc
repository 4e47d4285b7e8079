# ------------------------------------------------------------------
# boundary.sdc   drivers, loads and transition limits
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------
# The block's own Liberty view is written without the driver, which
# the model would otherwise count into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {shot0_* shot1_*} -filter "direction == output"]

# ------------------------------------------------------------------
# Transitions
# ------------------------------------------------------------------
# Slow edges speed up hot-carrier aging, so clock paths get half the
# data limit.
set_max_transition 120 [current_design]
set_max_transition 60 -clock_path [all_clocks]
