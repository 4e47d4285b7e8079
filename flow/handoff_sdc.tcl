# ------------------------------------------------------------------
# handoff_sdc.tcl   one mode's constraints as the timer holds them
# ------------------------------------------------------------------
# The mode's files are read on the final layout at both corners and
# written back by the timer. Each port budget then names the register
# nearest the mean clock arrival at both corners, and each reset bound
# holds the slow corner's mean arrival.
source flow/config.tcl
set mode       $::env(MODE)
set start_db   $build_dir/6_final.odb
set provenance "run $::env(HANDOFF_RUN), commit $::env(HANDOFF_COMMIT), from $build_dir/6_final.odb"
source flow/load.tcl
read_spef $build_dir/6_final.spef

set free_test_inputs 0
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts [format "handoff_sdc: %-5s %-10s mean arrival %.1f ps at SS, %.1f ps at FF" $mode $name \
        [mean_clock_arrival $name slow] [mean_clock_arrival $name fast]]
}

# ------------------------------------------------------------------
# Written constraints
# ------------------------------------------------------------------
file mkdir $handoff_dir
set part $handoff_dir/fracturer_$mode.sdc.part
write_sdc -no_timestamp $part

set out [open $handoff_dir/fracturer_$mode.sdc.new w]
puts $out "# fracturer constraints, $mode mode"
puts $out "# $provenance"
puts $out "# Written back by the timer from constraints/$mode.sdc, read on the final layout at SS and FF."
puts $out "# Times are in ps and capacitances in fF, the units of the kit's Liberty."
set in [open $part]
fcopy $in $out
close $in
close $out
file delete $part
file rename -force $handoff_dir/fracturer_$mode.sdc.new $handoff_dir/fracturer_$mode.sdc
puts "handoff_sdc: $mode written"
