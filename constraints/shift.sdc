# ------------------------------------------------------------------
# shift.sdc   scan shift mode of the fracturer
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Mode figures (ps)
# ------------------------------------------------------------------
# Both clocks come from the tester at 100 MHz, and every port has half
# of its clock's period.
set core_clock        shift_clk
set core_period       10000
set core_setup_margin 150
set ahb_clock         shift_hclk
set ahb_period        10000
set ahb_setup_margin  150
set hold_margin       8

set test_value        1
set figure_budget     [expr {$core_period / 2}]
set shot_budget       [expr {$core_period / 2}]
set ahb_budget        [expr {$ahb_period / 2}]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
source constraints/clocks.sdc
source constraints/test.sdc
source constraints/boundary.sdc
source constraints/derates.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set ahb_outside  [at_mean_arrival $ahb_clock]

source constraints/fig_stream.sdc
source constraints/shot_streams.sdc
source constraints/ahb.sdc
source constraints/resets.sdc
source constraints/scan.sdc
