# ------------------------------------------------------------------
# fracturer.toml   sign-off configuration of the fracturer
# ------------------------------------------------------------------
include  = ["signoff/fracturer.limits.toml", "signoff/power_sources.toml"]
design   = "design.json"
patience = 4                        # 190,000 cells and more: every tool's time-out times four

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
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request", "u_regs.acknowledge", "u_regs.core_alive"]
reason = "request and acknowledge of the register port's four-phase handshake, and the core-alive flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "reset ports, asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_write_data"]
reason = "held stable while the request is high, and loaded by the register file only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_error", "u_regs.response_inverted"]
reason = "held stable while the acknowledge is high, and loaded by the bridge only after its synchronized acknowledge; the read data register holds the inverse of the read data"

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
