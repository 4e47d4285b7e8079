# ------------------------------------------------------------------
# fig_stream.sdc   figure stream budgets, core clock
# ------------------------------------------------------------------
set figure_inputs [get_ports {fig_tvalid fig_tdata[*] fig_tlast}]
set_input_delay {*}$core_outside -max $figure_budget $figure_inputs
set_input_delay {*}$core_outside -min 0 $figure_inputs

set_output_delay {*}$core_outside -max $figure_budget [get_ports fig_tready]
set_output_delay {*}$core_outside -min 0 [get_ports fig_tready]
