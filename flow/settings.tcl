set design isolation_unit
set platform $::env(FLOW_HOME)/platforms/asap7
set build build/$design
set reports $build/reports

# libraries
set common(vts) {L SL}
set common(macro) fakeregfile_128x64
set common(tech_lef) $platform/lef/asap7_tech_1x_201209.lef
set common(cell_lefs) [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set common(macro_lef) $platform/lef/fakeregfile_128x64.lef
set common(macro_lib) $platform/lib/NLDM/fakeregfile_128x64.lib
set common(site) asap7sc7p5t
set common(threads) [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# synthesis
set synth(period_ps) 891
set synth(corner) SS
set synth(map_vt) L
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDF* ICG* DHLx* DLLx*}
set synth(driver) BUFx2_ASAP7_75t_L
set synth(load_ff) 3.898
set synth(tie_high) {TIEHIx1_ASAP7_75t_L H}
set synth(tie_low) {TIELOx1_ASAP7_75t_L L}
set synth(buffer) {BUFx2_ASAP7_75t_L A Y}

# floorplan; scripts/write_frame.tcl wrote the frame from the release 1.1 database
set floorplan(frame) floorplan/isolation_unit_frame.def
set floorplan(macro_halo) 2.0
set floorplan(tapcell) TAPCELL_ASAP7_75t_L

# power grid
set pdn(rail_width) 0.018
set pdn(rail_pitch) 0.54
set pdn(m5) {width 0.12 spacing 0.072 pitch 2.16 offset 0.300}
set pdn(m6) {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set pdn(m7) {width 0.288 spacing 0.32 pitch 8.1 offset 4.0}
# the deck asks 1 um between M8 or M9 edges of 1 um or more
set pdn(m8) {width 1.6 spacing 1.0 pitch 16.2 offset 4.0}
set pdn(m9) {width 1.6 spacing 1.0 pitch 16.2 offset 4.0}
set pdn(cut_pitch_m6_m7) 0.078
set pdn(cut_pitch_m8_m9) 0.114
set pdn(layer_resistance) {M8 8.4e-3 M9 8.9e-3}

# scan
set scan(chains) 9
set scan(core_chains) 8
set scan(enable) scan_en
set scan(in) scan_in
set scan(out) scan_out
set scan(ring_clock) ring_clk
set scan(first_stage) {*sync*stage1*}

# placement
set place(density) 0.62
set place(port_buffer) BUFx2_ASAP7_75t_L
set place(tie_pins) {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H}
set place(setup_margin) 0.0
set place(max_fanout) 64
set place(slew_margin) 20
set place(cap_margin) 10
set place(max_utilization) 80
set place(clock_wire_layer) M5
set place(worst_paths) 20

# spare cells, inserted after the tie repair of the placement stage; the first two
# rows of a cluster are filled in the order given
set spares(rows) {
    {SDFHx1 2 TIELOx1 1 INVx2 2 BUFx4 2}
    {NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 XOR2x1 1 AO22x1 1}
}
set spares(vt) L
set spares(tie) TIELOx1
set spares(grid) {6 5}
set spares(count) 544

# clock tree
set cts(clock_wire_layer) M5
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts(root_buffer) BUFx16f_ASAP7_75t_SL
set cts(cluster_size) 20
set cts(cluster_diameter) 50
set cts(macro_clock_pins) {rclk wclk}
# a clock gate of at most this many flops drives them directly, with no tree below it
set cts(leaf_gate_fanout) 12
set cts(small_gate_buffer) BUFx4_ASAP7_75t_SL
set cts(small_gate_buffers) 1
# the SRAM gates hang this many levels above the nearest leaf buffer; the write
# gates are then tapped from the trunk (below)
set cts(sram_gate_levels) 3
# shift links run from the latest leaves to the earliest in bands of this many ps
set cts(scan_arrival_band) 12
# the registers of these input ports and their copies hang on an early branch,
# clocked this many ps from the mean arrival at SS (empty: no branch); sign-off
# holds port registers within 44.55 ps of the mean
set cts(early_ports) {cell_front_* cell_back_* seed_valid seed_data*}
set cts(early_offset) -25
# the SRAM write pins, this many ps from the early branch at SS
set cts(sram_write_offset) -35
set cts(early_leaf_buffer) BUFx8_ASAP7_75t_SL
set cts(early_branch_buffer) BUFx12f_ASAP7_75t_SL
set cts(early_hub_buffer) BUFx16f_ASAP7_75t_SL
# root cells tried at each tap, the first one built
set cts(early_root_buffers) {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set cts(early_branch_fanout) 6
set cts(sram_write_fanout) 4
set cts(trunk_width) {}
set cts(trunk_spacing) {}
# setup margins in ps over the goal of +47.5 at SS. In run r13 the tree stage's
# setup estimate came within 1 ps of the extracted figure and global route's read
# 26 ps low, so global route aims lower. Hold at the tree stage misses the
# extraction by up to 34 ps either way (run r08 at FF), so the tree repairs hold
# to the constraints alone; global route adds its own estimate error (7.4 ps at
# the 99th percentile in run r13), and the ECO stage repairs on extracted
# parasitics to the goal of +4 ps and 1 ps more, because r13 read 3.8 ps at SS
# after a repair to 4
set cts(setup_margin) 60
set cts(hold_margin) 0
set cts(max_utilization) 80
set cts(worst_paths) 20

# routing
set route(bottom_signal_layer) M2
set route(top_signal_layer) M7
set route(bottom_clock_layer) M4
set route(layer_adjustments) {M2 0.4 M3 0.3 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set route(congestion_iterations) 50
# routed slew came out about 30% above the global route estimate on the largest nets
set route(slew_margin) 30
set route(cap_margin) 10
set route(setup_margin) 30
set route(hold_margin) 7
set route(max_utilization) 80
set route(least_setup_slack) -30
set route(antenna_iterations) 5
set route(detailed_iterations) 64
set route(worst_paths) 20

# timing repair on the routed database
set eco(slew_margin) 10
set eco(cap_margin) 10
set eco(setup_margin) 55
set eco(hold_margin) 5
set eco(max_utilization) 80
set eco(worst_paths) 20

# final database and layout
set finish(fillers) {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set finish(empty_cells) {fake.*}

# hand-off views
set views(corners) {ss ff}
set views(modes) {func shift}
set views(timing_mode) func
set views(obstruction_layers) {M1 M2 M3 M4 M5 M6 M7 M8}
# views before the derates
set views(raw_folder) $build/raw_views
