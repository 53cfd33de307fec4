source flow/libraries.tcl
source scripts/spare_map.tcl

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

# the spare flops' clock pins are tied low, so check_setup lists exactly those
# as unclocked and nothing else may remain. A spare flop that a metal-only change
# has taken into use (SPARE_MAP) is clocked like any other flop
proc check_constraints {report} {
    tee -quiet -file $report -variable ::setup_checks {check_setup -verbose}
    set used {}
    set map [spare_map_file]
    if {$map ne ""} {
        set used [dict keys [dict get [read_spare_map $map] spares]]
    }
    set spare_flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] && [[$inst getMaster] isSequential] && $name ni $used} {
            lappend spare_flops $name/CLK
        }
    }
    set remaining {}
    set unclocked {}
    set section ""
    foreach line [split $::setup_checks "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^\S} $line]} {
            set section $line
            if {![regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
                lappend remaining $line
            }
        } elseif {[string match "*unclocked register/latch*" $section]} {
            lappend unclocked [string trim $line]
        } else {
            lappend remaining $line
        }
    }
    if {[lsort $unclocked] ne [lsort $spare_flops]} {
        lappend remaining "unclocked pins other than the [llength $spare_flops] spare flops"
    }
    if {[llength $remaining]} {
        puts $::setup_checks
        error "check_setup is not clean, see $report: [lindex $remaining 0]"
    }
}

# the clock gate that drives each SRAM clock pin, as a list of gate, SRAM and pin
proc sram_clock_gates {block} {
    global common cts
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $common(macro)} {
            continue
        }
        foreach pin $cts(macro_clock_pins) {
            set net [[$inst findITerm $pin] getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                error "[$inst getName]/$pin is not driven by a clock gate"
            }
            if {[llength [$net getITerms]] != 2} {
                error "the gate of [$inst getName]/$pin drives other pins too"
            }
            lappend gates [list [$driver getInst] $inst $pin]
        }
    }
    if {[llength $gates] != 16} {
        error "[llength $gates] SRAM clock gates, 16 expected"
    }
    return $gates
}

# spare cells are unclocked and stay off the chains, so every script that sets
# them aside holds their number to what the flow has inserted by then
proc spare_cells {block expected} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] != $expected} {
        error "[llength $cells] cells named spare_*, $expected expected here"
    }
    return $cells
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb.tmp
    file rename -force $build/$name.odb.tmp $build/$name.odb
}
