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
