source flow/settings.tcl
source flow/common.tcl
file mkdir $reports

set_thread_count $common(threads)
read_libraries
read_verilog $build/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die, rows, pin shapes and SRAM places come from the frame of release 1.1, so that
# the footprint and pins stay those of the die that places six copies
read_def -floorplan_initialize $floorplan(frame)
source $platform/openRoad/make_tracks.tcl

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
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site_width 0.054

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
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        error "[$inst getName] is not placed by the frame ([$inst getPlacementStatus])"
    }
}
if {[lsort -integer [dict keys $groups]] ne {0 1 2 3 4 5 6 7}} {
    error "layer groups [lsort [dict keys $groups]] are not 0 to 7"
}

# every signal port keeps its frame pin, fixed before placement
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        error "port [$bterm getName] has no pin in $floorplan(frame)"
    }
    foreach bpin $bpins {
        if {[$bpin getPlacementStatus] ni {FIRM LOCKED}} {
            error "pin of [$bterm getName] is [$bpin getPlacementStatus] in $floorplan(frame)"
        }
    }
}

# macro legality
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

    # keep-out around the macro, unless the frame gave one
    if {[$inst getHalo] eq "NULL"} {
        set halo [expr {round($floorplan(macro_halo) * $dbu)}]
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# taps by the kit's rule, rows cut around the macros
set ::env(TAP_CELL_NAME) $floorplan(tapcell)
set ::env(MACRO_ROWS_HALO_X) $floorplan(macro_halo)
set ::env(MACRO_ROWS_HALO_Y) $floorplan(macro_halo)
source $platform/openRoad/tapcell.tcl

set file [open $reports/floorplan.txt w]
puts $file [format "synthesized cell area  %10.1f um2" $cell_area]
puts $file [format "macro area             %10.1f um2" $macro_area]
puts $file [format "core                   %10.3f x %.3f um" $core_width $core_height]
puts $file [format "die                    %10.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $file [format "starting utilization   %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach group [lsort -integer [dict keys $groups]] {
    set inst [dict get $groups $group]
    set box [$inst getBBox]
    puts $file [format "layer group %d  %-40s %-3s at %8.3f %8.3f" $group [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $file

write_stage 2_1_floorplan
