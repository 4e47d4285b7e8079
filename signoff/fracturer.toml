# ------------------------------------------------------------------
# fracturer.toml   sign-off configuration of the fracturer
# ------------------------------------------------------------------
include = "signoff/fracturer.limits.toml"
design  = "design.json"

[files]
synth = "build/fracturer/1_synth.v"
odb   = "build/fracturer/6_final.odb"
gds   = "build/fracturer/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched on the database after synthesis"

# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------
# An exclusion leaves out every point of the lines it matches, so only
# lines with no reachable arm are listed here.
[[coverage.exclude]]
module = "ahb_bridge"
text   = ["default: begin"]
reason = "no input leads to codes 5 to 7 of the state, since reset and every transition give one of the five named codes, and the codes stand only as a power-up value before the first reset"

[[coverage.exclude]]
module = "lane_sweep"
text   = ["default: begin"]
reason = "no input leads to codes 10 to 15 of the sweep state, since reset and every transition give one of the ten named codes, and the codes stand only as a power-up value before the first reset"

[[coverage.exclude]]
module = "lane_sweep"
text   = ["state <= begin_single ? SWEEP_SPAN : SWEEP_NEXT;"]
reason = "no input leads to a pass that begins with a count of one, since the loader keeps only edges that are not horizontal and a closed figure has none or at least two of them"
