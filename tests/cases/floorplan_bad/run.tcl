# ------------------------------------------------------------------
# run.tcl   every bad floorplan case must fail the check
# ------------------------------------------------------------------
set cases   tests/cases/floorplan_bad
set first   build/fracturer/2_scan.odb
set placed  build/fracturer/3_place.odb
set out_dir build/fracturer/floorplan_bad

exec openroad -no_init -no_splash -exit $cases/perturb.tcl >@ stdout 2>@ stderr

proc expect_failure {name settings database} {
    set ::env(FLOORPLAN_DB) $::first
    set ::env(PLACED_DB)    $database
    set ::env(SETTINGS)     $settings
    set failed [catch {exec openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>@1} output]
    set reasons [lsearch -all -inline [split $output \n] {*FAIL *}]
    if {$failed && [llength $reasons]} {
        puts "bad case $name: failed as it should"
        foreach reason $reasons {
            puts "   $reason"
        }
        return 1
    }
    puts "bad case $name: PASSED THE CHECK"
    return 0
}

set missed 0
foreach settings [glob $cases/*.tcl] {
    set name [file rootname [file tail $settings]]
    if {$name in {perturb run}} {
        continue
    }
    incr missed [expr {![expect_failure $name $settings $placed]}]
}
foreach database [lsort [glob $out_dir/*.odb]] {
    incr missed [expr {![expect_failure [file rootname [file tail $database]] flow/config.tcl $database]}]
}
if {$missed} {
    puts "check-floorplan-bad: $missed bad cases passed the check"
    exit 1
}
puts "check-floorplan-bad: every bad case failed the check"
