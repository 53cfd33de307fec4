set settings flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    set settings $::env(FLOW_SETTINGS)
}
set database build/isolation_unit/3_1_global_place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
    set database $::env(FLOORPLAN_DB)
}

set failures 0
proc result {passed item text} {
    global failures
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

# anything that can't be read ends the check with a failure
proc give_up {text} {
    puts "FAIL read: $text"
    exit 1
}

# flow settings
if {![file readable $settings]} {
    give_up "no $settings"
}
set reader [interp create]
$reader eval [list set ::env(FLOW_HOME) $::env(FLOW_HOME)]
if {[catch {$reader eval [list source $settings]} message]} {
    give_up "$settings: $message"
}
proc setting {array key} {
    global reader settings
    if {![$reader eval [list info exists ${array}($key)]]} {
        give_up "$settings sets no ${array}($key)"
    }
    return [$reader eval [list set ${array}($key)]]
}
set halo_setting [setting floorplan macro_halo]
# the signal layers may be set by any stage of the flow
proc layer_setting {key} {
    global reader settings
    foreach name [$reader eval {info vars}] {
        if {[$reader eval [list array exists $name]] && [$reader eval [list info exists ${name}($key)]]} {
            return [$reader eval [list set ${name}($key)]]
        }
    }
    give_up "$settings sets no $key"
}
set top_layer_setting [layer_setting top_signal_layer]
set bottom_layer_setting [layer_setting bottom_signal_layer]
set chain_setting [setting scan chains]
set spare_setting [setting spares count]
set floorplan_report [$reader eval {set reports}]/floorplan.txt

# the spares are inserted at the placement stage, so a database from before it
# is checked with SPARES_EXPECTED=0
set spares_expected $spare_setting
if {[info exists ::env(SPARES_EXPECTED)] && $::env(SPARES_EXPECTED) ne ""} {
    set spares_expected $::env(SPARES_EXPECTED)
}
if {![string is integer -strict $spares_expected] || $spares_expected < 0} {
    give_up "SPARES_EXPECTED is '$spares_expected', not a cell count"
}

# spares in use by a metal-only change are checked as working cells
source [file join [file dirname [info script]] spare_map.tcl]
set map_file [spare_map_file]
set mapped {}
if {$map_file ne ""} {
    if {[catch {read_spare_map $map_file} map]} {
        give_up "SPARE_MAP $map"
    }
    set mapped [dict get $map spares]
}

# placed database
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
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
if {$core_width <= 0 || $core_height <= 0} {
    give_up "$database has no core area"
}

# frame
set die_width [um [$die dx]]
set die_height [um [$die dy]]
result [expr {[$die dx] == round(158.112 * $dbu) && [$die dy] == round(105.84 * $dbu)}] "die" \
    [format "%.3f x %.3f um (target 158.112 x 105.840 um)" $die_width $die_height]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - 1.5) <= 0.015}] "core aspect" \
    [format "%.3f x %.3f um, %.3f:1 (target 1.5:1 within 1%%)" $core_width $core_height $aspect]

# utilization
if {![file readable $floorplan_report]} {
    give_up "no $floorplan_report"
}
set file [open $floorplan_report]
set text [read $file]
close $file
if {![regexp -line {^starting utilization\s+([0-9.]+) %} $text -> starting]} {
    give_up "$floorplan_report gives no starting utilization"
}
result [expr {abs($starting - 50.0) <= 1.0}] "starting utilization" \
    "$starting % of the core at the floorplan (target 50 % within 1 point)"

set cell_area 0.0
set macros {}
set flops {}
set spares {}
set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $mapped [$inst getName]]} {
        lappend used $inst
    }
    if {[string match spare_* [$inst getName]] && ![dict exists $mapped [$inst getName]]} {
        lappend spares $inst
    } elseif {[regexp {^(S?DFF|SDF)} [$master getName]]} {
        lappend flops $inst
    }
}
set placed [expr {100.0 * $cell_area / ($core_width * $core_height)}]
result [expr {$placed <= 60.0}] "placed utilization" \
    [format "%.1f %% of the core with scan and repair (at most 60 %%)" $placed]

# macros: four facing pairs in a row along the north edge
set row_height 0.27
result [expr {[llength $macros] == 8}] "macro count" "[llength $macros] SRAMs (8)"
set rotated {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend rotated "[$inst getName] [$inst getOrient]"
    }
}
result [expr {[llength $rotated] == 0}] "macro rotation" \
    [expr {[llength $rotated] ? "rotated: [join $rotated {, }]" : "no macro is turned by 90 degrees"}]

set off_edge {}
foreach inst $macros {
    set box [$inst getBBox]
    if {abs([um [expr {[$core yMax] - [$box yMax]}]]) > $row_height} {
        lappend off_edge [$inst getName]
    }
}
result [expr {[llength $off_edge] == 0}] "macro row" \
    [expr {[llength $off_edge] ? "not on the north edge: [join $off_edge {, }]" : "every SRAM is flush with the north edge of the core"}]

# channel between the pin edges of a pair (*Specification of the isolation unit*, Floorplan)
set channel_target 15.0
set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set wrong {}
set narrow {}
foreach {left right} $by_x {
    if {$right eq ""} {
        lappend wrong "[$left getName] has no partner"
        continue
    }
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
        lappend wrong "[$left getName] [$left getOrient], [$right getName] [$right getOrient]"
    }
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$channel < $channel_target - 0.06} {
        lappend narrow [format "%.2f um after %s" $channel [$left getName]]
    }
}
result [expr {[llength $wrong] == 0}] "macro orientation" \
    [expr {[llength $wrong] ? "pairs not MY then R0: [join $wrong {; }]" : "each pair has its left SRAM mirrored (MY) and its right one R0"}]
result [expr {[llength $narrow] == 0}] "macro channel" \
    [expr {[llength $narrow] ? "narrower than $channel_target um: [join $narrow {, }]" : "every pair faces a channel of at least $channel_target um"}]

set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set misplaced {}
foreach inst $macros {
    if {![regexp {layer_group\\?\[([0-9]+)\\?\]} [$inst getName] -> group]} {
        lappend misplaced "[$inst getName] names no layer group"
        continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($group < 4) != ($centre < $middle)} {
        lappend misplaced "group $group"
    }
}
result [expr {[llength $misplaced] == 0}] "macro halves" \
    [expr {[llength $misplaced] ? "on the wrong half: [join $misplaced {, }]" : "layer groups 0 to 3 on the west half, 4 to 7 on the east half"}]

# keep-outs
set missing {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || $halo eq ""} {
        lappend missing "[$inst getName] has none"
        continue
    }
    set least [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
    if {$least < $halo_setting} {
        lappend missing "[$inst getName] [format %.2f $least] um"
    }
}
result [expr {$halo_setting > 0 && [llength $missing] == 0}] "macro keep-out" \
    [expr {[llength $missing] ? "less than $halo_setting um: [join $missing {, }]" : "every SRAM has a halo of $halo_setting um"}]

# the legalizer places no cell where there is no row
set covered {}
set halo [expr {round($halo_setting * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set outer [$macro getBBox]
        if {[$box xMin] < [$outer xMax] + $halo && [$outer xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$outer yMax] + $halo && [$outer yMin] - $halo < [$box yMax]} {
            lappend covered [$row getName]
            break
        }
    }
}
result [expr {[llength $covered] == 0}] "rows in keep-outs" \
    [expr {[llength $covered] ? "[llength $covered] rows reach into an SRAM or its halo, [lindex $covered 0] first" : "no row reaches into an SRAM or its halo"}]

# pins
set sides {
    west  {cell_front_* cell_back_* seed_*}
    east  {result_*}
    north {ring_*}
    south {clk rst_n scan_*}
}
set pin_problems 0
set top_level [[$tech findLayer $top_layer_setting] getRoutingLevel]
set bottom_level [[$tech findLayer $bottom_layer_setting] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set found {}
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend found west }
            if {[$box xMax] >= [$die xMax]} { lappend found east }
            if {[$box yMax] >= [$die yMax]} { lappend found north }
            if {[$box yMin] <= [$die yMin]} { lappend found south }
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set found [lsort -unique $found]
    if {$expected eq ""} {
        result 0 "pin side" "$name has no side in the floorplan"
        incr pin_problems
    } elseif {$found ne $expected} {
        result 0 "pin side" "$name is on [expr {$found eq {} ? {no edge} : $found}], not $expected"
        incr pin_problems
    }
    foreach layer [lsort -unique $layers] {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level < $bottom_level || $level > $top_level} {
            result 0 "pin layer" "$name is on $layer, outside $bottom_layer_setting to $top_layer_setting"
            incr pin_problems
        }
    }
}
if {$pin_problems == 0} {
    result 1 "pin side" "streams and seeds west, results east, ring north, clk, rst_n and scan south"
}

# routing layers
result [expr {$bottom_layer_setting eq "M2" && $top_layer_setting eq "M7"}] "signal layers" \
    "the flow routes signals on $bottom_layer_setting to $top_layer_setting (target M2 to M7)"

# scan chains
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^ICG} $name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            set net NULL
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    set net [$term getNet]
                }
            }
        } else {
            return ""
        }
    }
    return ""
}

# the scan inputs and the chain port reached from a net through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set plain {}
foreach inst $flops {
    if {[$inst findITerm SI] eq "NULL"} {
        lappend plain [$inst getName]
    }
}
result [expr {[llength $plain] == 0}] "scan flops" \
    [expr {[llength $plain] ? "[llength $plain] of [llength $flops] flops have no scan input, [lindex $plain 0] first" : "all [llength $flops] flops are scan flops"}]
result [expr {$chain_setting == 9}] "scan chain setting" "scan(chains) is $chain_setting (9)"

# spares, unclocked and on no chain by design
set spare_flops [lsearch -all -inline -regexp [lmap inst $spares {[$inst getMaster] getName}] {^(S?DFF|SDF)}]
if {$map_file eq ""} {
    result [expr {[llength $spares] == $spares_expected}] "spare cells" \
        "[llength $spares] cells named spare_*, [llength $spare_flops] of them flops, set aside ($spares_expected expected)"
} else {
    set named [expr {[llength $spares] + [llength $used]}]
    result [expr {$named == $spares_expected}] "spare cells" \
        "$named cells named spare_*, [llength $spares] set aside with [llength $spare_flops] flops and [llength $used] in use by $map_file ($spares_expected expected)"
    set found [lmap inst $used {$inst getName}]
    set missing {}
    foreach name [dict keys $mapped] {
        if {$name ni $found} {
            lappend missing $name
        }
    }
    set used_flops [lsearch -all -inline -regexp [lmap inst $used {[$inst getMaster] getName}] {^(S?DFF|SDF)}]
    result [expr {[llength $missing] == 0}] "spares in use" \
        [expr {[llength $missing] ? "[llength $missing] spares of $map_file are not in the database, [lindex $missing 0] first" : "all [llength $used] spares of $map_file are in the database, [llength $used_flops] of them flops, checked as working cells"}]
}

# every other flop on clk or ring_clk
set unclocked {}
foreach inst $flops {
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk ring_clk}} {
        lappend unclocked "[$inst getName] on [expr {$root eq {} ? {no clock port} : $root}]"
    }
}
result [expr {[llength $unclocked] == 0}] "flop clocks" \
    [expr {[llength $unclocked] ? "[llength $unclocked] of [llength $flops] flops outside the spares reach neither clk nor ring_clk, [lindex $unclocked 0] first" : "all [llength $flops] flops outside the spares are on clk or ring_clk"}]

set on_chain {}
for {set chain 0} {$chain < 9} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
        result 0 "scan chain $chain" "no port scan_in\[$chain\]"
        continue
    }
    set wanted [expr {$chain == 8 ? "ring_clk" : "clk"}]
    set length 0
    set foreign {}
    set problem ""
    set visited {}
    set loads [scan_loads [$input getNet]]
    while {$problem eq ""} {
        if {[llength $loads] != 1} {
            set problem [expr {[llength $loads] ? "branches to [llength $loads] scan inputs" : "ends after $length flops without reaching scan_out\[$chain\]"}]
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set problem "ends at $object"
            }
            break
        }
        if {[dict exists $visited [$object getName]]} {
            set problem "loops at [$object getName]"
            break
        }
        dict set visited [$object getName] 1
        dict set on_chain [$object getName] 1
        incr length
        set root [clock_root [$object findITerm CLK]]
        if {$root ne $wanted} {
            lappend foreign "[$object getName] on [expr {$root eq {} ? {no clock port} : $root}]"
        }
        set output [$object findITerm QN]
        if {$output eq "NULL"} {
            set output [$object findITerm Q]
        }
        set loads [scan_loads [$output getNet]]
    }
    if {$problem ne ""} {
        result 0 "scan chain $chain" "from scan_in\[$chain\] $problem"
    } elseif {[llength $foreign]} {
        result 0 "scan chain $chain" "[llength $foreign] of $length flops not on $wanted, [lindex $foreign 0] first"
    } else {
        result 1 "scan chain $chain" "$length flops on $wanted from scan_in\[$chain\] to scan_out\[$chain\]"
    }
}

# coverage, spares aside
set off_chain {}
foreach inst $flops {
    if {![dict exists $on_chain [$inst getName]]} {
        lappend off_chain [$inst getName]
    }
}
set chained [expr {[llength $flops] - [llength $off_chain]}]
result [expr {[llength $off_chain] == 0}] "scan coverage" \
    [expr {[llength $off_chain] ? "$chained of [llength $flops] flops outside the spares are on a chain, [lindex $off_chain 0] first off" : "$chained of [llength $flops] flops outside the spares are on a chain"}]
set chained_spares {}
foreach inst $spares {
    if {[dict exists $on_chain [$inst getName]]} {
        lappend chained_spares [$inst getName]
    }
}
result [expr {[llength $chained_spares] == 0}] "spares off the chains" \
    [expr {[llength $chained_spares] ? "[llength $chained_spares] spare flops are on a chain, [lindex $chained_spares 0] first" : "no spare flop is on a chain"}]

# the spare flops set aside must stay unclocked beside a used one
if {$map_file ne ""} {
    set clocked_spares {}
    foreach inst $spares {
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [clock_root $clock] ne ""} {
            lappend clocked_spares "[$inst getName] on [clock_root $clock]"
        }
    }
    result [expr {[llength $clocked_spares] == 0}] "spare clocks" \
        [expr {[llength $clocked_spares] ? "[llength $clocked_spares] spare flops set aside reach a clock port, [lindex $clocked_spares 0] first" : "no spare flop set aside reaches a clock port"}]
}

if {$failures} {
    puts "floorplan check: $failures failures in $database"
    exit 1
}
puts "floorplan check: every item passed in $database"
exit 0
