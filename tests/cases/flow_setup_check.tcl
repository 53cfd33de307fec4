source flow/settings.tcl
source flow/common.tcl
load_design $::env(DB)
read_constraints
set block [ord::get_db_block]

# extra_flop: a scan flop outside the spares with its clock left open;
# renamed_spare: one spare flop loses its spare_ name
switch $::env(FAULT) {
    none {}
    extra_flop {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] planted_flop]
        [$inst findITerm CLK] connect [odb::dbNet_create $block planted_clock]
    }
    renamed_spare {
        [$block findInst spare_c00_SDFHx1_0] rename kept_c00_SDFHx1_0
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}
check_constraints $::env(REPORT)
puts "flow setup check passed with fault $::env(FAULT)"
