# ------------------------------------------------------------------
# config.tcl   fracturer flow settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and machine
# ------------------------------------------------------------------
set design_name     fracturer
set build_dir       build/fracturer
set report_dir      build/fracturer/reports

# make passes its thread count, which is pinned so that runs repeat.
set thread_count    [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name       asap7sc7p5t
set row_height      0.27
set site_width      0.054

# R comes first and gives the flops, ties, taps and clock cells. ABC maps
# the logic in L, and repair may take SL, which check_vt.tcl holds to 32%.
set vt_flavours     {R L SL}
set synth_flavours  {R L}
set logic_flavour   L
set slvt_limit_pct  32.0

set vertex_ram      fakeram7_128x64
set seam_ram        fakeram_256x64
set macro_masters   [list $vertex_ram $seam_ram]

proc kit_liberty {corner flavours} {
    set letters [dict get {slow SS fast FF typical TT} $corner]
    set files {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend files $::lib_dir/asap7sc7p5t_[format $group $vt $letters]
        }
    }
    return $files
}

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------
# ASAP7 has one set of RC figures, so max RC and min RC are the same
# numbers and the corners differ in their Liberty alone.
set corners         {slow fast}
set setup_corner    slow
set hold_corner     fast

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the xp cells crowd pin access.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set synth_dont_use  [concat $dont_use_cells {SDF* ICG* DFFL* SDFL*}]
set tie_high        {TIEHIx1_ASAP7_75t_R H}
set tie_low         {TIELOx1_ASAP7_75t_R L}
set port_buffer     BUFx2_ASAP7_75t_R
set tap_cell        TAPCELL_ASAP7_75t_R

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
set synth_kept_modules {
    fig_distributor lane_loader edge_list lane_sweep pass_clipper
    seam_xbar seam_bank shot_merger frac_regs ahb_bridge
}

# Synchronizers stay apart until their flops are named, so that the
# names hold the synchronizer's instance, which the scan swap looks for.
set synth_named_modules {sync_2ff reset_sync}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# The outline is fixed at RTL freeze. The frozen RTL's netlist (154,100
# cells at synthesis) and its macros fill 51.94% of this core after the
# scan swap, the specification's starting utilization of 52%.
set die_size            {359.64 179.82}
set core_margin         2.16
set pin_layer_sides     M4
set pin_layer_south     M5

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------
# M1 is left to pin access.
set min_signal_layer    M2
set max_signal_layer    M7
# The clock trunk routes on M5 and M6. The global router takes this
# range for every net typed as a clock, so the leaf nets are routed as
# signals (global_route.tcl).
set min_clock_layer     M5
set max_clock_layer     M6
set reserved_layer      M7
set reserved_every      3

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
# Synchronizer flops stay plain, so that no chain passes through a
# first stage. These are both stages of every sync_2ff (u_sync_*) and
# the retiming flop of each reset_sync (u_rst_*), whose other stages
# are DFFASRHQNx1 cells.
set scan_kept_flops {
    *u_sync_*.*
    u_rst_*.*
}

# Chain 0 holds the hclk flops and chains 1 to 15 the core's. After
# the tree the chains are ordered again by leaf net, with the leaves
# walked in bands of 21.6 um.
set core_chains      15
set scan_branch_band 21.6

proc scan_twin {inst_name master_name} {
    if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_.*)$} $master_name -> plain suffix]} {
        return ""
    }
    foreach pattern $::scan_kept_flops {
        if {[string match $pattern $inst_name]} {
            return ""
        }
    }
    return [dict get $::scan_twins $plain]$suffix
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
set place_density       0.62

# Timing-driven global placement stalled for over 55 minutes after its
# first repair at the present 350,000 cells, so placement runs without it
# until the RTL is back near its planned size.
set place_timing_driven 0

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------
set trunk_layer            M5
set trunk_cross_layer      M6

# The kit allows only the widths that its LEF lists for M5 (0.024, 0.12,
# 0.216 um and up) and M6 (0.032, 0.16, 0.288 um and up), so the trunk
# takes the smallest listed width of at least double, with the spacing
# that the spacing table gives for it. Double width itself, 0.048 and
# 0.064 um, left 23,178 Rect Only markers after the first routing pass
# (r14).
set trunk_width            {0.12 0.16}
set trunk_spacing          {0.072 0.072}
set trunk_rule_span        30.0
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer      BUFx24_ASAP7_75t_SL
set clock_cluster_size     24
set clock_cluster_diameter 40
set sram_clock_buffer      BUFx4_ASAP7_75t_SL

# Gates over one cluster of registers are copied for each cluster, so
# that no gate drives a subtree of its own. Enables into gates with up
# to 892 registers failed by up to 119 ps before repair (release tree).
set clock_gate_split_size     24
set clock_gate_split_diameter 40.0

# Leaves whose sinks arrive over 30 ps before the latest are moved up
# by buffers of about 30 ps each at the slow corner. Balancing whole
# branches against their siblings added 160 ps of latency in four rounds
# and left 80 ps of spread (r13). Three rounds on leaves gave 467 to
# 521 ps with 6,097 buffers (r15). SRAM clock pins are balanced early
# for their hold. At 50 ps they set r21's skew at 76.3 ps, which left
# too little of the 80 ps limit for the routed wires.
set clock_balance_buffer   BUFx4f_ASAP7_75t_R
set clock_balance_step     30.0
set clock_balance_window   30.0
set clock_balance_rounds   3
set clock_sram_advance     30.0

# Tree nets are sized for 50 ps at the slow corner on placement
# parasitics, which leaves room for the routed wires under 60 ps. Nets
# whose driver is already at its largest size get repeaters, one for
# each branch where the net feeds up to four tree cells, else one for
# each half of loads spread over more than 20 um.
set clock_slew_target      50.0
set clock_slew_rounds      8
set clock_repeater_cell    BUFx12f_ASAP7_75t_SL
set clock_repeater_fanout  4
set clock_repeater_span    20.0

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
set setup_repair_margin    0
# Hold repair after the tree. With the chains ordered by leaf, 5,227
# failing endpoints took 8,075 buffers in 17 minutes and left +8.3 ps
# at FF (r15).
set hold_repair            1
set hold_repair_margin     10

# Hold repair keeps setup. Setup repair before it now meets setup on
# placement parasitics, and hold buffers allowed to cost setup took the
# release tree from +0.8 ps to -110.9 ps (fig_tready, gate enables).
set hold_repair_options    {-verbose}
set max_repair_utilization 75

# Setup repair after the tree. At -1,136 ps on 39,074 endpoints its
# first pass had not ended after 25 minutes (r11), so it was off. After
# r21's tree 161 endpoints failed, most of them at clock gate enables
# and in the loaders' sort, which sizing and buffering can reach.
set setup_repair_passes    10
set setup_repair_tns_pct   100

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# A first global route of 189,000 cells with 0.5 on M2 and 0.3 on M3 had
# not converged after 100 minutes, so the adjustments are lighter and the
# router stops after 30 rounds with what overflow is left.
set route_adjustments   {M2 0.3 M3 0.2 M4 0.15 M5 0.15 M6 0.15 M7 0.1}
set route_congestion_rounds 30

# Detailed routing runs to the router's own limit of 64 passes, and ends
# sooner once no violation is left.
set route_end_iteration 64

# Electrical and timing repair on global-route parasitics. In r11 its
# first iteration had not ended after 45 minutes, with setup missed by
# 1.1 ns on 39,000 endpoints, and it was left off. Placement parasitics
# then hid the routed wires' slew: 9,199 pins over 120 ps at SS in r25,
# where the tree's repair had met the limit. Setup now comes to the
# router nearly met, and the passes are pinned.
set route_repair        1
# The detailed route adds detours to the global route's wires, so the
# slew repair there keeps 10% of the limit (12 ps) in hand.
set route_slew_margin   10
# Each flavour's implant needs fillers of its own, or filler placement
# stops on the first gap beside another flavour (DPL-0050).
set filler_cells {}
foreach flavour $vt_flavours {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}

# ------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------
# The last repair works on the routed database's extracted wires, with
# small margins, and the router then draws only the nets that changed.
set eco_slew_margin    5
set eco_setup_margin   0
set eco_setup_passes   5
set eco_hold_margin    5

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------
# Each Liberty view is named by its corner and by the derates it carries.
set handoff_dir     build/handoff
set model_names     {slow fracturer_ss_0p63v_100c_ocv_aging fast fracturer_ff_0p77v_0c_ocv_aging}
set spef_names      {slow fracturer_max_rc fast fracturer_min_rc}
