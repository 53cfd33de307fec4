source flow/settings.tcl
source flow/common.tcl

# every session loads one corner, because with both loaded the fast model gets the slow
# clock-to-output; the first session writes the abstract, netlist and parasitics and starts the others
set task [expr {[info exists ::env(VIEW_TASK)] ? $::env(VIEW_TASK) : "layout"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : [lindex $views(corners) 0]}]
set folder $views(raw_folder)
file mkdir $folder
set file [open $build/finish.key]
set run [string range [gets $file] 0 11]
close $file

set_thread_count $common(threads)
source $platform/liberty_suppressions.tcl
read_lef $common(tech_lef)
foreach lef $common(cell_lefs) {
    read_lef $lef
}
read_lef $common(macro_lef)
foreach lib [liberty_files $common(vts) [string toupper $corner]] {
    read_liberty $lib
}
read_liberty $common(macro_lib)
read_liberty [liberty_files R [string toupper $corner] INVBUF]
read_db $build/6_final.odb
set ::clock_tree_built 1

# hand-off constraints of one mode at one corner
if {$task eq "sdc"} {
    set mode $::env(VIEW_MODE)
    read_spef $folder/$design.spef

    # the integrating level drives every input from its own cells, and a port driver here
    # would count into every arc of the models and into the mean clock arrival
    rename set_driving_cell flow_set_driving_cell
    proc set_driving_cell {args} {}
    set ::env(FLOW_SDC) constraints/$mode.sdc
    read_constraints

    set figures {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        dict set figures $name [mean_clock_arrival $name]
    }
    write_sdc -no_timestamp $folder/$design.sdc.tmp

    # port delays that count from a register's clock pin get that clock's mean arrival as a number,
    # so that the file stands alone
    set input [open $folder/$design.sdc.tmp]
    set output [open $folder/${design}_${mode}_$corner.sdc w]
    puts $output "# written by make views for mode $mode at [string toupper $corner], from $build/6_final.odb of finish key $run and its extracted parasitics"
    set means {}
    dict for {name figure} $figures {
        lappend means "$name [format %.4f $figure] ps"
    }
    puts $output "# mean clock arrival at the registers, added to each port delay that counts from it: [join $means {, }]"
    set moved 0
    while {[gets $input line] >= 0} {
        set pattern {^(set_(?:input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$}
        if {[regexp $pattern $line -> command delay clock before after]} {
            set line [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $command [expr {$delay + [dict get $figures $clock]}] $clock $before $after]
            incr moved
        }
        if {[regexp {^source |-reference_pin|^set_driving_cell } $line]} {
            error "views: $mode constraints still need another file or a pin: $line"
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $folder/$design.sdc.tmp
    puts "views: $moved port delays of mode $mode at $corner count from the mean clock arrival"
    exit
}

# timing model of one corner
if {$task eq "liberty"} {
    read_spef $folder/$design.spef
    set sdc $folder/${design}_$views(timing_mode)_$corner.sdc
    tee -quiet -variable sdc_log [list read_sdc $sdc]
    puts $sdc_log
    if {[regexp -line {^\[WARNING STA-\d+\].*not found} $sdc_log]} {
        error "$sdc names objects that are not in the design"
    }

    # the scan enable is held in each mode, but the integrating level times its change
    # between shift and capture, so its arcs stay in the model
    unset_case_analysis [get_ports $scan(enable)]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
    exit
}

# abstract with obstructions on the layers that the block wires, and its supply pins on M9 alone
write_abstract_lef -bloat_occupied_layers $folder/$design.lef.tmp
set input [open $folder/$design.lef.tmp]
set output [open $folder/$design.lef w]
set section ""
set keep 1
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obstruction
    } elseif {$section eq "obstruction" && [regexp {^\s*END\s*$} $line]} {
        set section ""
        set keep 1
    } elseif {$section eq "obstruction" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        set keep [expr {$layer in $views(obstruction_layers)}]
    }
    if {$keep} {
        puts $output $line
    }
}
close $input
close $output
file delete $folder/$design.lef.tmp

file copy -force $build/6_final.v $folder/$design.v
file copy -force signoff/$design.limits.toml $folder/$design.limits.toml

# one extraction serves both corners, because the kit has one set of RC rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/$design.spef

set note [open $folder/README.md w]
puts $note "Views of `$design` without the derates, written by `make views` from `$build/6_final.odb`"
puts $note "(finish key $run). `make views` adds the derates to their setup and hold arcs in `$build/views`."
close $note

foreach task {sdc liberty} {
    foreach corner $views(corners) {
        foreach mode [expr {$task eq "sdc" ? $views(modes) : "-"}] {
            set ::env(VIEW_TASK) $task
            set ::env(VIEW_CORNER) $corner
            set ::env(VIEW_MODE) $mode
            exec [info nameofexecutable] -no_init -no_splash -exit flow/views.tcl >@ stdout 2>@ stderr
        }
    }
}
