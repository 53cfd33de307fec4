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

# port budgets now count from the tree. The constraints pick the register
# nearest the mean clock arrival as they are read, so the parasitics come first:
# read before them, the pick was 10 ps early at FF (run r17), and the inputs got
# that much more hold delay than sign-off asks for. The shift links below are
# ordered by these arrivals too
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# The inputs are timed from the mean clock arrival with a hold budget of 0 ps,
# and the SRAMs ask for 50 ps of hold on their write inputs. The registers of the
# input ports, and the registers that copy them with no logic between (the SRAM
# write data, the stored seed), hang on a branch of their own that is tapped
# from the register tree's trunk, so that they are clocked cts(early_offset) ps
# from the mean arrival at SS. The SRAM write gates are tapped from the trunk
# as well, cts(sram_write_offset) ps from that branch, so that the chain from
# the input ports through both registers to the SRAM write inputs keeps its
# skew where the flops' clock-to-output delay covers it (run r18)

# flops whose D pin a net reaches through buffers and inverters only
proc flops_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[flops_behind [$output getNet]]
                }
            }
        }
    }
    return $found
}

# the nets from the clock port down to a pin, through buffers only; empty when a
# clock gate stands between
proc clock_path {iterm} {
    set nets {}
    while {1} {
        set net [$iterm getNet]
        set nets [linsert $nets 0 $net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $nets
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return {}
        }
        set iterm [$inst findITerm A]
    }
}

# late rising arrival at SS, in ps, averaged over pins
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# instances split at the median of their wider extent until each part has at
# most size members
proc split_by_place {insts size} {
    if {[llength $insts] <= $size} {
        return [list $insts]
    }
    set points {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend points [list $x $y $inst]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $index $points]
    set half [expr {[llength $points] / 2}]
    set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
    set high [lmap point [lrange $points $half end] {lindex $point 2}]
    return [concat [split_by_place $low $size] [split_by_place $high $size]]
}

proc centroid {insts} {
    global dbu
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {double($x) / [llength $insts] / $dbu}] [expr {double($y) / [llength $insts] / $dbu}]]
}

# buffers in front of groups of pins on one net, each at its group's centroid
proc buffer_groups {net_name groups cell prefix} {
    set buffers {}
    set index 0
    foreach group $groups {
        set loads [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set name ${prefix}_$index
        set made [insert_buffer -buffer_cell $cell -net $net_name -load_pins $loads \
            -location [centroid [lmap iterm $group {$iterm getInst}]] -buffer_name $name -net_name ${name}_net]
        lappend buffers [[ord::get_db_block] findInst [get_full_name $made]]
        incr index
    }
    return $buffers
}

# a tree of leaf, branch, hub and root buffers under the clock pins of insts, all
# on the net tap_name to begin with; returns the root. The hub stands at the
# centre of the branch buffers, so that the root's long wire from the trunk has
# one load and shifts every branch alike: with the root driving the branches
# from beside its tap, they were 75 ps apart (run r19)
proc build_branch {insts pin tap_name leaf_size branch_size prefix} {
    global cts
    set clock_pins [lmap inst $insts {$inst findITerm $pin}]
    set by_inst {}
    foreach inst $insts iterm $clock_pins {
        dict set by_inst [$inst getName] $iterm
    }
    set groups {}
    foreach part [split_by_place $insts $leaf_size] {
        lappend groups [lmap inst $part {dict get $by_inst [$inst getName]}]
    }
    set leaves [buffer_groups $tap_name $groups $cts(early_leaf_buffer) ${prefix}_leaf]
    set groups {}
    foreach part [split_by_place $leaves $branch_size] {
        lappend groups [lmap inst $part {$inst findITerm A}]
    }
    set branches [buffer_groups $tap_name $groups $cts(early_branch_buffer) ${prefix}_branch]
    set hub [lindex [buffer_groups $tap_name [list [lmap inst $branches {$inst findITerm A}]] \
        $cts(early_hub_buffer) ${prefix}_hub] 0]
    set root [lindex [buffer_groups $tap_name [list [list [$hub findITerm A]]] \
        [lindex $cts(early_root_buffers) 0] ${prefix}_root] 0]
    return $root
}

# a root stands beside the driver of the trunk net that it taps, so that the
# trunk carries only its input pin and the long wire is the root's own
proc place_beside_driver {root net} {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    $root setLocation $x $y
}

# the root's input moves along the candidate nets, and the root takes each of
# the cells cts(early_root_buffers), until the arrival at the pins comes nearest
# the target; returns that arrival. The trunk's taps lie up to 44 ps apart
# (run r19), and a smaller root fills the gap between two of them
proc choose_tap {root candidates pins target label} {
    global cts
    set best ""
    set input [$root findITerm A]
    set db [ord::get_db]
    foreach net $candidates {
        $input disconnect
        $input connect $net
        place_beside_driver $root $net
        foreach cell $cts(early_root_buffers) {
            $root swapMaster [$db findMaster $cell]
            estimate_parasitics -placement
            set arrival [mean_arrival $pins]
            puts [format "%s: tap %s with %s gives %.1f ps, target %.1f" $label [$net getName] $cell $arrival $target]
            if {$best eq "" || abs($arrival - $target) < $best_error} {
                set best [list $net $cell]
                set best_error [expr {abs($arrival - $target)}]
                set best_arrival $arrival
            }
        }
    }
    lassign $best net cell
    $input disconnect
    $input connect $net
    place_beside_driver $root $net
    $root swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    puts [format "%s: tapped from %s with %s, %.1f ps against %.1f" $label [$net getName] $cell $best_arrival $target]
    return $best_arrival
}

if {$cts(early_offset) ne ""} {
    # every register clock pin, for the mean arrival
    set register_pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master getName] eq $common(macro) || [string match ICG* [$master getName]]} {
            continue
        }
        set sta_pin [get_pins [$inst getName]/CLK]
        if {[llength [get_property $sta_pin clocks]] == 1} {
            lappend register_pins $sta_pin
        }
    }
    set mean [mean_arrival $register_pins]

    # port registers and their copies
    set port_flops {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        foreach pattern $cts(early_ports) {
            if {[string match $pattern [$bterm getName]]} {
                lappend port_flops {*}[flops_behind [$bterm getNet]]
                break
            }
        }
    }
    set early [dict create]
    foreach inst $port_flops {
        dict set early [$inst getName] $inst
    }
    set copies 0
    foreach inst $port_flops {
        foreach output {Q QN} {
            set iterm [$inst findITerm $output]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach copy [flops_behind [$iterm getNet]] {
                if {![dict exists $early [$copy getName]]} {
                    dict set early [$copy getName] $copy
                    incr copies
                }
            }
        }
    }
    set flops [dict values $early]
    set path [clock_path [[lindex $flops 0] findITerm CLK]]
    foreach inst $flops {
        if {[clock_path [$inst findITerm CLK]] eq {}} {
            error "[$inst getName] is behind a clock gate and cannot join the early branch"
        }
    }
    puts "cts: [llength $port_flops] port registers and $copies copies on an early branch"

    # the candidate taps: the trunk from below the port down to its first fork
    set candidates {}
    foreach net [lrange $path 1 end] {
        lappend candidates $net
        if {[llength [$net getITerms]] > 2} {
            break
        }
    }

    # off their leaves, and leaves left with no load go
    set tap [lindex $path 1]
    foreach inst $flops {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $tap
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf_* [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] != 1 || [llength [$output getBTerms]] != 0} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set changed 1
        }
    }
    estimate_parasitics -placement
    set root [build_branch $flops CLK [$tap getName] $cts(cluster_size) $cts(early_branch_fanout) clkbuf_early]
    set pins [lmap inst $flops {get_pins [$inst getName]/CLK}]
    set early_arrival [choose_tap $root $candidates $pins [expr {$mean + $cts(early_offset)}] "early branch"]

    # the SRAM write gates
    set write_gates {}
    foreach gate [sram_clock_gates $block] {
        if {[lindex $gate 2] eq "wclk"} {
            lappend write_gates [lindex $gate 0]
        }
    }
    foreach inst $write_gates {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $tap
    }
    estimate_parasitics -placement
    set groups {}
    foreach part [split_by_place $write_gates $cts(sram_write_fanout)] {
        lappend groups [lmap inst $part {$inst findITerm CLK}]
    }
    set drivers [buffer_groups [$tap getName] $groups $cts(early_branch_buffer) clkbuf_sram_write]
    set root [lindex [buffer_groups [$tap getName] [list [lmap inst $drivers {$inst findITerm A}]] \
        [lindex $cts(early_root_buffers) 0] clkbuf_sram_write_root] 0]
    set sram_pins {}
    foreach gate [sram_clock_gates $block] {
        if {[lindex $gate 2] eq "wclk"} {
            lappend sram_pins [get_pins [[lindex $gate 1] getName]/wclk]
        }
    }
    choose_tap $root $candidates $sram_pins [expr {$early_arrival + $cts(sram_write_offset)}] "SRAM write gates"
    puts [format "cts: mean arrival %.1f ps at SS, early branch %.1f" [mean_arrival $register_pins] $early_arrival]
    detailed_placement
    estimate_parasitics -placement
}

# shift links by leaf buffer, from the latest leaves to the earliest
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

# the new shift links get their parasitics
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
