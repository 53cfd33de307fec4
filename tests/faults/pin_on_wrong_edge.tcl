# deliberate test bug: seed_valid is moved from the west edge to the north edge
set database build/isolation_unit/3_1_global_place.odb
read_db $database

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$die xMin] + [$die xMax]) / 4.0 / $dbu}]
place_pin -pin_name seed_valid -layer M5 -location [list $x [expr {double([$die yMax]) / $dbu}]] -force_to_die_boundary

write_db $database
