set database $::env(DB)
set output $::env(OUTPUT)
read_db $database

# a scan flop outside the spares, every input on a tie cell of its own
set db [ord::get_db]
set block [ord::get_db_block]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
if {$flop_master eq "NULL" || $tie_master eq "NULL"} {
    error "no SDFHx1_ASAP7_75t_L or TIELOx1_ASAP7_75t_L in the libraries"
}
set near [$block findInst tie_spare_c00]
if {$near eq "NULL"} {
    error "$database has no tie_spare_c00 to place beside"
}
lassign [$near getLocation] x y

set tie [odb::dbInst_create $block $tie_master planted_tie]
set flop [odb::dbInst_create $block $flop_master planted_flop]
set net [odb::dbNet_create $block planted_low]
[$tie findITerm L] connect $net
foreach pin {CLK D SE SI} {
    [$flop findITerm $pin] connect $net
}
foreach inst [list $tie $flop] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

file mkdir [file dirname $output]
write_db $output
puts "planted_flop, an SDFHx1 with its clock tied low, added in $output"
