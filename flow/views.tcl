source flow/settings.tcl
source flow/common.tcl

# each timing model is written in a session of its own with one corner loaded,
# because with both loaded the fast model gets the slow clock-to-output
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "abstract"}]
set folder $build/views
file mkdir $folder

set_thread_count $common(threads)
source $platform/liberty_suppressions.tcl
read_lef $common(tech_lef)
foreach lef $common(cell_lefs) {
    read_lef $lef
}
read_lef $common(macro_lef)
set corner [string toupper [expr {$view eq "abstract" ? [lindex $views(corners) 0] : $view}]]
foreach lib [liberty_files $common(vts) $corner] {
    read_liberty $lib
}
read_liberty $common(macro_lib)
read_liberty [liberty_files R $corner INVBUF]
read_db $build/6_final.odb
set ::clock_tree_built 1

if {$view ne "abstract"} {
    read_spef $folder/$design.spef
    tee -quiet -variable sdc_log [list read_sdc $folder/$design.sdc]
    puts $sdc_log
    if {[regexp -line {^\[WARNING STA-\d+\].*not found} $sdc_log]} {
        error "$folder/$design.sdc names objects that are not in the design"
    }

    # the model carries the tree's latency, not a source latency
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$view -cell_name $design $folder/${design}_$view.lib
    exit
}

write_abstract_lef -bloat_occupied_layers $folder/$design.lef
file copy -force $build/6_final.v $folder/$design.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/$design.spef
read_spef $folder/$design.spef

# the hand-off constraints are the functional mode's. The integrating level drives
# every input from its own cells, and a port driver here would count into every arc
# of the models (the clock port's into every clock-to-output), so they carry no
# set_driving_cell
set ::env(FLOW_SDC) $views(sdc)
read_constraints
write_sdc -no_timestamp $build/views_full.sdc
set input [open $build/views_full.sdc]
set output [open $folder/$design.sdc w]
set dropped 0
while {[gets $input line] >= 0} {
    if {[regexp {^set_driving_cell } $line]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
if {$dropped == 0} {
    error "$views(sdc) sets no driving cell, where the port budgets expect one"
}
puts "views: $dropped set_driving_cell lines left out of $folder/$design.sdc"

foreach view $views(corners) {
    set ::env(VIEW) $view
    exec [info nameofexecutable] -no_init -no_splash -exit flow/views.tcl >@ stdout 2>@ stderr
}
