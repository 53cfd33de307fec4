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

# the tree builder clocks macros from a tree of their own, early against the flops,
# so the SRAM clock pins are taken off their net here and joined to the register tree below
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $common(macro)} {
        continue
    }
    set net ""
    foreach pin $cts(macro_clock_pins) {
        set iterm [$inst findITerm $pin]
        set pin_net [$iterm getNet]
        if {$net ne "" && $pin_net ne $net} {
            error "clock pins of [$inst getName] are on different nets"
        }
        set net $pin_net
        $iterm disconnect
    }
    dict set srams [$inst getName] [$net getName]
}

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

# each SRAM gets its own buffer beside the nearest leaf buffer of its tree,
# so that it is clocked at the level of the flops. The leaves are found before
# any SRAM buffer is added, since that buffer would count as a leaf itself and
# chain every later SRAM onto the first one's net
set leaves_of {}
foreach net_name [lsort -unique [dict values $srams]] {
    dict set leaves_of $net_name [leaf_buffers [$block findNet $net_name]]
}
foreach {name net_name} $srams {
    set inst [$block findInst $name]
    set leaves [dict get $leaves_of $net_name]
    if {[llength $leaves] == 0} {
        error "no leaf buffer under $net_name for $name"
    }
    lassign [[$inst findITerm [lindex $cts(macro_clock_pins) 0]] getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    puts [format "%s: clock from the parent of %s, %.1f um away" $name [$best getName] [expr {double($best_distance) / $dbu}]]
    set loads {}
    foreach pin $cts(macro_clock_pins) {
        [$inst findITerm $pin] connect $parent
        lappend loads [get_pins $name/$pin]
    }

    # the buffer goes outside the halo, on the pin side of the macro
    set box [$inst getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set x [expr {double($pin_x) / $dbu + $side * ($floorplan(macro_halo) + 1.0)}]
    set y [expr {double($pin_y) / $dbu - 1.0}]
    set index [lsearch -exact [dict keys $srams] $name]
    insert_buffer -buffer_cell $cts(macro_buffer) -net [$parent getName] -load_pins $loads \
        -location [list $x $y] -buffer_name clkbuf_sram_$index -net_name clk_sram_$index

    # insert_buffer appends a count to both names
    set net [[$inst findITerm [lindex $cts(macro_clock_pins) 0]] getNet]
    [[$net getFirstOutput] getInst] rename clkbuf_sram_$index
    $net rename clk_sram_$index
}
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

# port budgets now count from the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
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
