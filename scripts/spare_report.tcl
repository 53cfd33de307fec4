foreach name {SPARE_DB SPARE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL read: $name is not set"
        puts "spare report: FAIL, nothing read"
        exit 1
    }
}
set database $::env(SPARE_DB)
set report $::env(SPARE_REPORT)

# a report left from an earlier run must never stand for this one
file mkdir [file dirname $report]
file delete -force $report

proc give_up {text} {
    global report
    set lines [list "FAIL read: $text" "spare report: FAIL, the report could not be made"]
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    exit 1
}

set failures {}
proc fail {text} {
    lappend ::failures "FAIL $text"
}

# flow settings
set settings flow/settings.tcl
if {![file readable $settings]} {
    give_up "no $settings"
}
if {[catch {source $settings} message]} {
    give_up "$settings: $message"
}
foreach key {rows vt tie grid count} {
    if {![info exists spares($key)]} {
        give_up "$settings sets no spares($key)"
    }
}
set planned {}
foreach row $spares(rows) {
    foreach {cell count} $row {
        if {$cell ne $spares(tie)} {
            dict incr planned $cell $count
        }
    }
}
set cluster_size [tcl::mathop::+ {*}[dict values $planned]]
if {$cluster_size == 0 || $spares(count) % $cluster_size != 0} {
    give_up "spares(count) $spares(count) is no whole number of clusters of $cluster_size spares"
}
set planned_clusters [expr {$spares(count) / $cluster_size}]
lassign $spares(grid) grid_columns grid_rows
set tie_master ${spares(tie)}_ASAP7_75t_$spares(vt)

# spares in use by a metal-only change
source [file join [file dirname [info script]] spare_map.tcl]
set map_file [spare_map_file]
set mapped {}
set rewires {}
if {$map_file ne ""} {
    if {[catch {read_spare_map $map_file} map]} {
        give_up "SPARE_MAP $map"
    }
    set mapped [dict get $map spares]
    set rewires [dict get $map rewires]
}

# database
if {![file readable $database]} {
    give_up "no $database"
}
if {[catch {read_db $database} message]} {
    give_up "$database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# spares, tie cells and the standard cells that the distances are taken from
set spare_cells {}
set ties {}
set logic {}
set unplaced 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare_(c[0-9]+)_(.+)_([0-9]+)$} $name -> cluster cell]} {
        lappend spare_cells [list $inst $cluster $cell]
        continue
    }
    if {[string match spare_* $name]} {
        fail "$name: name is not spare_cNN_CELL_k"
        continue
    }
    if {[regexp {^tie_spare_(c[0-9]+)$} $name -> cluster]} {
        dict lappend ties $cluster $inst
        continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    lappend logic $inst
}
set spare_count [llength $spare_cells]
if {$spare_count != $spares(count)} {
    fail "spare count: $spare_count cells named spare_*, spares(count) is $spares(count)"
}

# a supply pin must be on a supply net of its own kind
proc supply_pin {name iterm} {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
        return 0
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "$name pin [[$iterm getMTerm] getName]: supply pin on no net"
    } elseif {[$net getSigType] ne $type} {
        fail "$name pin [[$iterm getMTerm] getName]: supply pin on [$net getSigType] net [$net getName]"
    }
    return 1
}

# clusters, each with the tie cells that drive its net
set clusters {}
foreach entry $spare_cells {
    lassign $entry inst cluster cell
    dict lappend clusters $cluster $inst
}
foreach cluster [dict keys $ties] {
    if {![dict exists $clusters $cluster]} {
        dict set clusters $cluster {}
    }
}
set clusters [dict create {*}[lsort -stride 2 -index 0 $clusters]]
if {[dict size $clusters] != $planned_clusters} {
    fail "cluster count: [dict size $clusters] clusters, $planned_clusters planned ($spares(count) spares of $cluster_size)"
}

set cluster_rows {}
set centres {}
dict for {cluster members} $clusters {
    set tie_net [$block findNet spare_${cluster}_low]
    set drivers {}
    if {[dict exists $ties $cluster]} {
        set drivers [dict get $ties $cluster]
    }
    set loads 0
    if {$tie_net eq "NULL"} {
        fail "cluster $cluster: no tie net spare_${cluster}_low"
    } else {
        foreach bterm [$tie_net getBTerms] {
            fail "port [$bterm getName]: on tie net spare_${cluster}_low"
        }
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$inst ni $drivers} {
                    lappend drivers $inst
                }
                if {![$tie_net isDoNotTouch]} {
                    fail "[$inst getName] pin $pin: tie net spare_${cluster}_low has no dont_touch"
                }
                continue
            }
            incr loads
            # spare pins are judged with their own cell below
            if {![regexp {^spare_(c[0-9]+)_} [$inst getName]]} {
                fail "[$inst getName] pin $pin: on tie net spare_${cluster}_low of cluster $cluster"
            }
        }
    }

    if {$tie_net ne "NULL" && ![$tie_net isDoNotTouch] && [$tie_net getFirstOutput] eq "NULL"} {
        fail "spare_${cluster}_low: tie net has no driver and no dont_touch"
    }
    if {[llength $drivers] != 1} {
        set names [lmap inst $drivers {$inst getName}]
        fail "cluster $cluster: [llength $drivers] tie cells[expr {[llength $names] ? " ([join $names { }])" : ""}]"
    }
    foreach tie $drivers {
        set name [$tie getName]
        if {$name ne "tie_spare_$cluster"} {
            fail "$name: drives tie net spare_${cluster}_low"
            continue
        }
        if {[[$tie getMaster] getName] ne $tie_master} {
            fail "$name: master [[$tie getMaster] getName], $tie_master planned"
        }
        if {![$tie isDoNotTouch]} {
            fail "$name: tie cell has no dont_touch"
        }
        if {[$tie getPlacementStatus] ni {FIRM LOCKED}} {
            fail "$name: placement status [$tie getPlacementStatus], not fixed"
        }
        foreach iterm [$tie getITerms] {
            if {[supply_pin $name $iterm]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
                    fail "$name pin [[$iterm getMTerm] getName]: not on tie net spare_${cluster}_low"
                }
            }
        }
    }

    # composition, and the centre of the box around the cluster's cells
    set held {}
    set xs {}
    set ys {}
    foreach inst [concat $members $drivers] {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach inst $members {
        regexp {^spare_c[0-9]+_(.+)_[0-9]+$} [$inst getName] -> cell
        dict incr held $cell
    }
    dict for {cell count} $planned {
        set found [expr {[dict exists $held $cell] ? [dict get $held $cell] : 0}]
        if {$found != $count} {
            fail "cluster $cluster: $found $cell, $count planned"
        }
    }
    if {[llength $xs] > 0} {
        set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        dict set centres $cluster [list $centre_x $centre_y]
        lappend cluster_rows [format "%-8s %9s %9s %6d %-14s %5d" $cluster [um $centre_x] [um $centre_y] \
            [llength $members] [join [lmap inst $drivers {$inst getName}] ,] $loads]
    }
}

# place, pins and rules of every spare
set spare_rows {}
set used_rows {}
foreach entry [lsort -dictionary -index 0 [lmap entry $spare_cells {list [[lindex $entry 0] getName] {*}$entry}]] {
    lassign $entry name inst cluster cell
    set master [$inst getMaster]
    if {[$master getName] ne "${cell}_ASAP7_75t_$spares(vt)"} {
        fail "$name: master [$master getName], ${cell}_ASAP7_75t_$spares(vt) by its name"
    }
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
        fail "$name: placement status $status, not fixed"
    }
    set flop [$master isSequential]
    set touch [$inst isDoNotTouch]
    set pins {}

    # a used spare has exactly the nets of its mapping, and a used gate's dont_touch is the
    # change's choice. A flop never carries one, since it would stop the tree builder.
    if {[dict exists $mapped $name]} {
        if {$flop && $touch} {
            fail "$name: flop with dont_touch"
        }
        set role [dict get $mapped $name role]
        set listed [dict get $mapped $name pins]
        set tied 1
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
            lappend pins $pin=$net_name
            if {[supply_pin $name $iterm]} {
                continue
            }
            if {[$iterm isOutputSignal] ? $net ne "NULL" : $net_name ne "spare_${cluster}_low"} {
                set tied 0
            }
            if {![dict exists $listed $pin]} {
                fail "$name pin $pin: on net $net_name, not listed in $map_file"
                continue
            }
            set wanted [dict get $listed $pin]
            if {$net_name ne $wanted} {
                fail "$name pin $pin: on net $net_name, $map_file has $wanted"
            }
            if {[regexp {^spare_c[0-9]+_low$} $wanted]
                    && ([$iterm isOutputSignal] || $wanted ne "spare_${cluster}_low")} {
                fail "$name pin $pin: mapped to tie net $wanted, but only an input may stay on its own cluster's tie net"
            }
        }
        dict for {pin wanted} $listed {
            if {[$inst findITerm $pin] eq "NULL"} {
                fail "$name pin $pin: listed in $map_file, [$master getName] has no such pin"
            }
        }
        if {$tied} {
            fail "$name: mapped as $role in $map_file, still tied and open"
        }
        lappend used_rows [format "%-8s %-22s %s" $cluster $name $role]
    } else {
        if {$flop && $touch} {
            fail "$name: flop with dont_touch"
        } elseif {!$flop && !$touch} {
            fail "$name: gate without dont_touch"
        }

        set in_use ""
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
            lappend pins $pin=$net_name
            if {[supply_pin $name $iterm]} {
                continue
            }
            switch [$mterm getIoType] {
                OUTPUT {
                    if {$net ne "NULL"} {
                        fail "$name pin $pin: output on net $net_name"
                        if {$in_use eq ""} {
                            set in_use "pin $pin on net $net_name"
                        }
                    }
                }
                INPUT {
                    if {$net_name ne "spare_${cluster}_low"} {
                        fail "$name pin $pin: input on net $net_name, not spare_${cluster}_low"
                        if {$in_use eq ""} {
                            set in_use "pin $pin on net $net_name"
                        }
                    }
                }
                default {
                    fail "$name pin $pin: direction [$mterm getIoType]"
                }
            }
        }
        if {$map_file ne "" && $in_use ne ""} {
            fail "$name: in use ($in_use), not in $map_file"
        }
    }
    set location [$inst getLocation]
    lappend spare_rows [format "%-22s %-20s %9s %9s %-3s %-6s %-3s %s" $name [$master getName] \
        [um [lindex $location 0]] [um [lindex $location 1]] [$inst getOrient] $status \
        [expr {$touch ? "yes" : "no"}] [join [lsort $pins] { }]]
}
dict for {cluster drivers} $ties {
    foreach tie $drivers {
        set pins [lmap iterm [$tie getITerms] {
            set net [$iterm getNet]
            format %s=%s [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]
        }]
        set location [$tie getLocation]
        lappend spare_rows [format "%-22s %-20s %9s %9s %-3s %-6s %-3s %s" [$tie getName] \
            [[$tie getMaster] getName] [um [lindex $location 0]] [um [lindex $location 1]] \
            [$tie getOrient] [$tie getPlacementStatus] [expr {[$tie isDoNotTouch] ? "yes" : "no"}] \
            [join [lsort $pins] { }]]
    }
}

# mapped spares and rewired pins of working cells
set spare_names [lmap entry $spare_cells {[lindex $entry 0] getName}]
set absent {}
dict for {name entry} $mapped {
    if {$name ni $spare_names} {
        lappend absent "$name (line [dict get $entry line])"
    }
}
if {[llength $absent]} {
    fail "spare map: [llength $absent] of [dict size $mapped] spares of $map_file are not in the database, [lindex $absent 0] first, so the new nets are not checked"
}
set rewire_rows {}
foreach rewire $rewires {
    lassign $rewire inst_name pin old_name new_name line
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "$inst_name: rewired in $map_file (line $line), not in the database"
        continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$inst_name pin $pin: rewired in $map_file (line $line), [[$inst getMaster] getName] has no such pin"
        continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
    if {$net_name eq $old_name} {
        fail "$inst_name pin $pin: still on net $old_name, which $map_file moves to $new_name"
    } elseif {$net_name ne $new_name} {
        fail "$inst_name pin $pin: on net $net_name, $map_file moves it to $new_name"
    }
    lappend rewire_rows [format "%-44s %-4s %-28s %s" $inst_name $pin $old_name $net_name]
}

# every pin on a new net of the change (eco_*) is in the mapping, and each new net
# has one driver and a load
if {$map_file ne "" && [llength $absent] == 0} {
    set expected_pins {}
    dict for {name entry} $mapped {
        dict for {pin net_name} [dict get $entry pins] {
            dict set expected_pins $name/$pin $net_name
        }
    }
    foreach rewire $rewires {
        lassign $rewire inst_name pin old_name new_name
        dict set expected_pins $inst_name/$pin $new_name
    }
    set new_nets [lsort -unique [lsearch -all -inline -glob [dict values $expected_pins] eco_*]]
    foreach net [$block getNets] {
        if {[string match eco_* [$net getName]] && [$net getName] ni $new_nets} {
            lappend new_nets [$net getName]
        }
    }
    foreach net_name $new_nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fail "net $net_name: in $map_file, not in the database"
            continue
        }
        set port_types [lmap bterm [$net getBTerms] {$bterm getIoType}]
        set drivers [llength [lsearch -all $port_types INPUT]]
        set loads [llength [lsearch -all $port_types OUTPUT]]
        foreach iterm [$net getITerms] {
            set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {![dict exists $expected_pins $key] || [dict get $expected_pins $key] ne $net_name} {
                fail "$key: on new net $net_name, which $map_file does not give it"
            }
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$drivers != 1 || $loads == 0} {
            fail "net $net_name: $drivers drivers and $loads loads, one driver and a load expected"
        }
    }
}

# each type is served by the clusters that hold an unused spare of it in the
# database, and types held by the same clusters share one pass over the standard cells
set holders {}
set left {}
foreach entry $spare_cells {
    lassign $entry inst cluster cell
    if {[dict exists $mapped [$inst getName]]} {
        continue
    }
    dict incr left $cell
    if {[dict exists $centres $cluster] && ![dict exists $holders $cell $cluster]} {
        dict set holders $cell $cluster 1
    }
}
set groups {}
dict for {cell planned_count} $planned {
    set members {}
    if {[dict exists $holders $cell]} {
        set members [lsort [dict keys [dict get $holders $cell]]]
    }
    dict lappend groups $members $cell
}

proc nearest {cells centres groups} {
    set points [dict values $centres]
    set names [dict keys $centres]
    set results {}
    dict for {members types} $groups {
        if {[llength $members] == 0} {
            continue
        }
        set indices [lmap cluster $members {lsearch -exact $names $cluster}]
        set distances {}
        set farthest 0
        set farthest_cell ""
        foreach inst $cells {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set best Inf
            foreach index $indices {
                lassign [lindex $points $index] cluster_x cluster_y
                set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
                if {$distance < $best} {
                    set best $distance
                }
            }
            lappend distances $best
            if {$best > $farthest} {
                set farthest $best
                set farthest_cell [$inst getName]
            }
        }
        dict set results $members [list [lsort -real $distances] $farthest_cell]
    }
    return $results
}

set start [clock milliseconds]
set results [nearest $logic $centres $groups]
set distance_rows {}
dict for {cell planned_count} $planned {
    set members {}
    dict for {group types} $groups {
        if {$cell in $types} {
            set members $group
        }
    }
    if {[llength $members] == 0} {
        fail "$cell: no cluster holds the type, no distance"
        continue
    }
    if {[llength $logic] == 0} {
        fail "$cell: no placed standard cell to measure from"
        continue
    }
    lassign [dict get $results $members] distances farthest_cell
    # nearest-rank percentile, the smallest distance that 99% of the cells reach
    set rank [expr {int(ceil(0.99 * [llength $distances])) - 1}]
    if {$map_file eq ""} {
        lappend distance_rows [format "%-8s %8d %10s %10s  %s" $cell [llength $members] \
            [um [lindex $distances end]] [um [lindex $distances $rank]] $farthest_cell]
    } else {
        lappend distance_rows [format "%-8s %5d %8d %10s %10s  %s" $cell [dict get $left $cell] [llength $members] \
            [um [lindex $distances end]] [um [lindex $distances $rank]] $farthest_cell]
    }
}
set distance_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# report
set sections [dict create]
dict set sections clusters [list \
    "$planned_clusters clusters of $cluster_size spares and one $spares(tie) planned, [expr {$grid_columns * $grid_rows}] of them on the grid of $grid_columns by $grid_rows" \
    [format "%-8s %9s %9s %6s %-14s %5s" cluster "centre x" "centre y" spares "tie cell" loads] \
    {*}$cluster_rows]
dict set sections spares [list \
    "origin in um" \
    [format "%-22s %-20s %9s %9s %-3s %-6s %-3s %s" cell master x y or status dt pins] \
    {*}$spare_rows]
if {$map_file eq ""} {
    dict set sections distances [list \
        "Manhattan distance in um from the centre of each of [llength $logic] placed standard cells to the centre of the nearest cluster holding the type ($unplaced unplaced cells left out, [format %.1f $distance_seconds] s)" \
        [format "%-8s %8s %10s %10s  %s" type clusters largest "99th pct" "farthest cell"] \
        {*}$distance_rows]
} else {
    dict set sections used [list \
        "[dict size $mapped] spares in use and [llength $rewires] pins of working cells rewired by $map_file" \
        [format "%-8s %-22s %s" cluster spare role] \
        {*}[lsort $used_rows] \
        "" \
        [format "%-44s %-4s %-28s %s" "rewired cell" pin "old net" "net now"] \
        {*}$rewire_rows]
    dict set sections distances [list \
        "Manhattan distance in um from the centre of each of [llength $logic] placed standard cells to the centre of the nearest cluster holding an unused spare of the type ($unplaced unplaced cells left out, [format %.1f $distance_seconds] s)" \
        [format "%-8s %5s %8s %10s %10s  %s" type left clusters largest "99th pct" "farthest cell"] \
        {*}$distance_rows]
}
set report_sections [expr {$map_file eq "" ? {clusters spares distances checks} : {clusters spares used distances checks}}]

# a section with its header line alone holds nothing
foreach section {clusters spares distances} {
    if {[llength [dict get $sections $section]] <= 2} {
        fail "section $section: no rows"
    }
}
if {[llength $distance_rows] != [dict size $planned]} {
    fail "section distances: [llength $distance_rows] of [dict size $planned] types"
}

proc summary {} {
    global failures spare_count ties clusters database map_file used_rows
    set count [llength $failures]
    set used [expr {$map_file eq "" ? "" : " ([llength $used_rows] in use by $map_file)"}]
    return [format "spare report: %s, %d spares%s and %d tie cells in %d clusters, %d %s (%s)" \
        [expr {$count == 0 ? "PASS" : "FAIL"}] $spare_count $used [llength [concat {*}[dict values $ties]]] \
        [dict size $clusters] $count [expr {$count == 1 ? "failure" : "failures"}] $database]
}

proc write_report {} {
    global report database settings sections failures report_sections
    dict set sections checks [expr {[llength $failures] == 0 ? [list "no failures"] : $failures}]
    set file [open $report w]
    puts $file "spare report of $database, settings from $settings\n"
    foreach section $report_sections {
        puts $file $section
        puts $file [join [dict get $sections $section] \n]
        puts $file ""
    }
    puts $file [summary]
    close $file
}
write_report

# the written report is read back, and a lost section fails it
set file [open $report]
set text [read $file]
close $file
set lost 0
foreach section $report_sections {
    if {![regexp -line "^$section\$" $text]} {
        fail "section $section: not in $report"
        set lost 1
    }
}
if {$lost} {
    write_report
}

puts "distances\n[join [dict get $sections distances] \n]\n"
# the report holds every failure, the log the first of them
puts [join [lrange [dict get $sections checks] 0 19] \n]
if {[llength $failures] > 20} {
    puts "[expr {[llength $failures] - 20}] more failures in the report"
}
puts "report in $report"
puts [summary]
if {[llength $failures] > 0} {
    exit 1
}
