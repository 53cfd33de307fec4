source flow/settings.tcl
source flow/common.tcl
file mkdir $reports

set_thread_count $common(threads)
read_libraries
read_verilog $build/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $common(macro)} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set core_width [expr {sqrt($core_area * $floorplan(aspect))}]
set core_height [expr {$core_width / $floorplan(aspect)}]

# the core is a whole number of 2.16 um steps (rows of 0.27 um, M4 tracks of 0.048 um),
# so the macros sit flush with its top edge and their M4 pins stay on track
set site_width 0.054
set margin $floorplan(die_margin)
set step $floorplan(row_grid)
set core_top [expr {$margin + round($core_height / $step) * $step}]
set core_right [expr {$margin + round($core_width / $site_width) * $site_width}]
set core_width [expr {$core_right - $margin}]
set core_height [expr {$core_top - $margin}]
set macro_y [expr {$core_top - $macro_height}]

initialize_floorplan -site $common(site) \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# macros by layer group
if {[llength $macros] != 8} {
    error "expected 8 $common(macro) instances, found [llength $macros]"
}
set groups {}
foreach inst $macros {
    if {![regexp {layer_group\\?\[([0-9]+)\\?\]} [$inst getName] -> group]} {
        error "[$inst getName] names no layer group"
    }
    dict set groups $group $inst
}
if {[lsort -integer [dict keys $groups]] ne {0 1 2 3 4 5 6 7}} {
    error "layer groups [lsort [dict keys $groups]] are not 0 to 7"
}

# four facing pairs along the north edge; the left macro of a pair is mirrored
# so that both pin edges face the channel between them
set pair_width [expr {2 * $macro_width + $floorplan(macro_channel)}]
set gap [expr {($core_width - 4 * $pair_width) / 4.0}]
if {$gap < 2 * $floorplan(macro_halo)} {
    error "core width $core_width um leaves no room between the macro pairs"
}
for {set pair 0} {$pair < 4} {incr pair} {
    set pair_x [expr {$margin + $gap / 2 + $pair * ($pair_width + $gap)}]
    set left_x [expr {$margin + floor(($pair_x - $margin) / $site_width) * $site_width}]
    set right_edge [expr {$pair_x + $macro_width + $floorplan(macro_channel)}]
    set right_x [expr {$margin + ceil(($right_edge - $margin) / $site_width) * $site_width}]
    place_macro -macro_name [[dict get $groups [expr {2 * $pair}]] getName] \
        -location [list $left_x $macro_y] -orientation MY -exact
    place_macro -macro_name [[dict get $groups [expr {2 * $pair + 1}]] getName] \
        -location [list $right_x $macro_y] -orientation R0 -exact
}

# macro legality
set core [$block getCoreArea]
set boxes {}
foreach group [lsort -integer [dict keys $groups]] {
    set inst [dict get $groups $group]
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        error "$name is rotated ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0 ||
        [$box yMin] % round(0.048 * $dbu) != 0} {
        error "$name is off the placement grid"
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "$name overlaps another macro"
        }
    }
    lappend boxes $box
    $inst setPlacementStatus FIRM

    # keep-out around the macro
    set halo [expr {round($floorplan(macro_halo) * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# taps by the kit's rule, rows cut around the macros
set ::env(TAP_CELL_NAME) $floorplan(tapcell)
set ::env(MACRO_ROWS_HALO_X) $floorplan(macro_halo)
set ::env(MACRO_ROWS_HALO_Y) $floorplan(macro_halo)
source $platform/openRoad/tapcell.tcl

place_io_pins

set file [open $reports/floorplan.txt w]
puts $file [format "synthesized cell area  %10.1f um2" $cell_area]
puts $file [format "macro area             %10.1f um2" $macro_area]
puts $file [format "core                   %10.3f x %.3f um" $core_width $core_height]
puts $file [format "die                    %10.3f x %.3f um" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts $file [format "starting utilization   %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach group [lsort -integer [dict keys $groups]] {
    set inst [dict get $groups $group]
    set box [$inst getBBox]
    puts $file [format "layer group %d  %-40s %-3s at %8.3f %8.3f" $group [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $file

write_stage 2_1_floorplan
