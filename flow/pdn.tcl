source flow/settings.tcl
source flow/common.tcl
file mkdir $reports

load_design $build/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the top mesh, whose M9 straps are the block's supply pins.
# M6 and M8 run alike, so sparse M7 straps join them. The SRAMs draw most of
# the power, and at a 5.4 um M5 pitch each had one VDD strap over it (3.9% drop
# at an SRAM in run r05), hence M5 at 2.16 um and M7 at 8.1 um. M7 is 0.288 um
# wide, because only that width gets the kit's bar via from M6, whose cut the
# deck accepts. A wider strap gets square cuts, each of which breaks V6.M7.AUX.2
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap $pdn([string tolower $layer])
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}


# the default via arrays break the deck's cut spacing on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(cut_pitch_m6_m7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

# SRAM supply pins are M4 bars across the macro, met by the M5 straps above it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $common(macro) \
    -halo [lrepeat 4 $floorplan(macro_halo)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M8 and M9 have no resistance in the kit's RC setting
source $platform/setRC.tcl
foreach {layer resistance} $pdn(layer_resistance) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0
}

foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $reports/pdn_$net.rpt]} {
        error "power grid of $net is not connected, see $reports/pdn_$net.rpt"
    }
}

write_stage 2_2_pdn
