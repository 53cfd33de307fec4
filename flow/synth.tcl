yosys -import
source flow/settings.tcl
source flow/libraries.tcl
file mkdir $reports

set map_libs [liberty_files $synth(map_vt) $synth(corner)]
set seq_lib [lsearch -inline $map_libs *_SEQ_*]
set comb_libs [lsearch -all -inline -not $map_libs *_SEQ_*]
set all_libs [concat [liberty_files $common(vts) $synth(corner)] [list $common(macro_lib)]]

# black boxes for the macro and the instantiated clock gates
foreach lib $all_libs {
    read_liberty -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# every instance of the top is a unit and stays whole until mapped
setattr -mod -set keep_hierarchy 1 $design/c:* %M A:blackbox %d

set adder_map $platform/../common/lcu_kogge_stone.v
synth -top $design -flatten -extra-map $adder_map -run :fine
synth -top $design -flatten -extra-map $adder_map -noabc -run fine:check
opt -purge

# register names survive mapping
splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach pattern $synth(dont_use) {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth(driver)"
puts $file "set_load $synth(load_ff)"
close $file

set period $synth(period_ps)
set liberty_args {}
foreach lib $comb_libs {
    lappend liberty_args -liberty $lib
}
abc -script "+strash;dch,-f;map,-D,$period,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,-D,$period;dnsize,-c,-D,$period" \
    {*}$liberty_args {*}$dont_use -constr $constraints -D $period

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
insbuf -buf {*}$synth(buffer)

# cells by unit
set stat_args {}
foreach lib $all_libs {
    lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$stat_args -top $design
tee -q -o $reports/synth_stat.json stat -json {*}$stat_args -top $design
set file [open $reports/synth_stat.json]
set stat_json [read $file]
close $file

set pattern {"\\\\([^"]+)": \{([^{}]*)"num_cells_by_type": \{([^{}]*)\}}
set rows {}
foreach {match module body types} [regexp -all -inline $pattern $stat_json] {
    regexp {"num_cells": *([0-9]+)} $body -> cells
    set area 0.0
    regexp {"area": *([0-9.]+)} $body -> area
    set flops 0
    foreach {match count} [regexp -all -inline {"(?:DFF|SDF)[^"]*": *([0-9]+)} $types] {
        incr flops $count
    }
    set macros 0
    regexp "\"$common(macro)\": *(\[0-9\]+)" $types -> macros
    set unit [expr {$module eq $design ? "(top level)" : [regsub {^[^$]*\$[^.]*\.} $module ""]}]
    lappend rows [list $unit $cells $flops $macros $area]
}

# the top's area in the report includes its units
set unit_area 0.0
foreach row $rows {
    if {[lindex $row 0] ne "(top level)"} {
        set unit_area [expr {$unit_area + [lindex $row 4]}]
    }
}
set table [open $reports/synth_units.txt w]
puts $table [format "%-40s %8s %8s %8s %10s" unit cells flops macros area_um2]
set totals {0 0 0 0.0}
foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row unit cells flops macros area
    if {$unit eq "(top level)"} {
        set area [expr {$area - $unit_area}]
    }
    puts $table [format "%-40s %8d %8d %8d %10.1f" $unit $cells $flops $macros $area]
    set totals [lmap total $totals value [list $cells $flops $macros $area] {expr {$total + $value}}]
}
puts $table [format "%-40s %8d %8d %8d %10.1f" total {*}$totals]
close $table

# mapped cells take a public name, so that flattening prefixes them with their unit
yosys rename -enumerate -pattern g_% c:*
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -q -o $reports/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
