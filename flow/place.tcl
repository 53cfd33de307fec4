source flow/settings.tcl
source flow/common.tcl
file mkdir $reports

load_design $build/3_1_global_place.odb
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $place(clock_wire_layer)
estimate_parasitics -placement
check_constraints $reports/3_check_setup.txt

# electrical repair
buffer_ports -buffer_cell $place(port_buffer)
foreach tie_pin $place(tie_pins) {
    repair_tie_fanout -separation 1.0 $tie_pin
}

# each SRAM clock gate stands outside the halo beside its pin, the write gate
# a row below the read gate, and is then held there as the pin's leaf driver
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_places {}
foreach gate [sram_clock_gates $block] {
    lassign $gate inst sram pin
    lassign [[$sram findITerm $pin] getAvgXY] found pin_x pin_y
    set box [$sram getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set width [[$inst getMaster] getWidth]
    set x [expr {$pin_x + $side * round(($floorplan(macro_halo) + 0.5) * $dbu) - ($side < 0 ? $width : 0)}]
    set y [expr {$pin_y - ($pin eq "wclk" ? 2 : 1) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend gate_places $inst
}

# spares go in after the tie repair, which would give every spare input a tie of its own
source flow/spares.tcl
set spare_cells [insert_spares $block]
set spare_count [llength [lsearch -all -glob [lmap inst $spare_cells {$inst getName}] spare_*]]
if {$spare_count != $spares(count)} {
    error "$spare_count spare cells inserted, $spares(count) planned"
}
set planned {}
foreach inst $spare_cells {
    dict set planned [$inst getName] [$inst getLocation]
}
detailed_placement
set file [open $reports/3_place_spares.txt w]
set moved 0.0
foreach inst $spare_cells {
    lassign [dict get $planned [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {max($moved, double(abs($placed_x - $x) + abs($placed_y - $y)) / [$block getDbUnitsPerMicron])}]
    $inst setPlacementStatus FIRM
}
puts $file [format "spare cells %d and tie cells %d, fixed; largest move in legalization %.2f um" \
    $spare_count [expr {[llength $spare_cells] - $spare_count}] $moved]
close $file
foreach inst $gate_places {
    $inst setPlacementStatus FIRM
}
# the placer's own buffers can drive 60 to 150 loads, and in run r08 two of 74 and 83
# loads broke the slew limit once routed. The fanout bound is set here and not in
# the constraints, because the timing-driven global placement stops on it (RSZ-2008).
# A bound of 40 split a 481-load select into a chain of eight buffers that cost
# 22 ps of setup, so it sits just under the smallest net that failed
set_max_fanout $place(max_fanout) [current_design]
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin) \
    -max_utilization $place(max_utilization)
detailed_placement
estimate_parasitics -placement

# setup at SS; hold waits for the clock tree
repair_timing -setup -setup_margin $place(setup_margin) -max_utilization $place(max_utilization)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage 3_place
write_def $build/3_place.def

# reports
set file $reports/3_place_timing.txt
report_wns > $file
report_tns >> $file
report_worst_slack -min >> $file
report_checks -path_delay min -scenes ss -format slack_only >> $file
report_checks -path_delay min -scenes ff -format slack_only >> $file

set file $reports/3_place_paths.txt
report_checks -path_delay max -scenes ss -group_path_count $place(worst_paths) -format end > $file
report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $file
report_checks -path_delay min -scenes ff -group_path_count $place(worst_paths) -format end >> $file

report_design_area > $reports/3_place_area.txt
tee -quiet -append -file $reports/3_place_area.txt {report_cell_usage -verbose}

# Vt share of the logic cells
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set file [open $reports/3_place_vt.txt w]
puts $file [format "logic cells %d, SLVT %d (%.1f %%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $file

# placement picture, cells coloured by unit
exec -ignorestderr openroad -python -no_splash -exit flow/unit_map.py $build/3_place.odb $reports/3_place.png 900
