# ------------------------------------------------------------------
# outline.tcl   settings with an outline sized for 60%
# ------------------------------------------------------------------
source flow/config.tcl
set die_size {334.80 167.40}
