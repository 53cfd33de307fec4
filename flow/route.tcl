source flow/settings.tcl
source flow/common.tcl
file mkdir $reports

load_design $build/4_cts.odb
set ::clock_tree_built 1
source $platform/setRC.tcl

proc write_timing {file} {
    global route
    report_wns > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    foreach scene {ss ff} {
        set channel [open $file a]
        puts $channel "\nscene $scene"
        close $channel
        report_checks -path_delay max -scenes $scene -format slack_only >> $file
        report_checks -path_delay min -scenes $scene -format slack_only >> $file
    }
    report_checks -path_delay max -scenes ss -group_path_count $route(worst_paths) -format end >> $file
    report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $file
    report_checks -path_delay min -scenes ff -group_path_count $route(worst_paths) -format end >> $file
}

# hold slack of every endpoint, to measure the estimate against the extraction
proc write_hold_endpoints {file} {
    set channel [open $file w]
    close $channel
    foreach scene {ss ff} {
        set channel [open $file a]
        puts $channel "scene $scene"
        close $channel
        report_checks -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
            -format end >> $file
    }
}

# signals stay below M8, which carries the supply mesh with M9
set layers $route(bottom_signal_layer)-$route(top_signal_layer)
set_routing_layers -signal $layers -clock $route(bottom_clock_layer)-$route(top_signal_layer)
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
pin_access
global_route -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# the constraints pick the register nearest the mean clock arrival as they are
# read, from which the ports are timed, so they follow the global routes' parasitics
read_constraints

# timing repair on the global routes
repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin) \
    -max_utilization $route(max_utilization)
repair_timing -setup -setup_margin $route(setup_margin) -max_utilization $route(max_utilization)
repair_timing -hold -hold_margin $route(hold_margin) -max_utilization $route(max_utilization)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose

set file $reports/5_1_global_route_timing.txt
write_timing $file
write_hold_endpoints $reports/5_1_global_route_hold.txt

# detailed routing starts only from a design that is close to closing
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$setup < $route(least_setup_slack) || $hold < 0} {
    write_db $build/5_1_global_route.odb
    error [format "global route ends at %.1f ps setup and %.1f ps hold slack, see %s" $setup $hold $file]
}

# the kit's LEF has no antenna rules, so this is expected to find nothing
repair_antennas -iterations $route(antenna_iterations)
check_antennas -report_file $reports/5_antennas.txt

detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route(detailed_iterations) -verbose 1

set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
    set channel [open $reports/5_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$violations > 0} {
    write_db $build/5_route_drc.odb
    error "detailed route left $violations violations, see $reports/5_route_drc.rpt"
}
if {![design_is_routed -verbose]} {
    write_db $build/5_route_open.odb
    error "detailed route left nets unrouted"
}

write_stage 5_route

# routed timing, from extracted parasitics; the database above is written first
# because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
foreach scene {ss ff} {
    read_spef -corner $scene $build/5_route.spef
}

write_timing $reports/5_route_timing.txt
write_hold_endpoints $reports/5_route_hold.txt

report_design_area > $reports/5_route_area.txt
tee -quiet -append -file $reports/5_route_area.txt {report_cell_usage -verbose}
