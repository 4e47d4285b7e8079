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
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["shot0_tdata[0]", "shot0_tdata[1]", "shot0_tdata[2]", "shot0_tdata[3]", "shot0_tdata[4]", "shot0_tdata[5]",
          "shot0_tdata[6]", "shot0_tdata[7]", "shot0_tdata[8]", "shot0_tdata[9]", "shot0_tdata[10]", "shot0_tdata[11]",
          "shot0_tdata[12]", "shot0_tdata[13]", "shot0_tdata[14]", "shot0_tdata[15]", "shot0_tdata[16]", "shot0_tdata[17]",
          "shot0_tdata[18]", "shot0_tdata[116]", "shot0_tdata[117]", "shot0_tdata[118]", "shot0_tdata[119]", "shot0_tdata[120]",
          "shot0_tdata[121]", "shot0_tdata[122]", "shot0_tdata[123]"]
reason = "reserved bits 18:0 and 123:116 of the shot record, zero by the interface specification"

[[allow]]
what   = "constant_output"
names  = ["shot1_tdata[0]", "shot1_tdata[1]", "shot1_tdata[2]", "shot1_tdata[3]", "shot1_tdata[4]", "shot1_tdata[5]",
          "shot1_tdata[6]", "shot1_tdata[7]", "shot1_tdata[8]", "shot1_tdata[9]", "shot1_tdata[10]", "shot1_tdata[11]",
          "shot1_tdata[12]", "shot1_tdata[13]", "shot1_tdata[14]", "shot1_tdata[15]", "shot1_tdata[16]", "shot1_tdata[17]",
          "shot1_tdata[18]", "shot1_tdata[116]", "shot1_tdata[117]", "shot1_tdata[118]", "shot1_tdata[119]", "shot1_tdata[120]",
          "shot1_tdata[121]", "shot1_tdata[122]", "shot1_tdata[123]"]
reason = "reserved bits 18:0 and 123:116 of the shot record, zero by the interface specification"

[[allow]]
what   = "constant_output"
names  = ["shot0_tdata[76]", "shot1_tdata[76]"]
reason = "top bit of corner_y, which is zero because the lower edge of a shot lies inside its subfield (0 to 4,095); only corner_x reaches 4,096"

[[allow]]
what   = "unread_input"
names  = ["fig_tdata[112]", "fig_tdata[113]", "fig_tdata[114]", "fig_tdata[115]", "fig_tdata[116]", "fig_tdata[117]",
          "fig_tdata[176]", "fig_tdata[177]", "fig_tdata[178]", "fig_tdata[179]", "fig_tdata[180]", "fig_tdata[181]",
          "fig_tdata[240]", "fig_tdata[241]", "fig_tdata[242]", "fig_tdata[243]", "fig_tdata[244]", "fig_tdata[245]"]
reason = "dose classes of vertex slots 1 to 3, since a figure takes its dose class from slot 0 of its first beat"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer, so only bit 1 of the transfer type is read"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request", "u_regs.acknowledge", "u_regs.core_alive"]
reason = "request and acknowledge of the register port's four-phase handshake, and the core-alive flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb.*"]
modes  = ["func"]
reason = "the bridge leaves reset with the pin, whose release AHB-Lite makes synchronous to hclk and the port's input budget times at the bridge's flops; its assertion reaches the bridge only through the port's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "reset ports, asserted asynchronously into each domain's reset synchronizer, which releases every unit but the bridge"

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
