// ------------------------------------------------------------------
// lint.vlt   lint waivers for the register port units
// ------------------------------------------------------------------
`verilator_config

// Shared sizes that these units do not use
lint_off -rule UNUSEDPARAM -file "*/frac_pkg.sv"

// Only bit 1 of HTRANS tells a transfer from IDLE and BUSY
lint_off -rule UNUSEDSIGNAL -file "*/ahb_bridge.sv" -match "*ahb_htrans*"
