# ------------------------------------------------------------------
# utilization.tcl   settings that size the core for 60%
# ------------------------------------------------------------------
source flow/config.tcl
set target_utilization 0.60
