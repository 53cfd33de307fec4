set database $::env(DB)
set output $::env(OUT)
read_db $database

# every LVT and RVT logic cell that has an SLVT twin takes it, on the same spot;
# the spares are dont_touch and keep their masters
set db [ord::get_db]
set swapped 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt]} {
        continue
    }
    if {[string match TAPCELL* $base] || [string match FILLER* $base] || [string match DECAP* $base]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$inst isDoNotTouch] || ![$inst swapMaster $twin]} {
        incr kept
        continue
    }
    incr swapped
}
if {$swapped == 0} {
    error "no cell of $database could take an SLVT master"
}

file mkdir [file dirname $output]
write_db $output
puts "$swapped cells swapped to SLVT, $kept kept, in $output"
