# ------------------------------------------------------------------
# test.sdc   test mode and scan enable by mode
# ------------------------------------------------------------------

# The flow's own runs set ::free_test_inputs and time scan_en and
# test_mode as data. Their trees then get buffered, and OpenSTA keeps
# the gated flops timed, which it does not behind a clock gate whose SE
# is held high.
if {![info exists ::free_test_inputs] || !$::free_test_inputs} {
    # test_mode bypasses the reset synchronizers, low in func and high in shift
    set_case_analysis $test_value [get_ports test_mode]
    # scan_en selects the scan path and opens the clock gates, low in func and high in shift
    set_case_analysis $test_value [get_ports scan_en]
}
