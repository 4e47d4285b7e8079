# ------------------------------------------------------------------
# break_chains.tcl   broken copies of a database and its chain file
# ------------------------------------------------------------------
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Chain file
set chains [dict create]
set handle [open $::env(SCAN_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\d+)\s+(\S+)$} [string trim $line] -> chain name]} {
        dict lappend chains $chain $name
    }
}
close $handle

proc flop {chain fraction} {
    set names [dict get $::chains $chain]
    set name  [lindex $names [expr {int([llength $names] * $fraction)}]]
    set inst  [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "break_chains: no instance $name"
    }
    return $inst
}

proc move_si {inst net} {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
}

# ------------------------------------------------------------------
# Swapped scan inputs
# ------------------------------------------------------------------
# Chain 3 runs from its first flop's predecessor to the second flop and
# on, and the flops between them close into a ring.
set chain      3
set first      [flop $chain 0.1]
set second     [flop $chain 0.5]
set first_net  [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
move_si $first  $second_net
move_si $second $first_net

set names   [dict get $chains $chain]
set skipped [expr {[lsearch -exact $names [$second getName]] - [lsearch -exact $names [$first getName]]}]
puts "break_chains: chain $chain [$first getName] and [$second getName] swap SI, ports [expr {[llength $names] - $skipped}]"

# ------------------------------------------------------------------
# Scan input on the data input
# ------------------------------------------------------------------
set chain 9
set inst  [flop $chain 0.5]
move_si $inst [[$inst findITerm D] getNet]
puts "break_chains: chain $chain [$inst getName] SI on its own D net"

write_db $::env(BROKEN_DB)

# ------------------------------------------------------------------
# Chain file out of order
# ------------------------------------------------------------------
# Two flops of chain 5 trade places in the chain file alone, which the
# ports cannot see.
set chain   5
set names   [dict get $chains $chain]
set first   [expr {[llength $names] / 4}]
set second  [expr {[llength $names] * 3 / 4}]
set swapped [lreplace $names $first $first [lindex $names $second]]
set swapped [lreplace $swapped $second $second [lindex $names $first]]
dict set chains $chain $swapped

set handle [open $::env(BROKEN_CHAINS) w]
dict for {chain names} $chains {
    foreach name $names {
        puts $handle "$chain $name"
    }
}
close $handle
puts "break_chains: chain 5 flops $first and $second swapped in the chain file"
