# ------------------------------------------------------------------
# load.tcl   kit views, corners and wire models for OpenROAD
# ------------------------------------------------------------------
source flow/config.tcl
set_thread_count $thread_count
file mkdir $report_dir
suppress_message STA 1212

# ------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------
# A stage that starts from a database finds its views there.
if {[info exists start_db]} {
    read_db $start_db
} else {
    read_lef $tech_lef
    foreach flavour $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------
# Kit cells are read first, so that the session's units are ps and fF.
# The SRAMs have a typical view only, which serves both corners.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [kit_liberty $corner $vt_flavours] {
        read_liberty -corner $corner $lib
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# ------------------------------------------------------------------
# Wire models
# ------------------------------------------------------------------
proc set_wire_models {} {
    source $::platform_dir/setRC.tcl

    # The kit gives M8 and M9 no resistance, which stops power analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
        -clock $::min_clock_layer-$::max_clock_layer
}

# ------------------------------------------------------------------
# Repair sessions
# ------------------------------------------------------------------
# From the tree on, clocks are timed as built, with their wires estimated
# on the trunk's layer. scan_en and test_mode stay free, so that their
# trees get buffered and the shift paths get hold repair.
proc read_repair_constraints {} {
    set_wire_models
    set_wire_rc -clock -layer $::trunk_layer
    set ::free_test_inputs 1
    set ::clock_tree_built 1
    uplevel #0 {read_sdc constraints/func.sdc}
    set_dont_use $::dont_use_cells
}
