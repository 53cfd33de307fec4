source flow/libraries.tcl

proc read_libraries {} {
    global common platform
    source $platform/liberty_suppressions.tcl
    read_lef $common(tech_lef)
    foreach lef $common(cell_lefs) {
        read_lef $lef
    }
    read_lef $common(macro_lef)

    # the macro has a typical view only, so both corners read it
    define_corners ss ff
    foreach corner {ss ff} {
        foreach lib [liberty_files $common(vts) [string toupper $corner]] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $common(macro_lib)

        # the port driver of the constraints is a regular-Vt buffer; having no LEF
        # here, those cells are never used
        read_liberty -corner $corner [liberty_files R [string toupper $corner] INVBUF]
    }
}

proc load_design {odb} {
    global common
    set_thread_count $common(threads)
    read_libraries
    read_db $odb
}

proc read_constraints {} {
    global common
    set sdc $::env(FLOW_SDC)
    tee -quiet -variable ::sdc_log [list read_sdc $sdc]
    puts $::sdc_log
    set misses [regexp -all -line {^\[WARNING STA-\d+\].*not found} $::sdc_log]
    if {$misses > 0} {
        error "$sdc: $misses object(s) in the constraints match nothing"
    }

    # typical-only macro view gets a wider derate than the cells
    set macro_cells [get_lib_cells */$common(macro)]
    set_timing_derate -cell_delay -early 0.90 $macro_cells
    set_timing_derate -cell_delay -late 1.10 $macro_cells
}

proc check_constraints {report} {
    tee -quiet -file $report -variable ::setup_checks {check_setup -verbose}
    if {[string trim $::setup_checks] ne ""} {
        puts $::setup_checks
        error "check_setup is not clean, see $report"
    }
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb.tmp
    file rename -force $build/$name.odb.tmp $build/$name.odb
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            error "no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc place_io_pins {} {
    global floorplan

    # clock and reset at the middle of the south edge
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set pitch 0.048
    set offset 0.012
    set x [expr {round(($middle - $offset) / $pitch) * $pitch + $offset}]
    place_pin -pin_name clk -layer M5 -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name rst_n -layer M5 -location [list [expr {$x + 20 * $pitch}] 0] -force_to_die_boundary

    set sides {
        left   {cell_front_* cell_back_* seed_*}
        right  {result_*}
        top    {ring_*}
        bottom {scan_*}
    }
    set assigned {clk rst_n}
    foreach {side patterns} $sides {
        set names [port_names $patterns]
        set_io_pin_constraint -pin_names $names -region $side:*
        lappend assigned {*}$names
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $assigned} {
            error "port [$bterm getName] has no edge"
        }
    }

    place_pins -hor_layers $floorplan(pin_layers_horizontal) -ver_layers $floorplan(pin_layers_vertical) \
        -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}
