# ------------------------------------------------------------------
# ahb.sdc   register port budgets, register port clock
# ------------------------------------------------------------------
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_input_delay {*}$ahb_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs

set_output_delay {*}$ahb_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs
