set database $::env(DB)
set output $::env(OUTPUT)
read_db $database

# the last spare gate of the last cluster loses the spare_ prefix
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        lappend gates [$inst getName]
    }
}
if {[llength $gates] == 0} {
    error "$database has no spare gate"
}
set name [lindex [lsort -dictionary $gates] end]
set inst [$block findInst $name]
set new_name [string map {spare_ renamed_} $name]
$inst rename $new_name

file mkdir [file dirname $output]
write_db $output
puts "$name renamed $new_name in $output"
