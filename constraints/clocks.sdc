# ------------------------------------------------------------------
# clocks.sdc   core and register port clocks
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------
create_clock -name $core_clock -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_margin [get_clocks $core_clock]
set_clock_uncertainty -hold  $hold_margin       [get_clocks $core_clock]

# ------------------------------------------------------------------
# Register port clock
# ------------------------------------------------------------------
create_clock -name $ahb_clock -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup $ahb_setup_margin [get_clocks $ahb_clock]
set_clock_uncertainty -hold  $hold_margin      [get_clocks $ahb_clock]

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Crossing
# ------------------------------------------------------------------
# The register port's bridge hands one access at a time to the core by
# a request and acknowledge handshake through two-flop synchronizers,
# with address, write data and read data held while qualified. Paths
# between the clocks are bounded by one core period, so that held data
# settles before the synchronized qualifier that samples it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $ahb_clock] -to [get_clocks $core_clock]
# The same bound for the acknowledge, the read data and the core-alive flag
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $core_clock] -to [get_clocks $ahb_clock]
# No hold check into the core, since held data is sampled cycles after it settles
set_false_path -hold -from [get_clocks $ahb_clock] -to [get_clocks $core_clock]
# No hold check into the bridge, for the same reason
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $ahb_clock]
