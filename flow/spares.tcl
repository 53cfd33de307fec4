# spare clusters for metal-only changes: a grid of 6 by 5 under the SRAM row and
# one cluster in each SRAM channel, every input on the cluster's own tie cell
proc spare_cluster_sites {block} {
    global common floorplan spares
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round($floorplan(macro_halo) * $dbu)}]

    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $common(macro)} {
            regexp {layer_group\\?\[([0-9]+)\\?\]} [$inst getName] -> group
            dict set srams $group $inst
        }
    }
    set sram_bottom [$core yMax]
    dict for {group inst} $srams {
        set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin] - $halo)}]
    }

    set sites {}
    lassign $spares(grid) columns rows
    set width [expr {double([$core xMax] - [$core xMin]) / $columns}]
    set height [expr {double($sram_bottom - [$core yMin]) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend sites [list [expr {round([$core xMin] + ($column + 0.5) * $width)}] \
                [expr {round([$core yMin] + ($row + 0.5) * $height)}]]
        }
    }

    # channels face the pin edges of each pair, the left macro of a pair mirrored
    for {set pair 0} {$pair < 4} {incr pair} {
        set left [[dict get $srams [expr {2 * $pair}]] getBBox]
        set right [[dict get $srams [expr {2 * $pair + 1}]] getBBox]
        lappend sites [list [expr {([$left xMax] + [$right xMin]) / 2}] [expr {([$left yMin] + [$left yMax]) / 2}]]
    }
    return $sites
}

proc insert_spares {block} {
    global spares
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]

    set cluster 0
    set inserted {}
    foreach site [spare_cluster_sites $block] {
        lassign $site x y
        set name [format c%02d $cluster]
        set cells {}

        # rows of the cluster centred on its site
        set row_index [expr {int(($y - [$core yMin]) / $row_height)}]
        set row_y [expr {[$core yMin] + $row_index * $row_height}]
        set tie_net [odb::dbNet_create $block spare_${name}_low]
        set tie ""
        foreach row $spares(rows) {
            set row_width 0
            foreach {cell count} $row {
                set master [$db findMaster ${cell}_ASAP7_75t_$spares(vt)]
                if {$master eq "NULL"} {
                    error "no master ${cell}_ASAP7_75t_$spares(vt) for the spares"
                }
                incr row_width [expr {$count * [$master getWidth]}]
            }
            set cell_x [expr {[$core xMin] + (($x - $row_width / 2 - [$core xMin]) / $site_width) * $site_width}]
            set orient [expr {$row_index % 2 ? "MX" : "R0"}]
            foreach {cell count} $row {
                set master [$db findMaster ${cell}_ASAP7_75t_$spares(vt)]
                for {set index 0} {$index < $count} {incr index} {
                    if {$cell eq $spares(tie)} {
                        set inst [odb::dbInst_create $block $master tie_spare_$name]
                        set tie $inst
                        [$inst findITerm L] connect $tie_net
                    } else {
                        set inst [odb::dbInst_create $block $master spare_${name}_${cell}_$index]
                        lappend cells $inst
                    }
                    $inst setOrient $orient
                    $inst setLocation $cell_x $row_y
                    $inst setPlacementStatus PLACED
                    incr cell_x [$master getWidth]
                }
            }
            incr row_index
            incr row_y $row_height
        }
        if {$tie eq ""} {
            error "spare cluster $name has no $spares(tie)"
        }

        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
        }

        lappend inserted $tie {*}$cells
        incr cluster
    }

    # supplies first, because global_connect skips a dont_touch cell. A dont_touch
    # flop stops the tree builder, so only the gates, the ties and their nets carry it.
    global_connect
    foreach inst $inserted {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
        if {[string match TIE* [[$inst getMaster] getName]]} {
            [[$inst findITerm L] getNet] setDoNotTouch 1
        }
    }
    return $inserted
}
