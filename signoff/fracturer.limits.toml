# ------------------------------------------------------------------
# fracturer.limits.toml   shot fracturer sign-off limits
# ------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 100000                      # twice the requirements' estimate of 50,000

[limits]
ir_drop_pct = 2.0                   # static drop on each rail

[power]
macro_mw.fakeram7_128x64 = 2.0      # each SRAM at full activity
macro_mw.fakeram_256x64  = 2.0

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[timing]
max_slew_ns = 0.120                 # data nets; clock nets 0.060 by the project's own check

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176              # 850 MHz at SS 0.63 V 100 C, aged
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ahb_clk"
modes          = ["func"]
period_ns      = 5.0                # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.150]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
[[timing.port]]
name      = ["fig_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["shot0_*", "shot1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]            # consumer across the chip
load_ff   = 10.0

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------
[[goal]]
figure = "bench_shots_per_kcycle"   # FIGURE shots_per_kcycle of the workload run
min    = 1900

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 359.64 x 179.82 um
min    = 64670
max    = 64671

[[goal]]
figure = "die_aspect"               # 2:1, long side east-west
value  = "die_width_um / die_height_um"
min    = 1.999
max    = 2.001
