# ------------------------------------------------------------------
# scan_shift.tcl   scan shift simulation of a stitched database
# ------------------------------------------------------------------
proc fail {message} {
    puts "scan_shift: FAIL $message"
    exit 1
}

proc step {message} {
    puts [format "scan_shift: %4d s  %s" [expr {[clock seconds] - $::started}] $message]
}

# Command under a time limit
proc run_logged {limit log args} {
    set status [catch {exec timeout $limit {*}$args > $log 2>@1} message options]
    if {!$status} {
        return 0
    }
    set code [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" && $code == 124} {
        return "timed out after $limit s"
    }
    return "exit $code, see $log"
}

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------
foreach name {SCAN_DB SCAN_CHAINS SCAN_BUILD SCAN_KIT_COPY SCAN_SEED FLOW_HOME} {
    if {![info exists env($name)]} {
        fail "$name is not set"
    }
}
set database     $env(SCAN_DB)
set chain_file   $env(SCAN_CHAINS)
set build_dir    $env(SCAN_BUILD)
set kit_copy     $env(SCAN_KIT_COPY)
set seed         $env(SCAN_SEED)
set kit_dir      $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set bench        tb/scan_shift_tb.sv
set models       [lsort [glob rtl/models/*.sv]]
set chain_count  16
set build_limit  1800
set run_limit    600
set jobs         2
set started      [clock seconds]

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
foreach file [list $database $chain_file $bench {*}$models] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# Kit models
foreach group {AO INVBUF OA SIMPLE} {
    lappend kit_files $kit_dir/asap7sc7p5t_${group}_RVT_TT_201020.v
}
set kit_seq $kit_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v
foreach file [list {*}$kit_files $kit_seq $kit_dir/empty.v] {
    if {![file readable $file]} {
        fail "kit model $file is missing"
    }
}

# ------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------
set lengths [lrepeat $chain_count 0]
set seen    [dict create]
set order   [dict create]
set handle  [open $chain_file]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\d+)\s+(\S+)$} [string trim $line] -> chain name]} {
        fail "$chain_file line $line_number is not CHAIN INSTANCE"
    }
    if {$chain >= $chain_count} {
        fail "$chain_file line $line_number names chain $chain of $chain_count"
    }
    if {[dict exists $seen $name]} {
        fail "$chain_file lists $name twice"
    }
    dict set seen $name $chain
    dict lappend order $chain $name
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
close $handle

# Empty chains
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $lengths $chain] == 0} {
        fail "$chain_file has no flop in chain $chain"
    }
}
step "chain file: [dict size $seen] flops"

# ------------------------------------------------------------------
# Flops by chain position
# ------------------------------------------------------------------
# The database escapes brackets in names, which Verilog's escaped
# names take plain.
file mkdir $build_dir
set flops  $build_dir/scan_flops.svh
set handle [open $flops w]
puts $handle "localparam int MaxFlops = [tcl::mathfunc::max {*}$lengths];"
puts $handle "logic flop_qn \[Chains\]\[MaxFlops\];"
dict for {chain names} $order {
    set position 0
    foreach name $names {
        puts $handle "assign flop_qn\[$chain\]\[$position\] = dut.\\[regsub -all {\\(.)} $name {\1}] .QN;"
        incr position
    }
}
close $handle

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------
set written $build_dir/written.v
set netlist $build_dir/fracturer.v
file delete -force $written $netlist
set ::env(SCAN_NETLIST) $written
set result [run_logged $build_limit $build_dir/netlist.log \
    openroad -no_init -no_splash -exit scripts/scan_netlist.tcl]
if {$result ne "0" || ![file exists $written]} {
    fail "netlist not written: $result"
}

set handle [open $written]
set lines  [split [read $handle] \n]
close $handle

# Every scan flop in the chain file
set scan_flops [llength [lsearch -all -regexp $lines {^ SDFH\w+ }]]
if {$scan_flops != [dict size $seen]} {
    fail "netlist has $scan_flops scan flops, $chain_file [dict size $seen]"
}

# The kit models hold the R flavour alone. L and SL cells have the same
# function, so the netlist names them as R cells.
set renamed [lsearch -all -regexp $lines {^ [A-Za-z0-9]+_ASAP7_75t_S?L }]
foreach index $renamed {
    lset lines $index [regsub {^( [A-Za-z0-9]+_ASAP7_75t_)S?L } [lindex $lines $index] {\1R }]
}

# The scan enable tree gives a buffer and its output net one name,
# which Verilog does not allow, so such buffers take a suffix.
set nets [dict create]
foreach line $lines {
    if {[regexp {^ wire (\S+);$} $line -> name]} {
        dict set nets $name 1
    }
}
set clashes 0
set index   0
foreach line $lines {
    if {[regexp {^ \w+ (\S+) \(} $line -> name] && [dict exists $nets $name]} {
        lset lines $index [regsub {^( \w+ \S+) \(} $line {\1_cell (}]
        incr clashes
    }
    incr index
}

set handle [open $netlist w]
puts $handle [join $lines \n]
close $handle
unset lines
file delete $written
step "netlist: $scan_flops scan flops, [llength $renamed] L and SL cells as R, $clashes renamed"

# ------------------------------------------------------------------
# Sequential models
# ------------------------------------------------------------------
# Verilator evaluates the kit's flop table in the active region, so a
# flop that feeds another on the same edge passes its new value through
# and a chain shifts in one edge. The copy puts a nonblocking flop in
# place of the table and leaves out the cells that rtl/models defines.
set overridden {}
foreach model $models {
    set handle [open $model]
    foreach {-> name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]] {
        lappend overridden $name
    }
    close $handle
}

set handle [open $kit_seq]
set lines  [split [read $handle] \n]
close $handle

set kept    {}
set dropped 0
set fixed   0
set inside  ""
foreach line $lines {
    if {[regexp {^\s*module\s+(\w+)} $line -> name] && $name in $overridden} {
        set inside $name
        incr dropped
    }
    if {$inside ne ""} {
        if {[regexp {^\s*endmodule} $line]} {
            set inside ""
        }
        continue
    }
    if {[regsub {^(\s*)altos_dff \(} $line {\1kit_flop u_flop (} line]} {
        incr fixed
    }
    lappend kept $line
}
if {$fixed == 0} {
    fail "sequential models: no flop table found in $kit_seq"
}

set flop {
`timescale 1ns/10ps
module kit_flop (q, v, clk, d, xcr);
    output reg q;
    input v, clk, d, xcr;

    always @(posedge clk) begin
        q <= d;
    end
endmodule
}

file mkdir $kit_copy
set seq_copy $kit_copy/[file rootname [file tail $kit_seq]]_nba.v
set handle [open $seq_copy.new w]
puts $handle [join $kept \n]
puts $handle $flop
close $handle
file rename -force $seq_copy.new $seq_copy
step "sequential models: $fixed flops, $dropped cells from rtl/models"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------
# A build whose sources hash as before is used again. DFG took 475 of
# Verilator's 630 s on the full netlist, and -Os 325 s of C++ build
# against 100 s at -O0, so both are off for a shift of 12 s, not 2.
set sources [list $bench $netlist {*}$models {*}$kit_files $seq_copy $kit_dir/empty.v]
set hash    [lindex [exec sha1sum {*}$sources $flops | sha1sum] 0]
set binary  $build_dir/obj/scan_shift_tb
set stamp   $build_dir/obj/sources.sha1
if {[file exists $binary] && [file exists $stamp] && [string trim [exec cat $stamp]] eq $hash} {
    step "build: sources unchanged"
} else {
    file delete -force $build_dir/obj $stamp
    set result [run_logged $build_limit $build_dir/build.log \
        verilator --binary --timing -j $jobs -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
        -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps \
        +incdir+$build_dir --top-module scan_shift_tb -Mdir $build_dir/obj -o scan_shift_tb {*}$sources]
    if {$result ne "0" || ![file executable $binary]} {
        catch {puts [exec tail -n 20 $build_dir/build.log]}
        fail "build: $result"
    }
    set handle [open $stamp w]
    puts $handle $hash
    close $handle
    step "build"
}

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------
# Plusargs
set arguments [list +seed=$seed]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend arguments +length_$chain=[lindex $lengths $chain]
}

# Simulation and its report
set log    $build_dir/run.log
file delete -force $log
set result [run_logged $run_limit $log $binary {*}$arguments]
if {![file exists $log]} {
    fail "simulation: $result, no log"
}

set handle [open $log]
set output [split [read $handle] \n]
close $handle
set reported 0
set verdict  ""
foreach line $output {
    if {[string match "scan_shift: chain *" $line]} {
        incr reported
    }
    if {[string match "scan_shift: *" $line]} {
        puts $line
    }
    if {[regexp {^scan_shift: chain +(\d+) .*first wrong flop (\d+)} $line -> chain position]} {
        puts "scan_shift: chain $chain first wrong flop [lindex [dict get $order $chain] $position]"
    }
    if {[regexp {^scan_shift: (PASS|FAIL)} $line -> word]} {
        set verdict $word
    }
}
step "run"

# Verdict
if {$result ne "0"} {
    fail "simulation: $result"
}
if {$verdict ne "PASS" || $reported != $chain_count} {
    fail "simulation reported $reported of $chain_count chains, verdict '$verdict'"
}
puts "scan_shift: PASS"
