# ------------------------------------------------------------------
# run.tcl   every bad pin order file must fail the check
# ------------------------------------------------------------------
set pin_file $env(PIN_FILE)
set work     /tmp/pin_order_bad.[pid]

foreach file [list $pin_file $env(PIN_LEF) $env(PIN_DB)] {
    if {![file readable $file]} {
        puts "check-pin-order-bad: $file is missing"
        exit 1
    }
}
file mkdir $work

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------
proc fields {line} {
    return [regexp -all -inline {\S+} $line]
}

proc row_of {lines name} {
    set index [lsearch -exact -index 2 [lmap line $lines {fields $line}] $name]
    if {$index < 0} {
        error "check-pin-order-bad: no row for $name"
    }
    return $index
}

proc set_field {lines name field value} {
    set index [row_of $lines $name]
    set row [fields [lindex $lines $index]]
    lset row $field $value
    return [lreplace $lines $index $index "  [join $row {  }]"]
}

proc south_row {lines order} {
    foreach line $lines {
        set row [fields $line]
        if {[lindex $row 0] eq "south" && [lindex $row 1] eq $order} {
            return [lindex $row 2]
        }
    }
    error "check-pin-order-bad: no south row $order"
}

# Case name, the words its failure must show, and the edit
set cases {
    missing_port {every port of the database listed: fig_tdata[17]} {
        set index [row_of $lines {fig_tdata[17]}]
        set lines [lreplace $lines $index $index]
    }
    duplicate_port {ahb_hsel (2 times)} {
        set index [row_of $lines ahb_hsel]
        set lines [linsert $lines $index [lindex $lines $index]]
    }
    wrong_edge {shot0_tvalid edge west, database east} {
        set lines [set_field $lines shot0_tvalid 0 west]
    }
    out_of_order {not past} {
        set first  [south_row $lines 10]
        set second [south_row $lines 11]
        set lines  [set_field $lines $first 1 11]
        set lines  [set_field $lines $second 1 10]
    }
    swapped_pins {fig_tdata[3] at (} {
        set lines  [set_field $lines {fig_tdata[3]} 2 swap]
        set lines  [set_field $lines {fig_tdata[4]} 2 {fig_tdata[3]}]
        set lines  [set_field $lines swap 2 {fig_tdata[4]}]
    }
    wrong_layer {shot1_tlast layer M5, database M4} {
        set lines [set_field $lines shot1_tlast 4 M5]
    }
}

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------
proc check {file {script scripts/check_pin_order.tcl}} {
    set ::env(PIN_FILE) $file
    set failed [catch {exec openroad -no_init -no_splash -exit $script 2>@1} output]
    return [list $failed [lsearch -all -inline [split $output \n] {*FAIL *}]]
}

proc judge_case {name expected failed reasons} {
    set shown [lsearch -all -inline -glob $reasons "*[string map {\[ \\\[ \] \\\] * \\* ? \\?} $expected]*"]
    if {$failed && [llength $shown]} {
        puts "bad case $name: failed as it should"
        puts "   [lindex $shown 0]"
        return 0
    }
    if {$failed} {
        puts "bad case $name: failed, but without '$expected'"
        foreach reason $reasons {
            puts "   $reason"
        }
        return 1
    }
    puts "bad case $name: PASSED THE CHECK"
    return 1
}

set stream [open $pin_file]
set good [split [string trimright [read $stream] \n] \n]
close $stream

set missed 0
lassign [check $pin_file] failed reasons
if {$failed} {
    puts "check-pin-order-bad: the unedited file fails the check, so no bad case can be judged"
    foreach reason $reasons {
        puts "   $reason"
    }
    exit 1
}
puts "unedited file: passed as it should"

foreach {name expected edit} $cases {
    set lines $good
    eval $edit
    set copy $work/$name.pins
    set out [open $copy w]
    puts $out [join $lines \n]
    close $out

    incr missed [judge_case $name $expected {*}[check $copy]]
}

# The unedited file against a plan with the south pins on M4, so that
# the plan itself must fail where file and database agree
set script [open scripts/check_pin_order.tcl]
set text [read $script]
close $script
set moved [string map {"set pin_layer_south M5" "set pin_layer_south M4"} $text]
if {$moved eq $text} {
    puts "bad case plan_moved: the edit changed nothing"
    incr missed
} else {
    set out [open $work/check_plan_moved.tcl w]
    puts -nonewline $out $moved
    close $out
    incr missed [judge_case plan_moved {south M5, planned south M4} {*}[check $pin_file $work/check_plan_moved.tcl]]
}
file delete -force $work

if {$missed} {
    puts "check-pin-order-bad: $missed bad cases were not caught"
    exit 1
}
puts "check-pin-order-bad: every bad case failed the check"
