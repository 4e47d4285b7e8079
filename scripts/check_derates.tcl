# ------------------------------------------------------------------
# check_derates.tcl   derates as the timer holds them
# ------------------------------------------------------------------
# The mode's SDC is read and written back by the timer, and the derates
# in the written copy must be exactly the specification's.
source flow/config.tcl
set database $::env(DERATE_DB)
set mode     $::env(MODE)
set written  $::env(WRITTEN_SDC)

suppress_message STA 1212
read_db $database
foreach lib [kit_liberty slow $vt_flavours] {
    read_liberty $lib
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
set free_test_inputs 0
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $written

# ------------------------------------------------------------------
# Expected derates
# ------------------------------------------------------------------
# Key: early or late, cell or net, and the cells that it names (empty
# for the design).
set expected [dict create \
    {early cell_delay {}}                   0.95 \
    {late cell_delay {}}                    1.11 \
    {early net_delay {}}                    0.95 \
    {late net_delay {}}                     1.05 \
    {early cell_delay fakeram7_128x64}      0.90 \
    {late cell_delay fakeram7_128x64}       1.16 \
    {early cell_delay fakeram_256x64}       0.90 \
    {late cell_delay fakeram_256x64}        1.16]

set found    [dict create]
set failures {}
set stream   [open $written]
while {[gets $stream line] >= 0} {
    if {![string match set_timing_derate* $line]} {
        continue
    }
    set early [string match {*-early*} $line]
    set late  [string match {*-late*} $line]
    set kinds {}
    if {[string match {*-cell_delay*} $line]} {
        lappend kinds cell_delay
    }
    if {[string match {*-net_delay*} $line]} {
        lappend kinds net_delay
    }
    if {![llength $kinds]} {
        set kinds {cell_delay net_delay}
    }
    if {![regexp {\s(-?[0-9.]+)(\s+\[get_lib_cells \{?([^\]\}]*)\}?\])?\s*$} $line -> value - cells]} {
        lappend failures "unparsed line: $line"
        continue
    }
    if {!$early && !$late} {
        set sides {early late}
    } else {
        set sides [expr {$early ? "early" : "late"}]
    }
    set names [lmap cell $cells {lindex [split $cell /] end}]
    if {![llength $names]} {
        set names [list {}]
    }
    foreach side $sides {
        foreach kind $kinds {
            foreach name $names {
                dict set found [list $side $kind $name] $value
            }
        }
    }
}
close $stream

dict for {key value} $expected {
    if {![dict exists $found $key]} {
        lappend failures "missing derate $key"
    } elseif {abs([dict get $found $key] - $value) > 1e-6} {
        lappend failures "derate $key is [dict get $found $key], expected $value"
    }
}
dict for {key value} $found {
    if {![dict exists $expected $key]} {
        lappend failures "unexpected derate $key $value"
    }
}

if {[llength $failures]} {
    puts "check_derates: $mode FAILED"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "check_derates: $mode passed, [dict size $found] derates as specified"
