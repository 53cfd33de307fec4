set database $::env(DB)
set output $::env(OUTPUT)
read_db $database

# the result stage is moved next to the seed buffer at the west edge
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
    if {[string match u_result_stage.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {[$core xMin] + 5 * $dbu}] $y
        incr moved
    }
}
file mkdir [file dirname $output]
write_db $output
puts "$moved cells of the result stage moved to the west edge in $output"
