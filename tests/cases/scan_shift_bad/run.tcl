# ------------------------------------------------------------------
# run.tcl   a database with broken chains must fail the shift
# ------------------------------------------------------------------
set cases          tests/cases/scan_shift_bad
set out_dir        /tmp/fracturer_scan_bad
set broken         $out_dir/broken.odb
set broken_chains  $out_dir/broken_chains.txt
set build_dir      build/scan_shift_bad
set failing        {3 5 9}

proc give_up {message} {
    puts "scan-shift-bad: $message"
    exit 1
}

# Inputs
foreach file [list $env(SCAN_DB) $env(SCAN_CHAINS)] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# ------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------
file mkdir $out_dir
file delete -force $broken $broken_chains
set env(BROKEN_DB)     $broken
set env(BROKEN_CHAINS) $broken_chains
if {[catch {exec openroad -no_init -no_splash -exit $cases/break_chains.tcl 2>@1} output]
    || ![file exists $broken] || ![file exists $broken_chains]} {
    puts $output
    give_up "no broken copy"
}
puts $output
if {![regexp -line {chain 3 .* ports (\d+)} $output -> swapped_length]} {
    give_up "break_chains.tcl gave no length for chain 3"
}

# ------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------
set failed [catch {exec make --no-print-directory scan-shift SCAN_DB=$broken SCAN_CHAINS=$broken_chains \
    SCAN_BUILD=$build_dir 2>@1} output]
puts [regsub {\nchild process exited abnormally$} $output {}]

# It must fail on the three broken chains alone, chain 3 at the length
# that the swap leaves and chain 5 on its two flops alone.
set wrong {}
if {!$failed} {
    lappend wrong "make scan-shift passed"
}
for {set chain 0} {$chain < 16} {incr chain} {
    set pattern [format {scan_shift: chain %2d .* (PASS|FAIL)} $chain]
    if {![regexp -line $pattern $output line verdict]} {
        lappend wrong "chain $chain not reported"
        continue
    }
    set expected [expr {$chain in $failing ? "FAIL" : "PASS"}]
    if {$verdict ne $expected} {
        lappend wrong "chain $chain: $verdict, expected $expected"
    }
    if {$chain == 3 && ![regexp "ports $swapped_length " $line]} {
        lappend wrong "chain 3 not seen at $swapped_length flops"
    }
    if {$chain == 5 && ![regexp { wrong +0 +flops wrong +2 } $line]} {
        lappend wrong "chain 5 not failed on two flops alone"
    }
}
if {[llength $wrong]} {
    give_up "[join $wrong {; }]"
}
puts "scan-shift-bad: chains [join $failing {, }] failed and the others passed, as they should"
