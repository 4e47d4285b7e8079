// ------------------------------------------------------------------
// lint.vlt   lint waivers of the seam unit bench
// ------------------------------------------------------------------
`verilator_config

// Shared sizes unused by these two units
lint_off -rule UNUSEDPARAM -file "*/frac_pkg.sv"
