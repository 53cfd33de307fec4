source flow/settings.tcl
source flow/common.tcl

# DB with SPEF, or DB alone, whose parasitics are then extracted into SPEF_OUT
set database $::env(DB)
set report $::env(REPORT)
load_design $database
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
} else {
    set spef $::env(SPEF_OUT)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
foreach scene {ss ff} {
    read_spef -corner $scene $spef
}
set block [ord::get_db_block]

# pins of the change, from the mapping
set result_pins {}
set chain_pins {}
set spare_flop ""
set channel [open $::env(SPARE_MAP)]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        rewire {
            lassign $fields kind inst pin old new
            if {$pin eq "D"} {
                lappend result_pins $inst/D
            } elseif {$pin eq "SI"} {
                set follower $inst
            }
        }
        spare {
            if {[string match "*SI=*" [lindex $fields 3]]} {
                set spare_flop [lindex $fields 1]
                foreach pair [split [lindex $fields 3] " "] {
                    if {[string match SI=* $pair]} {
                        set link [string range $pair 3 end]
                    }
                }
            }
        }
    }
}
close $channel

# the chain flop ahead of the spare flop drives the link that it took over
set leader ""
set link_net [$block findNet $link]
foreach iterm [$link_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        while {![[$driver getMaster] isSequential]} {
            set driver [[[$driver findITerm A] getNet] getDriver]
            if {$driver eq "NULL"} {
                break
            }
            set driver [$driver getInst]
        }
        set leader [$driver getName]
    }
}
set spare_used 0
set spare_inst [$block findInst $spare_flop]
if {$spare_inst ne "NULL"} {
    set spare_d [[$spare_inst findITerm D] getNet]
    set spare_used [expr {$spare_d ne "NULL" && ![string match spare_*_low [$spare_d getName]]}]
}

proc path_line {label args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        return [format "%-44s no path" $label]
    }
    set path [lindex $paths 0]
    return [format "%-44s %8.1f ps  %s" $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

set lines {}
lappend lines [format "%-44s %8.1f ps" "worst setup, ss" [expr {[sta::worst_slack_cmd max] * 1e12}]]
lappend lines [format "%-44s %8.1f ps" "worst hold, ff and ss" [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach pin $result_pins {
    lappend lines [path_line "setup into $pin, ss" -to [get_pins $pin] -path_delay max -scenes ss]
    lappend lines [path_line "hold into $pin, ff" -to [get_pins $pin] -path_delay min -scenes ff]
}
if {$spare_used} {
    lappend lines [path_line "setup into $spare_flop/D, ss" -to [get_pins $spare_flop/D] -path_delay max -scenes ss]
    lappend lines [path_line "hold into $spare_flop/D, ff" -to [get_pins $spare_flop/D] -path_delay min -scenes ff]
    lappend lines [path_line "shift $leader to $spare_flop, ff" -from [get_pins $leader/CLK] -to [get_pins $spare_flop/SI] -path_delay min -scenes ff]
    lappend lines [path_line "shift $spare_flop to $follower, ff" -from [get_pins $spare_flop/CLK] -to [get_pins $follower/SI] -path_delay min -scenes ff]
} else {
    lappend lines [path_line "shift $leader to $follower, ff" -from [get_pins $leader/CLK] -to [get_pins $follower/SI] -path_delay min -scenes ff]
}

# clock arrival at the sinks of the change, from the launch clock path
proc clock_arrival {inst} {
    set pin [get_pins $inst/CLK]
    tee -quiet -variable ::clock_report [list report_checks -from $pin -path_delay max -scenes ss \
        -format full_clock_expanded -group_path_count 1]
    set name [get_full_name $pin]
    foreach line [split $::clock_report \n] {
        set words [regexp -inline -all {\S+} $line]
        if {[lsearch -exact $words $name] == 3} {
            return [lindex $words 1]
        }
    }
    error "no clock arrival at $name in the report"
}
foreach inst [list $leader $follower $spare_flop {*}[lmap pin $result_pins {file dirname $pin}]] {
    if {$inst eq $spare_flop && !$spare_used} {
        continue
    }
    lappend lines [format "%-44s %8.1f ps" "clock arrival at $inst, ss" [clock_arrival $inst]]
}

set output [open $report w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
foreach {delay scene} {max ss min ff} {
    report_checks -path_delay $delay -scenes $scene -to [lmap pin $result_pins {get_pins $pin}] -format full_clock_expanded > $report.$delay.txt
}
