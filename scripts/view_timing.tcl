source flow/settings.tcl
source flow/libraries.tcl
set corner $::env(CORNER)
set sdc $::env(SDC)
set output [open $::env(OUTPUT) w]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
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
read_db $::env(DB)
read_spef $::env(SPEF)

# the port delays are left out, because each arc is timed from its own port with none
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set constraints $::env(WORK)/constraints_$corner.sdc
set file [open $constraints w]
set derates {}
foreach line $lines {
    if {[regexp {^set_(input|output)_delay } $line]} {
        continue
    }
    if {[regexp {^set_timing_derate } $line]} {
        lappend derates $line
    }
    puts $file $line
}
close $file
set ::clock_tree_built 1
tee -quiet -variable sdc_log [list read_sdc $constraints]
if {[regexp -line {^\[WARNING STA-\d+\].*} $sdc_log warning]} {
    error "$sdc: $warning"
}

source /opt/signoff/sdc.tcl
foreach clock [all_clocks] {
    puts $output "mean\t[get_name $clock]\t[mean_clock_arrival [get_name $clock]]"
}

# the views keep the scan enable's arcs
unset_case_analysis [get_ports $scan(enable)]

# clk and ring_clk have no common period in mode func, and no arc here crosses them
suppress_message STA 1010

set arcs {}
set file [open $::env(ARCS)]
while {[gets $file line] >= 0} {
    lassign $line direction port clock
    dict lappend arcs $clock [list $direction $port]
}
close $file

proc ps {seconds} {
    return [format %.4f [expr {$seconds * 1e12}]]
}

foreach pass {nominal ocv} {
    foreach line $derates {
        if {$pass eq "nominal"} {
            regsub {(-early|-late) [0-9.]+} $line {\1 1.0} line
        }
        eval $line
    }
    dict for {clock ports} $arcs {
        set inputs {}
        set outputs {}
        foreach arc $ports {
            lassign $arc direction port
            if {$direction eq "input"} {
                lappend inputs [get_ports $port]
            } else {
                lappend outputs [get_ports $port]
            }
        }
        if {[llength $inputs]} {
            set_input_delay 0 -clock $clock $inputs
        }
        if {[llength $outputs]} {
            set_output_delay 0 -clock $clock $outputs
        }
        foreach arc $ports {
            lassign $arc direction port
            foreach edge {rise fall} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                        -path_delay min_max -group_path_count 1]
                } else {
                    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
                        -path_delay min_max -group_path_count 1]
                }
                foreach end $ends {
                    set side [$end min_max]
                    set arrival [$end data_arrival_time]
                    if {$direction eq "output"} {
                        set kind [expr {$side eq "max" ? "late" : "early"}]
                        set figure $arrival
                    } elseif {$side eq "max"} {
                        set kind setup
                        set figure [expr {$arrival + [$end margin] - [$end target_clk_delay]}]
                    } else {
                        set kind hold
                        set figure [expr {[$end margin] + [$end target_clk_delay] - $arrival}]
                    }
                    set endpoint [get_full_name [$end pin]]
                    puts $output [join [list $pass $port $clock $kind $edge [ps $figure] $endpoint] \t]

                    # the wire from the port's driver to the pin, which the model leaves out
                    if {$kind eq "late"} {
                        set driver [lindex [[$end path] pins] 1]
                        set wire [expr {[ps $arrival] - [get_property $driver arrival_max_$edge]}]
                        puts $output [join [list $pass $port $clock wire $edge [format %.4f $wire] [get_full_name $driver]] \t]
                    }
                }
            }
        }
        if {[llength $inputs]} {
            unset_input_delay -clock $clock $inputs
        }
        if {[llength $outputs]} {
            unset_output_delay -clock $clock $outputs
        }
    }
}
close $output
