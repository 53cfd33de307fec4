set database $::env(DB)
set output $::env(OUT)
set count [expr {[info exists ::env(PLANT_COUNT)] && $::env(PLANT_COUNT) ne "" ? $::env(PLANT_COUNT) : 700}]
if {![string is integer -strict $count] || $count < 1} {
    error "PLANT_COUNT is '$count', not a cell count"
}
read_db $database

set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster HB4xp67_ASAP7_75t_L]
if {$master eq "NULL"} {
    error "no HB4xp67_ASAP7_75t_L in the libraries"
}

# flop D pins outside the spares, in name order
set pins {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm D]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend pins [list [$inst getName] $pin]
    }
}
if {[llength $pins] < $count} {
    error "$database has [llength $pins] flop D pins on a net, $count asked for"
}
set pins [lsort -index 0 $pins]

# one buffer in front of each D pin, on the flop's own spot
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $pins $index] name pin
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $master hold_planted_$index]
    set planted [odb::dbNet_create $block hold_planted_net_$index]
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $planted
    $pin connect $planted
    lassign [[$pin getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

file mkdir [file dirname $output]
write_db $output
puts "$count hold buffers hold_planted_* added in front of flop D pins in $output"
