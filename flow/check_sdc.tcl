# ------------------------------------------------------------------
# check_sdc.tcl   unmatched constraints and unconstrained endpoints
# ------------------------------------------------------------------
source flow/config.tcl
set mode     $::env(MODE)
set view     $::env(VIEW)
set start_db $build_dir/$::env(STAGE).odb
source flow/load.tcl
set_wire_models
set free_test_inputs [expr {$view eq "flow"}]

# Any warning while the SDC is read fails, above all an object that a
# constraint names and the netlist lacks (STA-0349, 0351, 0354, 0361,
# 0363, 0366, 0471).
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set read_log [utl::teeStringEnd]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]

set failures {}
foreach line [split $read_log \n] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
        lappend failures "sdc: $line"
    }
}
foreach line [split $setup_log \n] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: $line"
    }
}

if {[llength $failures]} {
    puts "check_sdc: $mode ($view view) FAILED"
    foreach failure [lrange $failures 0 49] {
        puts "  $failure"
    }
    exit 1
}
puts "check_sdc: $mode ($view view) passed"
