# ------------------------------------------------------------------
# check_vt.tcl   SLVT share of the standard cells
# ------------------------------------------------------------------
source flow/config.tcl
set design $::env(DESIGN_FILE)

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $tech_lef
    foreach flavour $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $design
    link_design $design_name
}

# Taps, fill and macros are left out of the count.
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
puts [format "check_vt: %s  R %d  L %d  SL %d  SLVT %.1f%% (limit %.0f%%)" \
    [file tail $design] [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $slvt_limit_pct]
if {$total == 0} {
    error "check_vt: no standard cells in $design"
}
if {$share > $slvt_limit_pct} {
    error "check_vt: SLVT share of [format %.1f $share]% is over $slvt_limit_pct%"
}
