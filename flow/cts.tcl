source flow/settings.tcl
source flow/common.tcl
file mkdir $reports

load_design $build/3_place.odb
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts(clock_wire_layer)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# each SRAM clock pin is driven by its own clock gate, which is the pin's leaf
# driver. The tree builder would give those gates a tree of their own, early
# against the flops, so they are taken off the clock net here and joined to the
# register tree below
set gate_nets {}
foreach gate [sram_clock_gates $block] {
    set inst [lindex $gate 0]
    set iterm [$inst findITerm CLK]
    dict set gate_nets [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}

# a gate of a few flops (a density table entry) drives them directly. The tree
# builder puts buffers under each gate all the same, so they are found here and
# taken out below, once the gate has its place in the tree
set small_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $gate_nets [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            incr flops
        }
    }
    if {$flops > 0 && $flops == [llength [$net getITerms]] - 1 && $flops <= $cts(leaf_gate_fanout)} {
        lappend small_gates [$inst getName]
    }
}
puts "cts: [dict size $gate_nets] SRAM gates are leaf drivers, [llength $small_gates] gates of up to $cts(leaf_gate_fanout) flops drive them directly"

clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -repair_clock_nets -apply_ndr none
report_cts -out_file $reports/4_cts_tree.txt

# leaf buffers below a net, through buffers only; a clock gate starts a tree of its own
proc leaf_buffers {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![string match BUF* $master]} {
                    continue
                }
                # the builder's dummy loads drive nothing
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} {
                    continue
                }
                set drives_flops 0
                foreach load [$output getITerms] {
                    if {[[[$load getInst] getMaster] isSequential]} {
                        set drives_flops 1
                        break
                    }
                }
                if {$drives_flops} {
                    lappend leaves $inst
                } else {
                    lappend next $output
                }
            }
        }
        set nets $next
    }
    return $leaves
}

# each SRAM gate is clocked from a few levels above the leaf buffer nearest to it,
# so that its pin, behind the gate's own delay, is clocked with the flops that
# write it. The macro asks for 50 ps of hold on every input, and each ps that
# its clock comes later costs hold buffers on 142 write nets. The leaves are
# found before any gate is joined, since a gate would otherwise count as a leaf
# itself
set leaves_of {}
foreach net_name [lsort -unique [dict values $gate_nets]] {
    dict set leaves_of $net_name [leaf_buffers [$block findNet $net_name]]
}
foreach name [dict keys $gate_nets] {
    set net_name [dict get $gate_nets $name]
    set inst [$block findInst $name]
    set leaves [dict get $leaves_of $net_name]
    if {[llength $leaves] == 0} {
        error "no leaf buffer under $net_name for $name"
    }
    lassign [[$inst findITerm CLK] getAvgXY] found gate_x gate_y
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    for {set level 1} {$level < $cts(sram_gate_levels)} {incr level} {
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "the leaf buffer [$best getName] nearest to $name has no buffer $level levels above it"
        }
        set parent [[[$driver getInst] findITerm A] getNet]
    }
    puts [format "%s: clock from %d levels above %s, %.1f um away" $name $cts(sram_gate_levels) [$best getName] [expr {double($best_distance) / $dbu}]]
    [$inst findITerm CLK] connect $parent
}

# the buffers under each small gate go, and its flops hang on the gate itself
proc buffers_below {net} {
    set buffers {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
            lappend flops $iterm
        } elseif {[string match BUF* [[$load getMaster] getName]]} {
            lappend buffers $load
            # the builder's dummy loads drive nothing
            set output [[$load findITerm Y] getNet]
            if {$output ne "NULL"} {
                lassign [buffers_below $output] more_buffers more_flops
                lappend buffers {*}$more_buffers
                lappend flops {*}$more_flops
            }
        } else {
            error "[$load getName] under a small clock gate is neither a flop nor a buffer"
        }
    }
    return [list $buffers $flops]
}
set removed 0
foreach name $small_gates {
    set gate_net [[[$block findInst $name] findITerm GCLK] getNet]
    lassign [buffers_below $gate_net] buffers flops
    foreach iterm $flops {
        $iterm disconnect
        $iterm connect $gate_net
    }
    foreach buffer [lreverse $buffers] {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
        incr removed
    }
}
puts "cts: $removed clock buffers removed under the small gates"

# the active gate of a density table entry moves onto its shadow gate's net, so
# that the copy between them, with no logic between the flops, has a common
# clock path down to the two gates
set moved 0
foreach name $small_gates {
    set sibling [string map {u_active_gate u_shadow_gate} $name]
    if {$sibling eq $name || $sibling ni $small_gates} {
        continue
    }
    set clock [[$block findInst $name] findITerm CLK]
    set shadow_net [[[$block findInst $sibling] findITerm CLK] getNet]
    if {[$clock getNet] ne $shadow_net} {
        $clock disconnect
        $clock connect $shadow_net
        incr moved
    }
}
puts "cts: $moved active gates moved onto their shadow gate's net"

# the tree builder timed each small gate with the buffers below it, so the gates
# on each leaf net get part of that delay back from a buffer in front of them, or
# their flops would be clocked about 50 ps early at SS and pull the mean clock
# arrival, from which the ports are timed, early with them. Two buffers put them
# 26 ps late (run r17)
set delay_buffers 0
set leaf_nets {}
foreach name $small_gates {
    set clock [[$block findInst $name] findITerm CLK]
    dict lappend leaf_nets [[$clock getNet] getName] $name
}
foreach {net_name names} $leaf_nets {
    set x 0
    set y 0
    foreach name $names {
        lassign [[$block findInst $name] getLocation] gate_x gate_y
        incr x $gate_x
        incr y $gate_y
    }
    set location [list [expr {double($x) / [llength $names] / $dbu}] [expr {double($y) / [llength $names] / $dbu}]]
    set loads [lmap name $names {get_pins $name/CLK}]
    for {set stage 0} {$stage < $cts(small_gate_buffers)} {incr stage} {
        set net [[[[$block findInst [lindex $names 0]] findITerm CLK] getNet] getName]
        insert_buffer -buffer_cell $cts(small_gate_buffer) -net $net -load_pins $loads -location $location \
            -buffer_name clkbuf_gates_$delay_buffers -net_name clk_gates_$delay_buffers
        incr delay_buffers
    }
}
puts "cts: $delay_buffers buffers in front of the small gates on [dict size $leaf_nets] leaf nets"
detailed_placement

# shift links by leaf buffer
source flow/scan_order.tcl
set removed [restitch_chains $block $reports/scan_chains.txt $reports/4_cts_scan_chains.txt]
puts "scan: chains restitched by leaf buffer, $removed buffers of the old links removed"

# every scan flop but the spares is on a chain and clocked
set spare_names [dict create]
foreach inst [spare_cells $block $spares(count)] {
    dict set spare_names [$inst getName] 1
}
set chained [dict create]
foreach chain [read_chain_report $reports/4_cts_scan_chains.txt] {
    foreach name [dict get $chain flops] {
        dict set chained $name 1
    }
}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $spare_names $name]} {
        incr spare_flops
        if {[[$inst findITerm SI] getNet] ne [[$inst findITerm CLK] getNet]} {
            error "spare flop $name is not tied like the others"
        }
    } elseif {![dict exists $chained $name]} {
        error "scan flop $name is on no chain"
    } elseif {[llength [get_property [get_pins $name/CLK] clocks]] != 1} {
        error "scan flop $name is unclocked"
    }
}
puts "scan: $spare_flops spare flops set aside"

# port budgets now count from the tree. The constraints pick the register
# nearest the mean clock arrival as they are read, so the parasitics come first:
# read before them, the pick was 10 ps early at FF (run r17), and the inputs got
# that much more hold delay than sign-off asks for
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
check_constraints $reports/4_check_setup.txt

# setup, then hold at both corners
repair_timing -setup -setup_margin $cts(setup_margin) -max_utilization $cts(max_utilization)
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $cts(max_utilization)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# widely spaced trunk; the nets that drive no register are its branches.
# On ASAP7's RECTONLY layers (M2 to M7) a wide wire meets every normal-width via
# and pin in a non-rectangular shape, so the width is optional (empty: default
# width), and with both settings empty the trunk keeps the default rule
set trunk 0
if {$cts(trunk_width) ne "" || $cts(trunk_spacing) ne ""} {
    set rule {}
    if {$cts(trunk_width) ne ""} {
        lappend rule -width $cts(trunk_width)
    }
    if {$cts(trunk_spacing) ne ""} {
        lappend rule -spacing $cts(trunk_spacing)
    }
    create_ndr -name clock_trunk {*}$rule
    foreach net [sta::find_all_clk_nets] {
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers == 0} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk
        }
    }
}
puts "clock_trunk rule on $trunk nets"

write_stage 4_cts

# insertion delay: late rising arrival at each register and SRAM clock pin
set arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $common(macro)} {
        set kind sram
        set pins $cts(macro_clock_pins)
    } elseif {[string match ICG* [$master getName]]} {
        set kind gate
        set pins {CLK}
    } elseif {[$master isSequential]} {
        set kind flop
        set pins {CLK}
    } else {
        continue
    }
    foreach pin $pins {
        set sta_pin [get_pins [$inst getName]/$pin]
        set clocks [get_property $sta_pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        dict lappend arrivals "[get_name $clocks] $kind" [get_property $sta_pin arrival_max_rise]
    }
}
set file [open $reports/4_cts_clock.txt w]
puts $file [format "%-9s %-5s %6s %8s %8s %8s %8s" clock sinks count min_ps max_ps mean_ps skew_ps]
foreach key [lsort [dict keys $arrivals]] {
    set values [lsort -real [dict get $arrivals $key]]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low [lindex $values 0]
    set high [lindex $values end]
    puts $file [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] \
        $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]]
}
close $file
tee -quiet -append -file $reports/4_cts_clock.txt {report_clock_skew -setup -scenes ss}
tee -quiet -append -file $reports/4_cts_clock.txt {report_clock_latency -scenes ss}

set file $reports/4_cts_timing.txt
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

set file $reports/4_cts_paths.txt
report_checks -path_delay max -scenes ss -group_path_count $cts(worst_paths) -format end > $file
report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $file
report_checks -path_delay min -scenes ff -group_path_count $cts(worst_paths) -format end >> $file
report_checks -path_delay min -scenes ff >> $file

report_design_area > $reports/4_cts_area.txt
tee -quiet -append -file $reports/4_cts_area.txt {report_cell_usage -verbose}
