source flow/settings.tcl
source flow/common.tcl

set database $::env(DB)
set netlist $::env(NETLIST)
if {![file readable $database]} {
    error "no $database"
}
load_design $database

# cells without a Liberty view (taps, fill) are physical only and stay out
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        lappend physical $master
    }
}
puts "left out of the netlist: [join $physical {, }]"

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist.tmp
file rename -force $netlist.tmp $netlist
