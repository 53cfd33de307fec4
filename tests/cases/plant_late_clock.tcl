set database $::env(DB)
set output $::env(OUT)
read_db $database

set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster HB4xp67_ASAP7_75t_L]
if {$master eq "NULL"} {
    error "no HB4xp67_ASAP7_75t_L in the libraries"
}

# first flop outside the spares, in name order
set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    lappend flops [$inst getName]
}
if {[llength $flops] == 0} {
    error "$database has no scan flop"
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set pin [$flop findITerm CLK]
set net [$pin getNet]
if {$net eq "NULL"} {
    error "[$flop getName]/CLK is on no net"
}

# six delay cells between the flop and its leaf net, on the flop's own spot
lassign [$flop getLocation] x y
$pin disconnect
for {set index 0} {$index < 6} {incr index} {
    set buffer [odb::dbInst_create $block $master late_clock_planted_$index]
    set planted [odb::dbNet_create $block late_clock_planted_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $planted
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $planted
}
$pin connect $net

file mkdir [file dirname $output]
write_db $output
puts "[$flop getName]/CLK behind six delay cells late_clock_planted_* in $output"
