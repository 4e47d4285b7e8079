# ------------------------------------------------------------------
# derates.sdc   on-chip variation and aging derates
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Cells and nets
# ------------------------------------------------------------------
# Late cell delays carry 5% of variation and 6% of aging.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.11 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------
# Their Liberty views are typical only, so they take 5% more each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late  1.16 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
