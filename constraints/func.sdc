# ------------------------------------------------------------------
# func.sdc   functional mode of the fracturer
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Mode figures (ps)
# ------------------------------------------------------------------
set core_clock        core_clk
set core_period       1176
set core_setup_margin 35
set ahb_clock         ahb_clk
set ahb_period        5000
set ahb_setup_margin  150
set hold_margin       8

set test_value        0
set figure_budget     530
set shot_budget       590
set ahb_budget        2000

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
