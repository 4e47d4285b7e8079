# ------------------------------------------------------------------
# reserved_tracks.tcl   settings that keep one M7 track in four
# ------------------------------------------------------------------
source flow/config.tcl
set reserved_every 4
