# ------------------------------------------------------------------
# synth.tcl   Yosys synthesis of the fracturer
# ------------------------------------------------------------------
yosys -import
source flow/config.tcl

file mkdir $report_dir $build_dir/lib

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------
# ABC reads plain Liberty only, so the kit's files are unpacked once.
set slow_libs {}
foreach packed [kit_liberty slow $synth_flavours] {
    set plain $build_dir/lib/[file tail [regsub {\.gz$} $packed {}]]
    if {![file exists $plain]} {
        exec gzip -dcf $packed > $plain.part
        file rename -force $plain.part $plain
    }
    lappend slow_libs $plain
}

foreach lib $slow_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $macro_masters {
    read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

set logic_libs [lsearch -all -inline -not [lsearch -all -inline $slow_libs *_${logic_flavour}VT_*] *_SEQ_*]
set seq_lib    [lsearch -inline $slow_libs *_SEQ_[lindex $synth_flavours 0]VT_*]

set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------
set blackboxes {}
foreach macro $macro_masters {
    lappend blackboxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS --top $design_name --keep-hierarchy --compat=vcs --ignore-assertions \
    {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# ------------------------------------------------------------------
# Register arrays
# ------------------------------------------------------------------
# Arrays become flops word by word before the coarse passes. There,
# memory_share and opt_mem_widen joined words into wider ones, so that
# the flops of the sweep's order[16] came out named order[1], and the
# RTL proof paired them with the wrong registers (r23).
yosys proc
memory_collect
memory_map
opt_clean

# ------------------------------------------------------------------
# Coarse
# ------------------------------------------------------------------
# The main units stay apart through mapping, so that ABC works on each
# on its own and the cell counts come out per unit.
synth -top $design_name -run :fine
set elaborated [split [string trim [tee -q -s result.string select -list-mod *]] \n]
foreach module $elaborated {
    if {[regsub {\$.*} $module {}] in [concat $synth_kept_modules $synth_named_modules]} {
        setattr -mod -set keep_hierarchy 1 $module
    }
}
synth -top $design_name -flatten -run coarse:fine

# ------------------------------------------------------------------
# Fine
# ------------------------------------------------------------------
# The kit's full adder cells are slow at the slow corner, so adders go
# through the Kogge-Stone map and ABC's delay script instead.
synth -top $design_name -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Registers take the names of the wires that they drive. The
# synchronizers then join their parents, where constant resets fold.
splitnets
yosys rename -wire t:*DFF*
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] \n] {
    if {[regsub {\$.*} $module {}] in $synth_named_modules} {
        setattr -mod -unset keep_hierarchy $module
    }
}
flatten
opt -purge

# ------------------------------------------------------------------
# Map
# ------------------------------------------------------------------
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# ABC sizes against a BUFx2 driver and the load of four BUFx2 inputs.
set constraint_file $build_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_$logic_flavour"
puts $stream "set_load 3.898"
close $stream

set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
abc -script flow/abc.script {*}$liberty_args {*}$dont_use_args -constr $constraint_file

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Port buffers go on the block's own ports only. A buffer at every
# feedthrough of a kept unit's ports would serve no function once the
# netlist is flat.
insbuf -buf $port_buffer A Y $design_name

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------
set stat_args {}
foreach lib [concat $slow_libs [lmap macro $macro_masters {string cat $lib_dir/$macro.lib}]] {
    lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_units.txt stat -top $design_name {*}$stat_args

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -q -o $report_dir/synth_check.txt check
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.part
file rename -force $build_dir/1_synth.v.part $build_dir/1_synth.v
