source flow/settings.tcl
source flow/common.tcl

proc give_up {text} {
    puts "measure: FAIL, $text"
    exit 1
}

# a missed target fails the run once every section is written
set misses {}
proc miss {text} {
    lappend ::misses $text
}

foreach name {DB MEASURE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set database $::env(DB)
set sections $::env(MEASURE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set stage [file rootname [file tail $database]]

# active copy of the density table, for the hold section
set hold_copy_pattern *u_density_table*active*
if {[info exists ::env(HOLD_COPY_PATTERN)] && $::env(HOLD_COPY_PATTERN) ne ""} {
    set hold_copy_pattern $::env(HOLD_COPY_PATTERN)
}
foreach section $sections {
    if {$section ni {cells vt pins clock density hold}} {
        give_up "unknown section $section"
    }
}
if {![file readable $database]} {
    give_up "no $database"
}
if {$spef ne "" && ![file readable $spef]} {
    give_up "no $spef"
}
# databases from outside the flow report to scratch
if {[file dirname [file normalize $database]] ne [file normalize $build]} {
    set reports build/verify/reports
}
file mkdir $reports

# the slow corner alone, so that every arrival and slack is the SS one
set_thread_count $common(threads)
source $platform/liberty_suppressions.tcl
read_lef $common(tech_lef)
foreach lef $common(cell_lefs) {
    read_lef $lef
}
read_lef $common(macro_lef)
foreach lib [liberty_files $common(vts) SS] {
    read_liberty $lib
}
read_liberty $common(macro_lib)
read_liberty [liberty_files R SS INVBUF]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc write_table {section lines} {
    global reports stage database spef
    set source [expr {$spef eq "" ? "parasitics estimated from placement" : "parasitics from $spef"}]
    set text [join [concat [list "$database, $source"] $lines] \n]
    puts $text
    set file [open $reports/measure_${stage}_$section.txt w]
    puts $file $text
    close $file
}

# the spares are unclocked and on no chain by design, and a database from
# before the placement stage holds none, so it is measured with SPARES_EXPECTED=0
set spares_expected $spares(count)
if {[info exists ::env(SPARES_EXPECTED)] && $::env(SPARES_EXPECTED) ne ""} {
    set spares_expected $::env(SPARES_EXPECTED)
}
if {![string is integer -strict $spares_expected] || $spares_expected < 0} {
    give_up "SPARES_EXPECTED is '$spares_expected', not a cell count"
}
if {[catch {spare_cells $block $spares_expected} spare_list]} {
    give_up $spare_list
}
set spare_names {}
foreach inst $spare_list {
    dict set spare_names [$inst getName] 1
}

# spares in use by a metal-only change are measured as working cells
source [file join [file dirname [info script]] spare_map.tcl]
set map_file [spare_map_file]
set used_spares {}
if {$map_file ne ""} {
    if {[catch {read_spare_map $map_file} map]} {
        give_up "SPARE_MAP $map"
    }
    foreach name [dict keys [dict get $map spares]] {
        if {![dict exists $spare_names $name]} {
            give_up "$name of $map_file is no spare cell of $database"
        }
        dict unset spare_names $name
        lappend used_spares $name
    }
}

# cell classes
set classes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set class macro
    } elseif {$type eq "CORE_WELLTAP"} {
        set class tap
    } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        set class fill
    } elseif {[string match CORE* $type]} {
        set class logic
    } else {
        give_up "[$inst getName] is a $type cell ([$master getName])"
    }
    dict lappend classes $class $inst
}
foreach class {logic tap fill macro} {
    if {![dict exists $classes $class]} {
        dict set classes $class {}
    }
}

# timing, for the clock and density sections
if {"clock" in $sections || "density" in $sections} {
    set clock_net [[$block findBTerm clk] getNet]
    if {$clock_net eq "NULL"} {
        give_up "port clk has no net"
    }
    set ::clock_tree_built [expr {[llength [$clock_net getITerms]] <= 64}]
    # the parasitics come before the constraints, which pick the register
    # nearest the mean clock arrival as they are read
    if {$spef ne ""} {
        read_spef $spef
    } else {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer $place(clock_wire_layer)
        estimate_parasitics -placement
    }
    read_constraints
    report_wns > /dev/null
}

# utilization
if {"cells" in $sections} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0} {
        give_up "$database has no core area"
    }
    set unplaced 0
    set lines [list [format "core %.3f x %.3f um, %.1f um2" \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area] ""]
    lappend lines [format "%-8s %8s %11s %8s" cells count area_um2 core_%]
    set totals {}
    foreach class {logic tap fill macro} {
        set sum 0.0
        foreach inst [dict get $classes $class] {
            set sum [expr {$sum + [area [$inst getMaster]]}]
            if {![$inst isPlaced]} {
                incr unplaced
            }
        }
        dict set totals $class $sum
        lappend lines [format "%-8s %8d %11.1f %8.2f" $class [llength [dict get $classes $class]] $sum \
            [expr {100.0 * $sum / $core_area}]]
    }
    if {$unplaced > 0} {
        give_up "$unplaced cells are not placed"
    }
    set with_taps [expr {[dict get $totals logic] + [dict get $totals tap] + [dict get $totals macro]}]
    set without [expr {[dict get $totals logic] + [dict get $totals macro]}]
    lappend lines ""
    lappend lines [format "placed cells, taps and fill aside  %d" [llength [dict get $classes logic]]]
    if {$map_file eq ""} {
        lappend lines [format "of which spare cells (spare_*)  %d" [dict size $spare_names]]
    } else {
        lappend lines [format "of which spare cells (spare_*)  %d, %d of them in use by %s" \
            [llength $spare_list] [llength $used_spares] $map_file]
    }
    lappend lines [format "utilization, cells, taps and macros  %.2f %%" [expr {100.0 * $with_taps / $core_area}]]
    lappend lines [format "utilization, cells and macros  %.2f %%" [expr {100.0 * $without / $core_area}]]
    write_table cells $lines
}

# threshold voltage share of the logic cells, taps and fill aside
if {"vt" in $sections} {
    set counts {L 0 SL 0 R 0}
    set areas {L 0.0 SL 0.0 R 0.0}
    foreach inst [dict get $classes logic] {
        set master [$inst getMaster]
        if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
            give_up "[$inst getName] ([$master getName]) has no known threshold voltage"
        }
        dict incr counts $vt
        dict set areas $vt [expr {[dict get $areas $vt] + [area $master]}]
    }
    set cells [llength [dict get $classes logic]]
    if {$cells == 0} {
        give_up "$database has no logic cells"
    }
    set total_area [expr {[dict get $areas L] + [dict get $areas SL] + [dict get $areas R]}]
    set lines [list [format "%-4s %8s %8s %11s %8s" vt cells cells_% area_um2 area_%]]
    foreach vt {L SL R} {
        lappend lines [format "%-4s %8d %8.2f %11.1f %8.2f" $vt [dict get $counts $vt] \
            [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $areas $vt] \
            [expr {100.0 * [dict get $areas $vt] / $total_area}]]
    }
    set count_share [expr {100.0 * [dict get $counts SL] / $cells}]
    set area_share [expr {100.0 * [dict get $areas SL] / $total_area}]
    lappend lines ""
    set slvt_over [expr {max($count_share, $area_share) > 32.0}]
    lappend lines [format "SLVT %.2f %% of the cells and %.2f %% of their area, limit 32 %%: %s" \
        $count_share $area_share [expr {$slvt_over ? "over" : "within"}]]
    write_table vt $lines
    if {$slvt_over} {
        miss [format "SLVT %.2f %% of the cells and %.2f %% of their area, limit 32 %%" $count_share $area_share]
    }
}

# hold buffers of the repair, by what they end on
proc reaches_copy {inst depth} {
    global hold_copy_pattern
    if {$depth > 8} {
        return 0
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set name [[$load getMaster] getName]
        if {[regexp {^(SDF|DFF)} $name] && [[$iterm getMTerm] getName] eq "D" && [string match $hold_copy_pattern [$load getName]]} {
            return 1
        }
        if {[regexp {^(BUF|INV|HB)} $name] && [reaches_copy $load [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}
proc hold_class {inst} {
    global hold_copy_pattern
    set net [[$inst findITerm Y] getNet]
    set kind ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        set pin [[$iterm getMTerm] getName]
        # the repair places HB cells as well as buffers, and either can feed the next one of a chain
        if {[string match hold* [$load getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
            set found [hold_class $load]
        } elseif {[$master isBlock]} {
            set found sram
        } elseif {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "D" && [string match $hold_copy_pattern [$load getName]]} {
            set found copy
        } elseif {[regexp {^(BUF|INV)} [$master getName]] && [reaches_copy $load 0]} {
            # the flops have QN alone, so the copy reaches the active D pins through an inverter
            set found copy
        } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
            set found scan
        } else {
            set found functional
        }
        # a buffer that feeds several classes counts in the first of copy, functional, sram, scan
        if {$kind eq "" || [lsearch {copy functional sram scan} $found] < [lsearch {copy functional sram scan} $kind]} {
            set kind $found
        }
    }
    if {$kind eq ""} {
        give_up "hold buffer [$inst getName] drives nothing"
    }
    return $kind
}
if {"hold" in $sections} {
    set hold_limit 600
    if {[info exists ::env(HOLD_BUFFER_LIMIT)] && $::env(HOLD_BUFFER_LIMIT) ne ""} {
        set hold_limit $::env(HOLD_BUFFER_LIMIT)
    }
    if {![string is integer -strict $hold_limit] || $hold_limit < 0} {
        give_up "HOLD_BUFFER_LIMIT is '$hold_limit', not a cell count"
    }
    set counts {copy 0 scan 0 functional 0 sram 0}
    set areas {copy 0.0 scan 0.0 functional 0.0 sram 0.0}
    foreach inst [dict get $classes logic] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set kind [hold_class $inst]
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + [area [$inst getMaster]]}]
    }
    set lines [list [format "%-24s %8s %11s" "hold buffers ending on" count area_um2]]
    set total 0
    set total_area 0.0
    foreach {kind label} {copy "active copy inputs (D)" scan "scan inputs (SI)" functional "functional inputs" sram "SRAM inputs"} {
        lappend lines [format "%-24s %8d %11.1f" $label [dict get $counts $kind] [dict get $areas $kind]]
        incr total [dict get $counts $kind]
        set total_area [expr {$total_area + [dict get $areas $kind]}]
    }
    lappend lines [format "%-24s %8d %11.1f" total $total $total_area]
    lappend lines ""
    lappend lines "active copy: the D pins of flops named $hold_copy_pattern"
    lappend lines [format "limit %d hold buffers: %s" $hold_limit [expr {$total <= $hold_limit ? "within" : "over"}]]
    write_table hold $lines
    if {$total > $hold_limit} {
        give_up "$total hold buffers, limit $hold_limit"
    }
}

# pin edges
if {"pins" in $sections} {
    set die [$block getDieArea]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set edges {}
        set layers {}
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
                continue
            }
            foreach box [$bpin getBoxes] {
                if {[$box xMin] <= [$die xMin]} {
                    lappend edges west
                } elseif {[$box xMax] >= [$die xMax]} {
                    lappend edges east
                } elseif {[$box yMin] <= [$die yMin]} {
                    lappend edges south
                } elseif {[$box yMax] >= [$die yMax]} {
                    lappend edges north
                } else {
                    give_up "pin $name lies inside the die"
                }
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {[llength $edges] == 0} {
            give_up "port $name has no placed pin"
        }
        set edges [lsort -unique $edges]
        if {[llength $edges] > 1} {
            give_up "port $name has pins on several edges ($edges)"
        }
        regsub {\[[0-9]+\]$} $name "" base
        dict lappend ports $base [list $edges [lsort -unique $layers]]
    }

    set lines [list [format "%-20s %5s %-6s %s" port bits edge layers]]
    set sides {west 0 east 0 north 0 south 0}
    foreach base [lsort -dictionary [dict keys $ports]] {
        set bits [dict get $ports $base]
        set edges [lsort -unique [lmap bit $bits {lindex $bit 0}]]
        set layers [lsort -unique [concat {*}[lmap bit $bits {lindex $bit 1}]]]
        foreach bit $bits {
            dict incr sides [lindex $bit 0]
        }
        lappend lines [format "%-20s %5d %-6s %s" $base [llength $bits] [join $edges ,] [join $layers " "]]
    }
    lappend lines ""
    lappend lines [format "%-6s %5s" edge pins]
    foreach side {west east north south} {
        lappend lines [format "%-6s %5d" $side [dict get $sides $side]]
    }
    write_table pins $lines
}

# insertion delay as the late rising arrival at each sink, from the clock
# port through its driver and with the derates of the constraints
proc pin_of {inst pin_name} {
    set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $pin_name"]
    if {[llength $pin] != 1} {
        give_up "[get_full_name $inst] has no pin $pin_name"
    }
    return $pin
}

if {"clock" in $sections} {
    if {!$::clock_tree_built} {
        give_up "$database has no clock tree (clk drives [llength [$clock_net getITerms]] pins)"
    }
    set groups {}
    set sram_pins 0
    set spare_flops 0
    foreach inst [get_cells *] {
        set liberty_cell [get_property $inst liberty_cell]
        if {$liberty_cell in {"" NULL}} {
            continue
        }
        set cell [get_name $liberty_cell]
        if {[dict exists $spare_names [get_full_name $inst]]} {
            if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
                incr spare_flops
            }
            continue
        }
        if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
            set pins [list [pin_of $inst CLK]]
            set kind flip-flops
        } elseif {$cell eq $common(macro)} {
            set pins [list [pin_of $inst rclk] [pin_of $inst wclk]]
            set kind "SRAM pins"
            incr sram_pins 2
        } else {
            continue
        }
        foreach pin $pins {
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1} {
                give_up "[get_full_name $pin] is clocked by [llength $clocks] clocks"
            }
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                give_up "[get_full_name $pin] has no arrival"
            }
            dict lappend groups [list [get_name [lindex $clocks 0]] $kind] [list $arrival [get_full_name $pin]]
        }
    }
    if {$sram_pins != 16} {
        give_up "$sram_pins SRAM clock pins found, 16 expected"
    }

    set lines [list [format "%-9s %-11s %6s %7s %7s %7s  %s" clock sinks count max_ps min_ps skew_ps latest]]
    set limit_met 1
    foreach clock {clk ring_clk} {
        set all {}
        foreach kind {flip-flops "SRAM pins"} {
            if {![dict exists $groups [list $clock $kind]]} {
                if {$clock eq "clk" || $kind eq "flip-flops"} {
                    give_up "no $kind on $clock"
                }
                continue
            }
            set sinks [lsort -real -index 0 [dict get $groups [list $clock $kind]]]
            lappend all {*}$sinks
            lassign [lindex $sinks end] latest latest_pin
            set earliest [lindex $sinks 0 0]
            lappend lines [format "%-9s %-11s %6d %7.1f %7.1f %7.1f  %s" $clock $kind [llength $sinks] \
                $latest $earliest [expr {$latest - $earliest}] $latest_pin]
        }
        set all [lsort -real -index 0 $all]
        lassign [lindex $all end] latest latest_pin
        set earliest [lindex $all 0 0]
        lappend lines [format "%-9s %-11s %6d %7.1f %7.1f %7.1f  %s" $clock all [llength $all] \
            $latest $earliest [expr {$latest - $earliest}] $latest_pin]
        if {$clock eq "clk" && $latest > 350.0} {
            set limit_met 0
            set clk_latest [list $latest $latest_pin]
        }
    }
    lappend lines ""
    lappend lines "late rising arrival at SS with the port driver and derates of the constraints"
    lappend lines "$spare_flops spare flip-flops (spare_*) set aside, unclocked by design"
    lappend lines [format "clk insertion delay limit 350 ps: %s" [expr {$limit_met ? "met" : "exceeded"}]]
    write_table clock $lines
    if {!$limit_met} {
        miss [format "clk insertion delay %.1f ps at %s, limit 350 ps" {*}$clk_latest]
    }
}

# the density table is every cell named under it, with the buffers that repair
# added whose loads all lie in the table
if {"density" in $sections} {
    set table {}
    foreach inst [$block getInsts] {
        if {[string match u_density_table.* [$inst getName]]} {
            dict set table [$inst getName] named
        }
    }
    if {[dict size $table] == 0} {
        give_up "no instance under u_density_table"
    }
    set queue [dict keys $table]
    while {[llength $queue] > 0} {
        set next {}
        foreach name $queue {
            set inst [$block findInst $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set candidate [$driver getInst]
                    set candidate_name [$candidate getName]
                    set master [$candidate getMaster]
                    if {[dict exists $table $candidate_name] || [$master isBlock]
                            || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
                        continue
                    }
                    set inside 1
                    foreach output [$candidate getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                            continue
                        }
                        set output_net [$output getNet]
                        if {[$output_net getSigType] eq "CLOCK" || [llength [$output_net getBTerms]] > 0} {
                            set inside 0
                            break
                        }
                        foreach load [$output_net getITerms] {
                            if {[$load isInputSignal] && ![dict exists $table [[$load getInst] getName]]} {
                                set inside 0
                                break
                            }
                        }
                    }
                    if {$inside} {
                        dict set table $candidate_name logic
                        lappend next $candidate_name
                    }
                }
            }
        }
        set queue $next
    }

    set kinds {registers {0 0.0} "clock gates" {0 0.0} "logic and buffers" {0 0.0}}
    dict for {name origin} $table {
        set master [[$block findInst $name] getMaster]
        if {[string match ICG* [$master getName]]} {
            set kind "clock gates"
        } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
            set kind registers
        } else {
            set kind "logic and buffers"
        }
        lassign [dict get $kinds $kind] count sum
        dict set kinds $kind [list [incr count] [expr {$sum + [area $master]}]]
    }
    set lines [list [format "%-20s %7s %10s" "density table" cells area_um2]]
    set total_count 0
    set total_area 0.0
    dict for {kind figures} $kinds {
        lassign $figures count sum
        lappend lines [format "%-20s %7d %10.1f" $kind $count $sum]
        incr total_count $count
        set total_area [expr {$total_area + $sum}]
    }
    lappend lines [format "%-20s %7d %10.1f" total $total_count $total_area]

    # read ports by their registers
    set active {}
    set ports {}
    set densities {}
    foreach inst [get_cells u_density_table.*] {
        set name [get_full_name $inst]
        if {[regexp {^u_density_table\.active\[} $name]} {
            lappend active $inst
        } elseif {[regexp {^u_density_table\.port\[(\d+)\]} $name -> port]} {
            dict lappend ports $port [pin_of $inst D]
        } elseif {[regexp {^u_density_table\.read_density\[(\d+)\]} $name -> bit]} {
            set port [expr {$bit / 10}]
            dict lappend ports $port [pin_of $inst D]
            dict lappend densities $port [pin_of $inst D]
        }
    }
    if {[llength $active] == 0 || [dict size $ports] == 0} {
        give_up "the density table's active entries or read ports are not found"
    }

    proc worst_path {args} {
        set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
        return $worst
    }
    proc worst_slack {args} {
        return [lindex [worst_path {*}$args] 0]
    }

    set worst_paths {}
    lappend lines ""
    lappend lines [format "%-5s %17s %17s %17s" port from_active_ps into_density_ps all_registers_ps]
    foreach port [lsort -integer [dict keys $ports]] {
        set pins [dict get $ports $port]
        if {![dict exists $densities $port]} {
            give_up "read port $port has no density register"
        }
        set row [list [worst_slack -from $active -to $pins] [worst_slack -to [dict get $densities $port]] \
            [worst_slack -to $pins]]
        if {"" in $row} {
            give_up "read port $port has an unconstrained group of paths"
        }
        lappend lines [format "%-5d %17.1f %17.1f %17.1f" $port {*}$row]
        lappend worst_paths [format "%-5d %8.1f  %s  ->  %s" $port {*}[worst_path -to $pins]]
    }
    lappend lines ""
    lappend lines "worst path of each read port"
    lappend lines [format "%-5s %8s  %s" port slack_ps "start -> end"]
    lappend lines {*}$worst_paths
    lappend lines ""
    lappend lines "worst setup slack at SS; from_active_ps from the active entries to the port's registers"
    write_table density $lines
}

foreach text $misses {
    puts "measure: FAIL, $text"
}
if {[llength $misses] > 0} {
    exit 1
}
