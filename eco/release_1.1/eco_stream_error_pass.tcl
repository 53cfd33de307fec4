source flow/settings.tcl
source flow/common.tcl

# release 1.0's final database is the start, and the ECO writes to a build folder of its own
set start $build
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
file copy -force $start/reports/4_cts_scan_chains.txt $reports/4_cts_scan_chains.txt
set log [open $reports/eco_changes.txt w]

load_design $start/6_final.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
foreach scene {ss ff} {
    read_spef -corner $scene $start/5_eco.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc report_eco_timing {file} {
    global eco
    report_check_types -max_slew -max_capacitance -violators > $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_tns >> $file
    report_tns -min >> $file
    report_checks -path_delay min -scenes ff -group_path_count $eco(worst_paths) -format end >> $file
    report_checks -path_delay min -scenes ss -group_path_count $eco(worst_paths) -format end >> $file
    report_checks -path_delay max -scenes ss -group_path_count $eco(worst_paths) -format end >> $file
}
report_eco_timing $reports/eco_start.txt

proc is_fill {inst} {
    global finish
    set master [[$inst getMaster] getName]
    foreach cell $finish(fillers) {
        if {[string match ${cell}_ASAP7_75t_* $master]} {
            return 1
        }
    }
    return 0
}

# cells and nets of the start, to tell what the ECO changed
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [[$inst getMaster] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set start_nets [net_signatures $block]

global_route -start_incremental

# absolute_pass, relative_pass and isolated of the result word are cleared by a stream error
set pass_bits {20 21 22}
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_result_stage\.result_data\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit in $pass_bits} {
        lappend flops $inst
    }
}
if {[llength $flops] != [llength $pass_bits]} {
    error "eco: found [llength $flops] result flops for bits $pass_bits"
}
set x 0
set y 0
foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
}
set x [expr {$x / [llength $flops]}]
set y [expr {$y / [llength $flops]}]

# the stream error is tapped on the net of its buffer tree that ends nearest the flops
set source [$block findNet u_result_stage.stream_error]
if {$source eq "NULL"} {
    error "eco: net u_result_stage.stream_error not found"
}
set tree [list $source]
set best ""
set best_distance 0
for {set index 0} {$index < [llength $tree]} {incr index} {
    set net [lindex $tree $index]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lassign [$inst getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
        if {[string match BUFx* [[$inst getMaster] getName]]} {
            lappend tree [[$inst findITerm Y] getNet]
        }
    }
}
puts $log "stream error tapped on net [$best getName], [expr {$best_distance / $dbu}] um from the flops"

proc add_cell {master name x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set inverter [add_cell INVx1_ASAP7_75t_L eco_stream_error_inverter $x $y]
[$inverter findITerm A] connect $best
set clear [odb::dbNet_create $block eco_stream_error_n]
[$inverter findITerm Y] connect $clear

foreach flop $flops {
    regexp {\[(\d+)\\?\]} [$flop getName] -> bit
    set d [$flop findITerm D]
    set data [$d getNet]
    $d disconnect
    lassign [$flop getLocation] flop_x flop_y
    set gate [add_cell AND2x2_ASAP7_75t_L eco_pass_clear_$bit $flop_x $flop_y]
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $clear
    set gated [odb::dbNet_create $block eco_result_data_$bit]
    [$gate findITerm Y] connect $gated
    $d connect $gated
    puts $log "result_data\[$bit\]: [$data getName] through [$gate getName] to [$flop getName]/D"
}

# every start cell keeps its master, so that repair only adds cells
dict for {name record} $start_cells {
    set inst [$block findInst $name]
    if {![is_fill $inst]} {
        $inst setDoNotTouch 1
    }
}

# repair as the routed stage does, on the start's parasitics and estimates for new nets
set_routing_layers -signal $route(bottom_signal_layer)-$route(top_signal_layer) \
    -clock $route(bottom_clock_layer)-$route(top_signal_layer)
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin) \
    -max_utilization $eco(max_utilization)
repair_timing -setup -setup_margin $eco(setup_margin) -max_utilization $eco(max_utilization)
repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization $eco(max_utilization)

# fill is taken out where a new cell goes, every start cell is locked, and the new
# cells are legalized into the free sites with one site clear on each side
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
set window_x [expr {round(2.0 * $dbu)}]
set window_y [expr {round(0.27 * $dbu)}]
set removed_fill 0
foreach inst $new_cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $window_x}]
    set x1 [expr {[$box xMax] + $window_x}]
    set y0 [expr {[$box yMin] - $window_y}]
    set y1 [expr {[$box yMax] + $window_y}]
    foreach fill [$block getInsts] {
        if {![is_fill $fill]} {
            continue
        }
        set fill_box [$fill getBBox]
        if {[$fill_box xMax] > $x0 && [$fill_box xMin] < $x1 && [$fill_box yMax] > $y0 && [$fill_box yMin] < $y1} {
            odb::dbInst_destroy $fill
            incr removed_fill
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
        $inst setDoNotTouch 0
    }
}
set fillers {}
foreach vt $common(vts) {
    foreach cell $finish(fillers) {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement -prefix ECO_FILL_ $fillers
check_placement -verbose

# no start cell may move, change or go, other than fill
set moved 0
set resized 0
set removed {}
dict for {name record} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
        continue
    }
    lassign $record master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        puts $log "resized $name $master -> [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
        puts $log "moved $name"
    }
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added $inst
    }
}
set added_logic 0
foreach inst $added {
    if {![is_fill $inst]} {
        incr added_logic
        lassign [$inst getLocation] cell_x cell_y
        puts $log [format "added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}]]
    }
}
set removed_logic [llength [lmap name $removed {
    if {[string match FILLER_* $name]} continue
    set name
}]]
puts $log "cells added $added_logic (and [expr {[llength $added] - $added_logic}] fill), removed $removed_logic (and [expr {[llength $removed] - $removed_logic}] fill), resized $resized, moved $moved"
if {$moved > 0 || $resized > 0 || $removed_logic > 0} {
    close $log
    error "eco: start cells moved ($moved), resized ($resized) or removed ($removed_logic)"
}

# wires of every net whose pins changed are routed again
set changed {}
dict for {name pins} [net_signatures $block] {
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend changed $name
}
puts $log "nets with changed pins [llength $changed]: [lsort $changed]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# the router can stop on a pin without an access point on a net that was not
# touched; that net's wires are destroyed too and the route is run again
for {set attempt 1} {1} {incr attempt} {
    set route_log $reports/eco_route_$attempt.log
    set failed [catch {tee -file $route_log [list detailed_route -output_drc $reports/eco_drc.rpt \
        -droute_end_iter $route(detailed_iterations) -verbose 1]} message]
    if {!$failed} {
        break
    }
    set channel [open $route_log]
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 3} {
        error "eco route stopped: $message"
    }
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $log "[$net getName] routed again, its pin $pin had no access point"
    }
}

for {set run 1} {$run <= $attempt} {incr run} {
    set channel [open $reports/eco_route_$run.log]
    set pass 0
    foreach {line count} [regexp -all -inline -line {Number of violations = (\d+)} [read $channel]] {
        puts $log "route $run pass [incr pass] violations $count"
    }
    close $channel
}

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set channel [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$violations > 0} {
    write_db $build/5_eco_drc.odb
    close $log
    error "eco route left $violations violations, see $reports/eco_drc.rpt"
}
if {![design_is_routed -verbose]} {
    write_db $build/5_eco_open.odb
    close $log
    error "eco route left nets unrouted"
}
close $log

write_stage 5_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
foreach scene {ss ff} {
    read_spef -corner $scene $build/5_eco.spef
}
report_eco_timing $reports/eco_end.txt
