# ------------------------------------------------------------------
# shot_streams.sdc   shot stream budgets, core clock
# ------------------------------------------------------------------
set shot_inputs  [get_ports {shot0_tready shot1_tready}]
set shot_outputs [get_ports {shot0_tvalid shot0_tdata[*] shot0_tlast shot1_tvalid shot1_tdata[*] shot1_tlast}]

set_input_delay {*}$core_outside -max $shot_budget $shot_inputs
set_input_delay {*}$core_outside -min 0 $shot_inputs

set_output_delay {*}$core_outside -max $shot_budget $shot_outputs
set_output_delay {*}$core_outside -min 0 $shot_outputs
