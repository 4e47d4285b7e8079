# ------------------------------------------------------------------
# handoff_readme.tcl   list of the hand-off views and their origin
# ------------------------------------------------------------------
source flow/config.tcl
set run    $::env(HANDOFF_RUN)
set commit $::env(HANDOFF_COMMIT)

set views {
    fracturer.gds                        {Layout with the kit's cell layouts, filler and decap cells; no metal fill}
    fracturer.lef                        {Abstract: signal pins, M9 supply pins, obstructions open on every third M7 track}
    fracturer.v                          {Netlist without supply pins, fill, decap and tap cells}
    fracturer_pg.v                       {Netlist with supply pins and every cell of the layout}
    fracturer_max_rc.spef                {Parasitics for the SS corner (max RC)}
    fracturer_min_rc.spef                {Parasitics for the FF corner (min RC), the same extraction as max RC}
    fracturer_ss_0p63v_100c_ocv_aging.lib {Timing view at SS 0.63 V 100 C, derated, late clock-to-output}
    fracturer_ff_0p77v_0c_ocv_aging.lib   {Timing view at FF 0.77 V 0 C, derated, early clock-to-output}
    fracturer_func.sdc                   {Functional mode constraints, written back by the timer}
    fracturer_shift.sdc                  {Scan shift mode constraints, written back by the timer}
    fracturer.pins                       {Pin order: edge, order, pin, direction, layer, place, clock, budgets}
}

set pending 0
set stream [open signoff/pending]
while {[gets $stream line] >= 0} {
    if {[string trim $line] ne ""} {
        incr pending
    }
}
close $stream

set out [open $handoff_dir/README.part w]
puts $out "fracturer hand-off views"
puts $out ""
puts $out "Run $run, commit $commit, from $build_dir/6_final.odb. Written by make handoff"
puts $out "(flow/handoff_readme.tcl). The integration notes describe each view and its use."
if {$pending} {
    puts $out "At this commit signoff/pending holds $pending open items, so the block is not signed off."
} else {
    puts $out "At this commit signoff/pending is empty."
}
puts $out ""
puts $out [format "%-38s %12s  %-32s  %s" File Bytes MD5 Contents]
foreach {file contents} $views {
    set path $handoff_dir/$file
    if {![file exists $path]} {
        error "handoff_readme: $path is missing"
    }
    set digest [lindex [exec md5sum $path] 0]
    puts $out [format "%-38s %12d  %-32s  %s" $file [file size $path] $digest $contents]
}
close $out
file rename -force $handoff_dir/README.part $handoff_dir/README
puts "handoff_readme: [expr {[llength $views] / 2}] views listed in $handoff_dir/README"
