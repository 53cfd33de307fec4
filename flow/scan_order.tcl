# chains restitched after the clock tree: flops that share a leaf buffer follow each
# other, so that nearly every shift link has no skew to cover with hold buffers.
# Membership and order before the tree come from the placement's chain report.
proc read_chain_report {path} {
    set chains {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$} $line -> index clock in out length]} {
            lappend chains [dict create index $index clock $clock in $in out $out length $length flops {}]
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            set chain [lindex $chains end]
            dict lappend chain flops $name
            lset chains end $chain
        } else {
            close $channel
            error "$path: cannot read '$line'"
        }
    }
    close $channel
    foreach chain $chains {
        if {[llength [dict get $chain flops]] != [dict get $chain length]} {
            error "$path: chain [dict get $chain index] is not complete"
        }
    }
    return $chains
}

# the net that drives a chain's last flop's output toward its scan_out port,
# and the pin or port on it that leads there
proc chain_tail {block port_name} {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set sink $bterm
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "$port_name is not driven by a chain"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list $net $sink]
        }
        if {![string match BUF* $master]} {
            error "$port_name is driven through $master [$inst getName]"
        }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    error "$port_name: no chain flop within 8 buffers"
}

proc output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_[$inst getName]]
        $output connect $net
    }
    return $net
}

# items keep a synchronizer's two stages together, as at the first stitching
proc chain_groups {block flops} {
    global scan
    set groups {}
    for {set position 0} {$position < [llength $flops]} {incr position} {
        set name [lindex $flops $position]
        set members [list [$block findInst $name]]
        if {[string match $scan(first_stage) $name]} {
            incr position
            lappend members [$block findInst [lindex $flops $position]]
        }
        set leaf [[[[lindex $members 0] findITerm CLK] getNet] getFirstOutput]
        set leaf_name [expr {$leaf eq "NULL" ? "port" : [[$leaf getInst] getName]}]
        lassign [[lindex $members 0] getLocation] x y
        dict lappend groups $leaf_name [list $x $y $members]
    }
    return $groups
}

# mean late clock arrival of a leaf group's flops, in ps. The clock tree must be
# built and its clocks propagated
proc group_arrival {items} {
    set sum 0.0
    set count 0
    foreach item $items {
        foreach inst [lindex $item 2] {
            set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
            if {$arrival eq "" || $arrival == 0} {
                error "[$inst getName] has no propagated clock arrival"
            }
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# the order of a column's leaf groups. A shift link between two leaves has no
# common clock path below their branch, so a capture clocked later than its
# launch needs hold delay. The groups therefore run from the latest clock to the
# earliest, in bands of cts(scan_arrival_band) ps; a link within a band is covered by
# the flop's clock-to-output delay. Each band runs up or down the column, the
# other way from the band before it, to keep the links short
proc column_order {column} {
    global cts
    set bands {}
    foreach entry $column {
        dict lappend bands [expr {int(floor([lindex $entry 4] / $cts(scan_arrival_band)))}] $entry
    }
    set ordered {}
    set upward 1
    foreach band [lsort -integer -decreasing [dict keys $bands]] {
        if {$upward} {
            lappend ordered {*}[lsort -integer -index 1 [dict get $bands $band]]
        } else {
            lappend ordered {*}[lsort -integer -decreasing -index 1 [dict get $bands $band]]
        }
        set upward [expr {!$upward}]
    }
    return $ordered
}

# leaf groups into columns of equal flop count, each run up its west half and down
# its east half as before; inside a group the nearest item comes next
proc order_groups {block groups count} {
    set total 0
    set entries {}
    dict for {leaf items} $groups {
        set size 0
        set sum_x 0
        set sum_y 0
        foreach item $items {
            incr size [llength [lindex $item 2]]
            set sum_x [expr {$sum_x + [lindex $item 0]}]
            set sum_y [expr {$sum_y + [lindex $item 1]}]
        }
        incr total $size
        lappend entries [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}] $size $items \
            [group_arrival $items]]
    }

    set columns {}
    set column {}
    set filled 0
    foreach entry [lsort -integer -index 0 $entries] {
        lappend column $entry
        incr filled [lindex $entry 2]
        if {$filled >= round(double([llength $columns] + 1) * $total / $count) && [llength $columns] < $count - 1} {
            lappend columns $column
            set column {}
        }
    }
    lappend columns $column

    set chains {}
    foreach column $columns {
        set chain {}
        set last_x [lindex $column 0 0]
        set last_y 0
        foreach entry [column_order $column] {
            set items [lindex $entry 3]
            while {[llength $items]} {
                set best 0
                set best_distance -1
                for {set index 0} {$index < [llength $items]} {incr index} {
                    lassign [lindex $items $index] x y
                    set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                lassign [lindex $items $best] last_x last_y members
                lappend chain {*}$members
                set items [lreplace $items $best $best]
            }
        }
        lappend chains $chain
    }
    return $chains
}

proc restitch_chains {block report_in report_out} {
    global scan
    set old [read_chain_report $report_in]

    # heads and tails of the chains as placed
    set heads {}
    set tails {}
    set by_clock {}
    foreach chain $old {
        set first [$block findInst [lindex [dict get $chain flops] 0]]
        lappend heads [[$first findITerm SI] getNet]
        lappend tails [chain_tail $block [dict get $chain out]]
        dict lappend by_clock [dict get $chain clock] [dict get $chain index]
    }

    set new {}
    dict for {clock indices} $by_clock {
        set flops {}
        foreach index $indices {
            lappend flops {*}[dict get [lindex $old $index] flops]
        }
        set chains [order_groups $block [chain_groups $block $flops] [llength $indices]]
        foreach index $indices chain $chains {
            dict set new $index $chain
        }
    }

    foreach index [lsort -integer [dict keys $new]] {
        foreach inst [dict get $new $index] {
            [$inst findITerm SI] disconnect
        }
    }
    set channel [open $report_out w]
    foreach index [lsort -integer [dict keys $new]] {
        set chain [dict get $new $index]
        set net [lindex $heads $index]
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            set net [output_net $block $inst]
        }
        lassign [lindex $tails $index] old_tail sink
        $sink disconnect
        $sink connect $net

        set old_chain [lindex $old $index]
        puts $channel "chain $index clock [dict get $old_chain clock] in [dict get $old_chain in] out [dict get $old_chain out] length [llength $chain]"
        foreach inst $chain {
            puts $channel "  [$inst getName]"
        }
    }
    close $channel

    # buffers left on the old links drive nothing now
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] != 1 || [llength [$output getBTerms]] != 0} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set changed 1
        }
    }
    foreach net [$block getNets] {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [string match scan_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}
