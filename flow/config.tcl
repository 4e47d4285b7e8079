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

# Trunk from each clock pin: a root buffer at the pin, then nodes that
# each feed two halves of the cluster drivers, down to taps that feed
# the drivers by long nets. The cut goes as deep as its median part's
# load, pins and estimated wire, needs to fit clock_tap_load, for which a
# BUFx24 gives about 42 ps. A part that is heavier, or reaches further
# than clock_tap_reach, takes two taps on its node. Tap nets of 42 to 58
# fF left drivers 28 to 35 um away at 55 ps, and a cut to 50 fF doubled
# the taps to 260 with 8 ps more spread (trials 5 and 6).
set clock_root_buffer      BUFx24_ASAP7_75t_SL
set clock_trunk_buffer     BUFx24_ASAP7_75t_SL
set clock_tap_load         55.0
set clock_tap_reach        30.0
set clock_trunk_wire_cap   0.172

# Fanouts of the nodes from the top down, halves throughout. Nodes of
# four below the second level saved three stages but gave 51 ps of
# spread against 34 ps (trials 1 and 2 on r25's placement).
set clock_trunk_fanouts    {2}

# Risers carry the root buffer's wire to the top node in spans of at
# most 60 um, since a BUFx24 gave 61.3 ps over 104 um.
set clock_riser_span       60.0
set sram_clock_buffer      BUFx12f_ASAP7_75t_SL

# Gates over one cluster of registers are copied for each cluster, so
# that no gate drives a subtree of its own. Enables into gates with up
# to 892 registers failed by up to 119 ps before repair (release tree).
# Ungated registers are clustered the same way below leaf buffers.
set clock_gate_split_size     28
set clock_gate_split_diameter 45.0
set clock_gate_split_gap      10.0

# Drivers are sized for slew along these ladders from their smallest
# size, which keeps the taps' load least. The gates take SLVT, whose
# clock pin has the same 2.2 fF as RVT's and which drives 20 fF at 47 ps
# against RVT's 65 ps. The DC gates' clock pins take 5.9 fF, so they
# serve only the heaviest clusters.
set clock_gate_ladder {
    ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
    ICGx5_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
}
set clock_leaf_ladder {
    BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx24_ASAP7_75t_SL
}
set clock_leaf_buffer      BUFx3_ASAP7_75t_SL
set clock_trunk_rounds     8

# Choices for skew: gates and buffers of every Vt. A cell keeps to
# choices whose input load lies within 0.4 fF of its own, which groups
# the gates up to x5 (2.1 to 2.2 fF), the DC gates (5.5 to 5.9 fF), the
# trunk buffers and the leaf buffers in three groups. A round of free
# choices took DC gates for lateness, and the tap arrivals then moved by
# up to 19 ps (trial 5).
set clock_choice_cap_step  0.4
set clock_gate_choices       {}
set clock_heavy_gate_choices {}
set clock_buffer_choices     {}
set clock_trunk_choices      {}
foreach flavour {R L SL} {
    foreach size {x1 x2 x3 x4 x5} {
        lappend clock_gate_choices ICG${size}_ASAP7_75t_$flavour
    }
    foreach size {x5p33DC x6p67DC x8DC} {
        lappend clock_heavy_gate_choices ICG${size}_ASAP7_75t_$flavour
    }
    foreach size {x2 x3 x4f x6f x12f x24} {
        lappend clock_buffer_choices BUF${size}_ASAP7_75t_$flavour
    }
    foreach size {x12f x16f x24} {
        lappend clock_trunk_choices BUF${size}_ASAP7_75t_$flavour
    }
}
set clock_trunk_skew_rounds 2

# SRAM clock pins are aimed 30 ps early for their hold. Every SRAM input
# needs about 50 ps of hold, and r20 spent 3,285 of its 10,092 hold
# buffers on them.
set clock_sram_advance     30.0

# Tree pins are held to 50 ps at the slow corner on placement
# parasitics, which leaves room for the routed wires under 60 ps.
set clock_slew_target      50.0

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

# Drivers of clock leaf nets are held to 55 ps on the global route's
# parasitics, ahead of the repair on routed wires.
set clock_route_slew_target 55.0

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
# slew repair there keeps 25% of the limit (30 ps) in hand. At 10%, r26's
# extracted route had 2,231 pins over 120 ps, 2,166 of them at 120 to
# 150 ps, and the ECO's 953 buffers then cost the router as many passes
# as the first route.
set route_slew_margin   25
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
# The last repair works on the routed database's extracted wires. The
# router then draws every net again from the guides, not only the changed
# ones (r30: its first pass read 20,456 violations at 30% of the block, as
# the first route's did), so the margins cover a new route's detours.
set eco_slew_margin    10
set eco_setup_margin   10
set eco_setup_passes   5
set eco_hold_margin    10
# Clock leaf drivers over this slew on the extracted wires take a faster
# Vt, 3 ps inside the 60 ps clock limit.
set eco_clock_slew_target 57.0

# ------------------------------------------------------------------
# Vt swap
# ------------------------------------------------------------------
# The ECO's route is final, so the last setup and slew misses on its
# extracted wires take a faster Vt of the same size and no router runs
# after them. The margins are small because no wire changes. The hold
# floor undoes a swap that takes a hold path under it.
set swap_setup_margin  3
set swap_slew_margin   2
set swap_hold_floor    2
set swap_rounds        4

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------
# Each Liberty view is named by its corner and by the derates it carries.
set handoff_dir     build/handoff
set model_names     {slow fracturer_ss_0p63v_100c_ocv_aging fast fracturer_ff_0p77v_0c_ocv_aging}
set spef_names      {slow fracturer_max_rc fast fracturer_min_rc}
