source flow/settings.tcl
source flow/common.tcl
file mkdir $reports

load_design $build/2_3_scan.odb
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $place(clock_wire_layer)

# the pins are fixed by the frame
global_placement -timing_driven -routability_driven -density $place(density)

set block [ord::get_db_block]

# spares come in at the placement stage, after this stitching
spare_cells $block 0

proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# scan flops by clock; a synchronizer's first stage always shifts straight
# into its second, so no chain ends on it or feeds anything else from it
set domains {}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {$port ni [list clk $scan(ring_clock)]} {
            error "scan flop [$inst getName] is clocked from '$port'"
        }
        dict lappend domains $port $inst
        dict set flops [$inst getName] $inst
    }
}

# the second stage is found by its D input, because flattening names it
# after the net that it drives
proc next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    return $load
                }
                if {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
                    lappend next_nets [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $next_nets
    }
    return ""
}

set seconds {}
foreach name [dict keys $flops] {
    if {[string match $scan(first_stage) $name]} {
        set second [next_stage [dict get $flops $name]]
        if {$second eq ""} {
            error "synchronizer stage $name feeds no second stage"
        }
        dict set seconds $name $second
    }
}
set followers [dict values $seconds]

proc chain_items {insts seconds followers} {
    set items {}
    foreach inst $insts {
        if {$inst in $followers} {
            continue
        }
        lassign [$inst getLocation] x y
        set members [list $inst]
        if {[dict exists $seconds [$inst getName]]} {
            lappend members [dict get $seconds [$inst getName]]
        }
        lappend items [list $x $y $members]
    }
    return $items
}

# columns of equal length across the core, each running up its west half
# and down its east half, so both ends are near the scan pins on the south edge
proc order_chains {items count} {
    set total 0
    foreach item $items {
        incr total [llength [lindex $item 2]]
    }
    set columns {}
    set column {}
    set filled 0
    foreach item [lsort -integer -index 0 $items] {
        lappend column $item
        incr filled [llength [lindex $item 2]]
        if {$filled >= round(double([llength $columns] + 1) * $total / $count) && [llength $columns] < $count - 1} {
            lappend columns $column
            set column {}
        }
    }
    lappend columns $column

    set chains {}
    foreach column $columns {
        set half [expr {[llength $column] / 2}]
        set west [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 1 [lrange $column $half end]]
        set chain {}
        foreach item [concat $west $east] {
            lappend chain {*}[lindex $item 2]
        }
        lappend chains $chain
    }
    return $chains
}

proc remove_constant_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
            error "scan output net [$net getName] is driven by [$inst getName]"
        }
        set input [$inst findITerm A]
        set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$source ne "NULL" && [llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0} {
            remove_constant_driver $source
            odb::dbNet_destroy $source
        }
    }
}

set chains [order_chains [chain_items [dict get $domains clk] $seconds $followers] $scan(core_chains)]
lappend chains {*}[order_chains [chain_items [dict get $domains $scan(ring_clock)] $seconds $followers] 1]
if {[llength $chains] != $scan(chains)} {
    error "[llength $chains] chains built, $scan(chains) expected"
}

# stitch from scan_in to scan_out, replacing the RTL's tie on the outputs
set report [open $reports/scan_chains.txt w]
for {set index 0} {$index < $scan(chains)} {incr index} {
    set chain [lindex $chains $index]
    set net [[$block findBTerm $scan(in)\[$index\]] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_[$inst getName]]
            $output connect $net
        }
    }
    set out_port [$block findBTerm $scan(out)\[$index\]]
    set tie_net [$out_port getNet]
    $out_port disconnect
    remove_constant_driver $tie_net
    odb::dbNet_destroy $tie_net
    $out_port connect $net

    set clock [expr {$index < $scan(core_chains) ? "clk" : $scan(ring_clock)}]
    puts $report "chain $index clock $clock in $scan(in)\[$index\] out $scan(out)\[$index\] length [llength $chain]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
}
close $report

check_constraints $reports/3_1_check_setup.txt
write_stage 3_1_global_place
