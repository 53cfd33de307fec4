source scripts/spare_map.tcl
set database $::env(DB)
set folder $::env(FAULTS)
set map_file [spare_map_file]
file mkdir $folder

set map [read_spare_map $map_file]
set mapped [dict get $map spares]
set rewires [dict get $map rewires]
if {[llength $rewires] == 0} {
    error "$map_file rewires no pin"
}

# spares chosen by the mapping, gates only
set gates [lsort -dictionary [lsearch -all -inline -not -regexp [dict keys $mapped] {_SDF}]]
if {[llength $gates] == 0} {
    error "$map_file maps no spare gate"
}
set left_tied [lindex $gates 0]
set swapped ""
foreach name $gates {
    set pins [dict get $mapped $name pins]
    if {[dict exists $pins A] && [dict exists $pins B] && [dict get $pins A] ne [dict get $pins B]
            && ![regexp {^spare_c[0-9]+_low$} [dict get $pins A]] && ![regexp {^spare_c[0-9]+_low$} [dict get $pins B]]} {
        set swapped $name
        break
    }
}
if {$swapped eq ""} {
    error "$map_file maps no spare gate with pins A and B on two nets of their own"
}
regexp {^spare_(c[0-9]+)_} $left_tied -> used_cluster

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no $name in the database"
    }
    return $inst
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

proc move_pin {iterm net} {
    set old [$iterm getNet]
    untouched [concat [list [$iterm getInst] $net] [expr {$old eq "NULL" ? {} : [list $old]}]] {
        $iterm disconnect
        $iterm connect $net
    }
}

# each fault gets a fresh copy of the database
set faults {
    left_tied {
        set inst [find_inst $block $left_tied]
        set tie_net [$block findNet spare_${used_cluster}_low]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                move_pin $iterm $tie_net
            } elseif {[$iterm getNet] ne "NULL"} {
                untouched [list $inst [$iterm getNet]] {
                    $iterm disconnect
                }
            }
        }
        puts "left_tied: $left_tied back on spare_${used_cluster}_low with its outputs open"
    }
    swapped_inputs {
        set inst [find_inst $block $swapped]
        set a [$inst findITerm A]
        set b [$inst findITerm B]
        set net_a [$a getNet]
        set net_b [$b getNet]
        move_pin $a $net_b
        move_pin $b $net_a
        puts "swapped_inputs: $swapped pins A and B swapped"
    }
    rewire_undone {
        lassign [lindex $rewires 0] inst_name pin old_name new_name
        set old [$block findNet $old_name]
        if {$old eq "NULL"} {
            set old [odb::dbNet_create $block $old_name]
        }
        move_pin [[find_inst $block $inst_name] findITerm $pin] $old
        puts "rewire_undone: $inst_name pin $pin back on $old_name"
    }
    unlisted_rewire {
        lassign [lindex $rewires 0] inst_name pin old_name new_name
        set inst [find_inst $block $inst_name]
        set moved ""
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $name ni [list $pin CLK] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                set moved $iterm
                break
            }
        }
        if {$moved eq ""} {
            error "$inst_name has no other input to move"
        }
        move_pin $moved [$block findNet $new_name]
        puts "unlisted_rewire: $inst_name pin [[$moved getMTerm] getName] moved to $new_name"
    }
    used_tie_net_dont_touch {
        [$block findNet spare_${used_cluster}_low] setDoNotTouch 0
        puts "used_tie_net_dont_touch: spare_${used_cluster}_low without dont_touch"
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
