source flow/settings.tcl
source flow/libraries.tcl

# one corner a session, because with both loaded the fast corner gets slow delays
set corner $::env(VIEW_CORNER)
set from $::env(VIEWS_FROM)
set work $::env(DERATE_WORK)
file mkdir $work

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
read_db $::env(DB)
read_spef $from/$design.spef

# the views' constraints without their port delays, because every arc counts from a
# delay of zero on its own clock, as in the model
set input [open $from/${design}_$views(timing_mode)_$corner.sdc]
set constraints $work/constraints_$corner.sdc
set output [open $constraints w]
set derates {}
while {[gets $input line] >= 0} {
    if {[regexp {^set_(input|output)_delay } $line]} {
        continue
    }
    if {[regexp {^set_timing_derate } $line]} {
        lappend derates $line
    }
    puts $output $line
}
close $input
close $output
if {[llength $derates] == 0} {
    error "derate: $from/${design}_$views(timing_mode)_$corner.sdc sets no derate"
}
set ::clock_tree_built 1
tee -quiet -variable sdc_log [list read_sdc $constraints]
if {[regexp -line {^\[WARNING STA-\d+\].*} $sdc_log warning]} {
    error "$constraints: $warning"
}

# the model keeps the scan enable's arcs
unset_case_analysis [get_ports $scan(enable)]

# clk and ring_clk have no common period in mode func, and no arc crosses them
suppress_message STA 1010

set inputs [all_inputs -no_clocks]
set table [open $work/derates_$corner.tsv w]
puts $table [join {pass port clock kind edge figure arrival margin clock_delay endpoint} \t]

proc ps {seconds} {
    return [format %.4f [expr {$seconds * 1e12}]]
}

# setup is the arrival plus the register's setup less its clock latency, hold the register's
# hold plus its latency less the arrival, each at the worst register for every data edge
proc measure {pass} {
    global inputs table
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock $inputs
        foreach port $inputs {
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay min_max -group_path_count 1]
                foreach end $ends {
                    set arrival [$end data_arrival_time]
                    set margin [$end margin]
                    set latency [$end target_clk_delay]
                    if {[$end min_max] eq "max"} {
                        set kind setup
                        set figure [expr {$arrival + $margin - $latency}]
                    } else {
                        set kind hold
                        set figure [expr {$margin + $latency - $arrival}]
                    }
                    puts $table [join [list $pass [get_full_name $port] [get_name $clock] $kind $edge \
                        [ps $figure] [ps $arrival] [ps $margin] [ps $latency] [get_full_name [$end pin]]] \t]
                }
            }
        }
        unset_input_delay -clock $clock $inputs
    }
}

unset_timing_derate
measure nominal

foreach line $derates {
    eval $line
}
measure derated

# the same at a transition on every input and clock, because the model is written at none
set transition $::env(DERATE_SLEW)
set_input_transition $transition [all_inputs]
unset_timing_derate
measure slewed_nominal
foreach line $derates {
    eval $line
}
measure slewed_derated

# the transitions that sign-off's port driver gives, for comparison with the one above
set file [open constraints/environment.tcl]
set found [regexp -line {^set_driving_cell .*$} [read $file] driver]
close $file
if {!$found} {
    error "derate: constraints/environment.tcl sets no driving cell"
}
eval $driver
foreach port [all_inputs] {
    foreach edge {rise fall} {
        puts $table [join [list driver [get_full_name $port] - transition $edge \
            [format %.4f [get_property $port slew_max_$edge]] - - - -] \t]
    }
}

close $table
puts "derate: [llength $inputs] inputs measured at $corner without and with [llength $derates] derates"
