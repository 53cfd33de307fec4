source flow/settings.tcl
source flow/common.tcl
file mkdir $reports

load_design $build/5_route.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach scene {ss ff} {
    read_spef -corner $scene $build/5_route.spef
}
# read after the parasitics, so that the register nearest the mean clock
# arrival, from which the ports are timed, is picked as sign-off picks it
read_constraints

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
report_eco_timing $reports/5_eco_before.txt

set block [ord::get_db_block]

# pins and places of every signal net, to find the nets that the repair touches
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
                [$inst getOrient] [[$inst getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures $block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco: routed database at %.1f ps setup and %.1f ps hold slack" $setup $hold]

# slew, capacitance, then timing, on the routed parasitics; new nets have none
# until they are routed
set_routing_layers -signal $route(bottom_signal_layer)-$route(top_signal_layer) \
    -clock $route(bottom_clock_layer)-$route(top_signal_layer)
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin) \
    -max_utilization $eco(max_utilization)
repair_timing -setup -setup_margin $eco(setup_margin) -max_utilization $eco(max_utilization)
repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization $eco(max_utilization)

# only new and resized cells move, so that the route of their neighbours stands
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
# a new cell keeps a site clear on each side, so that the pins of its locked
# neighbours keep the access points that their routes use
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins were added, removed, moved or resized are routed again
set after [net_signatures $block]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
if {$rerouted == 0} {
    write_stage 5_eco
    file copy -force $build/5_route.spef $build/5_eco.spef
    exit
}
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# the router can stop on a pin without an access point on a net that was not
# touched; that net's wires are destroyed too and the route is run again
for {set attempt 1} {1} {incr attempt} {
    set route_log $reports/5_eco_route_$attempt.log
    set failed [catch {tee -file $route_log [list detailed_route -output_drc $reports/5_eco_drc.rpt \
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
        puts "eco: [$net getName] routed again, its pin $pin had no access point"
    }
}

# violations after each pass of the router
set passes [open $reports/5_eco_passes.txt w]
for {set run 1} {$run <= $attempt} {incr run} {
    set channel [open $reports/5_eco_route_$run.log]
    set pass 0
    foreach {line count} [regexp -all -inline -line {Number of violations = (\d+)} [read $channel]] {
        puts $passes "route $run pass [incr pass] violations $count"
    }
    close $channel
}
close $passes

set violations 0
if {[file exists $reports/5_eco_drc.rpt]} {
    set channel [open $reports/5_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$violations > 0} {
    write_db $build/5_eco_drc.odb
    error "eco route left $violations violations, see $reports/5_eco_drc.rpt"
}
if {![design_is_routed -verbose]} {
    write_db $build/5_eco_open.odb
    error "eco route left nets unrouted"
}

write_stage 5_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
foreach scene {ss ff} {
    read_spef -corner $scene $build/5_eco.spef
}
report_eco_timing $reports/5_eco_after.txt
