set database $::env(DB)
set folder $::env(FAULTS)
file mkdir $folder

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no $name in the database"
    }
    return $inst
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the database"
    }
    return $net
}

# odb refuses to connect or destroy what has dont_touch, so it is lifted for the change alone
proc untouched {objects script} {
    set touched [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $objects touch $touched {
        $object setDoNotTouch $touch
    }
}

proc move_pin {block inst_name pin net} {
    set inst [find_inst $block $inst_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    untouched [concat [list $inst $net] [expr {$old eq "NULL" ? {} : [list $old]}]] {
        $iterm disconnect
        $iterm connect $net
    }
}

# each fault gets a fresh copy of the database
set faults {
    output_net {
        move_pin $block spare_c07_AND2x2_1 Y [odb::dbNet_create $block spare_fault_probe]
    }
    input_off_tie {
        move_pin $block spare_c12_NAND2x1_0 B [find_net $block spare_c13_low]
    }
    tie_net_dont_touch {
        [find_net $block spare_c30_low] setDoNotTouch 0
    }
    gate_dont_touch {
        [find_inst $block spare_c15_BUFx4_0] setDoNotTouch 0
    }
    flop_dont_touch {
        [find_inst $block spare_c05_SDFHx1_0] setDoNotTouch 1
    }
    second_tie {
        set tie [find_inst $block tie_spare_c02]
        set extra [odb::dbInst_create $block [$tie getMaster] tie_spare_extra]
        $extra setLocation {*}[$tie getLocation]
        $extra setPlacementStatus PLACED
        set net [find_net $block spare_c02_low]
        untouched [list $net] {
            [$extra findITerm L] connect $net
        }
    }
    no_tie {
        set tie [find_inst $block tie_spare_c10]
        untouched [list $tie [find_net $block spare_c10_low]] {
            odb::dbInst_destroy $tie
        }
    }
    supply_open {
        set spare [find_inst $block spare_c18_OR2x2_0]
        untouched [list $spare] {
            [$spare findITerm VDD] disconnect
        }
    }
    unfixed {
        [find_inst $block spare_c21_INVx2_1] setPlacementStatus PLACED
    }
    missing_spare {
        set spare [find_inst $block spare_c33_XOR2x1_0]
        untouched [list $spare [find_net $block spare_c33_low]] {
            odb::dbInst_destroy $spare
        }
    }
    no_spares {
        foreach net [$block getNets] {
            if {[regexp {^spare_c[0-9]+_low$} [$net getName]]} {
                $net setDoNotTouch 0
            }
        }
        foreach inst [$block getInsts] {
            if {[regexp {^(tie_)?spare_} [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
            }
        }
        foreach net [$block getNets] {
            if {[regexp {^spare_c[0-9]+_low$} [$net getName]]} {
                odb::dbNet_destroy $net
            }
        }
    }
}

foreach {fault change} $faults {
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block [[$db getChip] getBlock]
    eval $change
    odb::write_db $db $folder/$fault.odb
    odb::dbDatabase_destroy $db
    puts "$fault: $folder/$fault.odb"
}
