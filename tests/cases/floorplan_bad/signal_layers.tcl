# ------------------------------------------------------------------
# signal_layers.tcl   settings that route signals on M8
# ------------------------------------------------------------------
source flow/config.tcl
set max_signal_layer M8
