source flow/settings.tcl
source flow/common.tcl
file mkdir $reports

load_design $build/5_eco.odb

# fill of each Vt, since a gap takes fill of its neighbours' implant
set fillers {}
foreach vt $common(vts) {
    foreach cell $finish(fillers) {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose

# fill and every cell added since the power grid join the supplies
global_connect
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open > 0} {
    error "$open supply pins are not connected"
}

# database and DEF are written before any extraction, which drops the router's patches
write_stage 6_final
write_def $build/6_final.def

# netlist without taps and fill, which have no Liberty view
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

report_design_area > $reports/6_final_area.txt
tee -quiet -append -file $reports/6_final_area.txt {report_cell_usage -verbose}

# the SRAM model has no layout, so it stays an empty cell
exec $::env(PYTHON_EXE) flow/stream.py --def $build/6_final.def --top $design \
    --tech $platform/KLayout/asap7.lyt \
    --lef $common(tech_lef) {*}$common(cell_lefs) $common(macro_lef) \
    --gds {*}[lmap vt $common(vts) {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}] \
    --allow-empty $finish(empty_cells) --output $build/6_final.tmp.gds >@ stdout 2>@ stderr
file rename -force $build/6_final.tmp.gds $build/6_final.gds
