source flow/settings.tcl
source flow/common.tcl
file mkdir $reports

load_design $build/2_2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [[$block findBTerm $scan(enable)] getNet]
if {$enable_net eq "NULL"} {
    error "port $scan(enable) has no net"
}

# swap every flop for the scan flop of the same drive and Vt; scan_replace
# crashes on this kit, so the swap is done here in the database
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
            error "[$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

set file [open $reports/scan_replace.txt w]
puts $file "scan flops $swapped"
close $file
puts "swapped $swapped flops for scan flops"

write_stage 2_3_scan
