# ------------------------------------------------------------------
# test.sdc   test mode and scan enable by mode
# ------------------------------------------------------------------

# The flow's own runs set ::free_test_inputs and time scan_en and
# test_mode as data, so that their trees get buffered and repaired.
if {![info exists ::free_test_inputs] || !$::free_test_inputs} {
    # test_mode bypasses the reset synchronizers, low in func and high in shift
    set_case_analysis $test_value [get_ports test_mode]

    # scan_en is held low in func and left free in shift. OpenSTA passes no
    # clock through an ICG whose SE is held high, so holding it high would
    # leave every register behind a clock gate untimed. Free, it times the
    # scan paths and the capture paths both.
    if {$test_value == 0} {
        set_case_analysis 0 [get_ports scan_en]
    }
}
