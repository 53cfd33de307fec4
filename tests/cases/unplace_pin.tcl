set database $::env(DB)
set output $::env(OUTPUT)
read_db $database

# seed_valid loses its pin shapes, as if pin placement had skipped it
set bterm [[ord::get_db_block] findBTerm seed_valid]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
file mkdir [file dirname $output]
write_db $output
puts "seed_valid has no pin in $output"
