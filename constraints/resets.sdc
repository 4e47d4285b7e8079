# ------------------------------------------------------------------
# resets.sdc   core and register port resets
# ------------------------------------------------------------------
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$ahb_outside -max [expr {$ahb_period / 2}] [get_ports hresetn]
set_input_delay {*}$ahb_outside -min 0 [get_ports hresetn]

# After the tree a port's delay counts from its clock's mean arrival,
# and the timer keeps that arrival in a bound from the port even with
# -ignore_clock_latency, so the bound adds the same arrival, which is 0
# on ideal clocks. The flow loads both corners and takes the slow one's.
proc reset_bound {clock period} {
    if {[catch {mean_clock_arrival $clock} latency]} {
        set latency [mean_clock_arrival $clock slow]
    }
    return [expr {$period + $latency}]
}

# In test mode the reset pins drive the flops directly and are timed as
# data. In func mode rst_n reaches only its reset synchronizer, and hresetn
# also the bridge, which leaves reset with the pin.
if {$test_value == 0} {
    # Assertion is asynchronous and the synchronizer resolves the release,
    # so the core reset is bounded by one core period and has no hold check.
    set_max_delay -ignore_clock_latency [reset_bound $core_clock $core_period] -from [get_ports rst_n]
    # The register port reset is bounded by one period of its own clock.
    # AHB-Lite releases it synchronously, and at the bridge's flops this
    # bound times the release as data.
    set_max_delay -ignore_clock_latency [reset_bound $ahb_clock $ahb_period] -from [get_ports hresetn]

    # Neither reset synchronizer has a removal check, since each resolves
    # its release itself. The bridge's flops need no hold check on hresetn
    # either, since the bus is idle on the edge that launches the release
    # and they keep their reset values on an idle bus. The flow's own runs,
    # with the test inputs free, keep the checks, so that hold repair also
    # covers the shift mode's timing of these pins as data, which missed by
    # 17.1 ps at hresetn (r20) and 14.4 ps at rst_n (r21) at FF.
    if {![info exists ::free_test_inputs] || !$::free_test_inputs} {
        set_false_path -hold -from [get_ports {rst_n hresetn}]
    }
}
