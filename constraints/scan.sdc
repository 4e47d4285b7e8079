# ------------------------------------------------------------------
# scan.sdc   scan ports and test inputs
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Core chains
# ------------------------------------------------------------------
# Chain 0 holds the register port's flops, chains 1 to 15 the core's.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_test_inputs [concat $core_scan_inputs [get_ports {scan_en test_mode}]]

set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# ------------------------------------------------------------------
# Register port chain
# ------------------------------------------------------------------
set_input_delay {*}$ahb_outside -max [expr {$ahb_period / 2}] [get_ports {scan_in[0]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ahb_outside -max [expr {$ahb_period / 2}] [get_ports {scan_out[0]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[0]}]
