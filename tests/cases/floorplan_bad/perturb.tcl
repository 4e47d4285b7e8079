# ------------------------------------------------------------------
# perturb.tcl   damaged copies of the placed database
# ------------------------------------------------------------------
set placed  build/fracturer/3_place.odb
set out_dir build/fracturer/floorplan_bad
file delete -force $out_dir
file mkdir $out_dir

proc find_inst {block master pattern} {
    foreach inst [$block getInsts] {
        if {[string match $master [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "perturb: no $master matches $pattern"
}

proc damage {name script} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::placed
    set block [[$db getChip] getBlock]
    eval $script
    odb::write_db $db $::out_dir/$name.odb
    odb::dbDatabase_destroy $db
    puts "perturb: $name"
}

# A vertex buffer turned to face west
damage rotated_macro {
    set inst [find_inst $block fakeram7_128x64 *u_lane1.*]
    set box  [$inst getBBox]
    set x    [$box xMin]
    set y    [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Pass 0's first bank moved into the south half
damage bank_row {
    set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    foreach half {lo hi} {
        set inst [find_inst $block fakeram_256x64 *u_bank0.u_ram_$half*]
        set box  [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMin] [expr {$middle - [$box getDY] - 1000}]
        $inst setPlacementStatus FIRM
    }
}

# A figure stream pin moved to the east edge
damage moved_pin {
    set pin [lindex [[$block findBTerm {fig_tdata[0]}] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set die [$block getDieArea]
    set layer [$box getTechLayer]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {[$die xMax] - 240}] $y0 [$die xMax] $y1
}

# The soft blockage on a vertex buffer's pin side removed
damage no_apron {
    set box  [[find_inst $block fakeram7_128x64 *u_lane2.*] getBBox]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && abs([$area xMin] - [$box xMax]) <= 2 && [$area yMin] == [$box yMin]} {
            odb::dbBlockage_destroy $blockage
        }
    }
}

# One reserved M7 track left open
damage open_track {
    set layer [[[$block getDataBase] getTech] findLayer M7]
    set x [lindex [[$block findTrackGrid $layer] getGridX] 300]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && ([$box xMin] + [$box xMax]) / 2 == $x} {
            odb::dbObstruction_destroy $obstruction
        }
    }
}

# A plain flop that is no synchronizer stage
damage plain_flop {
    set db    [$block getDataBase]
    set inst  [find_inst $block SDFHx1* *u_lane0.*]
    set flop  [$inst getName]
    set nets  {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] $flop]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$plain findITerm $pin] connect $net
        }
    }
}

# The clock gates of lane 3 removed
damage ungated_lane {
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [string match u_lane3.* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

# A die stretched to 2.2 to 1
damage aspect {
    set die [$block getDieArea]
    set rect [odb::Rect]
    $rect init [$die xMin] [$die yMin] [expr {[$die xMin] + round(2.2 * [$die dy])}] [$die yMax]
    $block setDieArea $rect
}
