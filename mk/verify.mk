PYTHON ?= python3
comma := ,
VERIFY := build/verify
VERIFY_THREADS ?= 2
VERIFY_RUN = THREADS=$(VERIFY_THREADS) $(OPENROAD) -no_init -no_splash -exit
SCAN_CHAINS ?=
# the chains are stitched by placement and restitched after the clock tree
define chain_report
	chains="$(SCAN_CHAINS)"; \
	if [ -z "$$chains" ]; then \
		case $$stage in 2_*|3_*) chains=$(BUILD)/reports/scan_chains.txt;; *) chains=$(BUILD)/reports/4_cts_scan_chains.txt;; esac; \
	fi
endef
PLACED_STAGES := 6_final 5_eco 5_route 4_cts 3_place 3_1_global_place
LATEST_DB = $(firstword $(wildcard $(patsubst %,$(BUILD)/%.odb,$(PLACED_STAGES))))
FOUR_STATE_NETLISTS ?= $(BUILD)/1_synth.v
# the specification's bound on the repair's hold buffers
HOLD_BUFFER_LIMIT ?= 600
ROUTED_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/5_eco.odb $(BUILD)/5_route.odb))

# netlist of database $$db as $(VERIFY)/scan/$$stage.v, physical cells left out
define write_netlist
	stage=$$(basename $$db .odb); \
	mkdir -p $(VERIFY)/scan; \
	DB=$$db NETLIST=$(VERIFY)/scan/$$stage.v $(VERIFY_RUN) scripts/scan_shift_sim.tcl > $(VERIFY)/scan/$$stage.netlist.log 2>&1 \
		|| { echo "scan-sim: FAIL, no netlist from $$db, see $(VERIFY)/scan/$$stage.netlist.log"; exit 1; }
endef

.PHONY: layout-map frame-activity scan-sim four-state-sim measure-placed measure-cts measure-routed hold-gap verify-faults verify-hold-faults verify-view-faults check-views

# scan shift through every chain of a placed database (DB), in Verilator
scan-sim:
	@db="$(or $(DB),$(LATEST_DB))"; \
	test -n "$$db" || { echo "scan-sim: FAIL, no placed database"; exit 1; }; \
	$(write_netlist); \
	$(chain_report); \
	SPARE_MAP=$(SPARE_MAP) $(PYTHON) scripts/scan_shift_sim.py --netlist $(VERIFY)/scan/$$stage.v --chains $$chains \
		--work $(VERIFY)/scan/$$stage --threads $(VERIFY_THREADS)

# X after reset, on the RTL and on each netlist, in Icarus
four-state-sim:
	@failed=""; \
	$(PYTHON) scripts/four_state_sim.py --rtl --work $(VERIFY)/four_state/rtl || failed="$$failed rtl"; \
	for netlist in $(FOUR_STATE_NETLISTS); do \
		$(PYTHON) scripts/four_state_sim.py --netlist $$netlist \
			--work $(VERIFY)/four_state/$$(basename $$netlist .v) || failed="$$failed $$netlist"; \
	done; \
	if [ -n "$$failed" ]; then echo "four-state-sim: failed:$$failed"; exit 1; fi

# measurements at SS, with SPEF=file in place of the placement estimate
measure-placed:
	DB=$(or $(DB),$(BUILD)/3_place.odb) MEASURE="cells vt pins" SPARE_MAP=$(SPARE_MAP) $(VERIFY_RUN) scripts/measure_layout.tcl

measure-cts:
	DB=$(or $(DB),$(BUILD)/4_cts.odb) MEASURE="clock hold" SPEF=$(SPEF) SPARE_MAP=$(SPARE_MAP) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) $(VERIFY_RUN) scripts/measure_layout.tcl

measure-routed:
	@test -n "$(or $(DB),$(ROUTED_DB))" || { echo "measure: FAIL, no routed database"; exit 1; }
	DB=$(or $(DB),$(ROUTED_DB)) MEASURE="cells vt pins clock density hold" SPEF=$(SPEF) SPARE_MAP=$(SPARE_MAP) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) \
		$(VERIFY_RUN) scripts/measure_layout.tcl

# hold slack at global route against the extracted figure, per endpoint
hold-gap:
	$(PYTHON) scripts/hold_gap.py $(BUILD)/reports/5_1_global_route_hold.txt $(BUILD)/reports/5_route_hold.txt

# the committed views against the interface document and the routed database, one corner a session,
# setup and hold with the derates and clock-to-output without
CHECKED_VIEWS ?= views
check-views:
	$(PYTHON) scripts/check_views.py --derated --views $(CHECKED_VIEWS) --work $(VERIFY)/views --threads $(VERIFY_THREADS)

# passes only when every check fails on its bad input, with the expected message
define expect_failure
	if $(2) > $(VERIFY)/faults/$(1).log 2>&1; then failed="$$failed $(1)"; \
	elif ! grep -q "$(3)" $(VERIFY)/faults/$(1).log; then failed="$$failed $(1)"; fi; \
	grep -E "FAIL|^X " $(VERIFY)/faults/$(1).log || true
endef

verify-faults:
	@db="$(or $(DB),$(LATEST_DB))"; failed=""; \
	test -n "$$db" || { echo "verify-faults: no placed database"; exit 1; }; \
	$(write_netlist); \
	$(chain_report); \
	spares="$(SPARES_EXPECTED)"; \
	case $$stage in 2_*|3_1_*) spares=0;; esac; \
	mkdir -p $(VERIFY)/faults; \
	$(PYTHON) tests/cases/swap_scan_inputs.py $(VERIFY)/scan/$$stage.v $$chains $(VERIFY)/faults/swapped.v; \
	$(call expect_failure,scan_sim,SPARES_EXPECTED=$$spares SPARE_MAP=$(SPARE_MAP) $(PYTHON) scripts/scan_shift_sim.py --netlist $(VERIFY)/faults/swapped.v \
		--chains $$chains --work $(VERIFY)/faults/swapped --threads $(VERIFY_THREADS),FAIL chain 3$(comma) simulation); \
	$(PYTHON) tests/cases/move_flop_clock.py $(VERIFY)/scan/$$stage.v $$chains $(VERIFY)/faults/moved_clock.v; \
	$(call expect_failure,scan_sim_moved_clock,SPARES_EXPECTED=$$spares SPARE_MAP=$(SPARE_MAP) $(PYTHON) scripts/scan_shift_sim.py \
		--netlist $(VERIFY)/faults/moved_clock.v --chains $$chains --work $(VERIFY)/faults/moved_clock \
		--threads $(VERIFY_THREADS),FAIL chain 8$(comma) simulation: .* with ring_clk alone running); \
	$(PYTHON) tests/cases/remove_flop_reset.py $(BUILD)/1_synth.v $(VERIFY)/faults/no_reset.v; \
	$(call expect_failure,four_state_sim,$(PYTHON) scripts/four_state_sim.py --netlist $(VERIFY)/faults/no_reset.v \
		--work $(VERIFY)/faults/no_reset,^X result_valid); \
	DB=$$db OUTPUT=$(VERIFY)/faults/unplaced_pin.odb $(VERIFY_RUN) tests/cases/unplace_pin.tcl \
		> $(VERIFY)/faults/unplace_pin.log 2>&1; \
	$(call expect_failure,measure_pins,SPARES_EXPECTED=$$spares DB=$(VERIFY)/faults/unplaced_pin.odb MEASURE=pins \
		SPARE_MAP=$(SPARE_MAP) $(VERIFY_RUN) scripts/measure_layout.tcl,port seed_valid has no placed pin); \
	$(call expect_failure,measure_clock,SPARES_EXPECTED=0 SPARE_MAP= DB=$(BUILD)/3_1_global_place.odb MEASURE=clock \
		$(VERIFY_RUN) scripts/measure_layout.tcl,has no clock tree); \
	DB=$$db OUT=$(VERIFY)/faults/late_clock.odb $(VERIFY_RUN) tests/cases/plant_late_clock.tcl \
		> $(VERIFY)/faults/plant_late_clock.log 2>&1; \
	$(call expect_failure,measure_insertion_delay,SPARES_EXPECTED=$$spares DB=$(VERIFY)/faults/late_clock.odb MEASURE=clock \
		SPARE_MAP=$(SPARE_MAP) $(VERIFY_RUN) scripts/measure_layout.tcl,measure: FAIL$(comma) clk insertion delay [0-9.]* ps at .*/CLK$(comma) limit 350 ps); \
	DB=$$db OUT=$(VERIFY)/faults/slvt.odb $(VERIFY_RUN) tests/cases/swap_to_slvt.tcl > $(VERIFY)/faults/swap_to_slvt.log 2>&1; \
	$(call expect_failure,measure_slvt,SPARES_EXPECTED=$$spares DB=$(VERIFY)/faults/slvt.odb MEASURE=vt \
		SPARE_MAP=$(SPARE_MAP) $(VERIFY_RUN) scripts/measure_layout.tcl,measure: FAIL$(comma) SLVT [0-9.]* % of the cells.*limit 32 %); \
	sed 's/(MET)$$/(MAT)/' $(BUILD)/reports/5_route_hold.txt > $(VERIFY)/faults/unread_hold.txt; \
	$(call expect_failure,hold_gap,$(PYTHON) scripts/hold_gap.py $(BUILD)/reports/5_1_global_route_hold.txt \
		$(VERIFY)/faults/unread_hold.txt,hold-gap: FAIL$(comma) .* cannot read); \
	$(MAKE) --no-print-directory verify-view-faults || failed="$$failed view_without_derates"; \
	$(MAKE) --no-print-directory verify-spare-faults || failed="$$failed spare_cells"; \
	$(MAKE) --no-print-directory spare-faults SPARE_DB=$$db > $(VERIFY)/faults/spare_faults.log 2>&1 || failed="$$failed spare_report"; \
	grep "^spare-faults" $(VERIFY)/faults/spare_faults.log || true; \
	if [ -n "$(SPARE_MAP)" ]; then \
		$(MAKE) --no-print-directory verify-spare-faults-eco DB=$$db || failed="$$failed used_spare_flop"; \
		$(MAKE) --no-print-directory spare-faults-eco SPARE_DB=$$db > $(VERIFY)/faults/spare_faults_eco.log 2>&1 \
			|| failed="$$failed spare_map"; \
		grep "^spare-faults-eco" $(VERIFY)/faults/spare_faults_eco.log || true; \
	fi; \
	$(MAKE) --no-print-directory verify-hold-faults DB=$$db || failed="$$failed hold_limit"; \
	for fault in extra_flop renamed_spare; do \
		if SPARE_MAP=$(SPARE_MAP) DB=$$db FAULT=$$fault REPORT=$(VERIFY)/faults/flow_setup_$$fault.txt $(VERIFY_RUN) tests/cases/flow_setup_check.tcl \
			> $(VERIFY)/faults/flow_setup_$$fault.log 2>&1 || ! grep -q "check_setup is not clean" $(VERIFY)/faults/flow_setup_$$fault.log; \
		then failed="$$failed flow_setup_$$fault"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "verify-faults: a bad input was not caught:$$failed"; exit 1; fi; \
	echo "verify-faults: every check failed on its bad input"

# 700 planted hold buffers against a limit set 350 above the database's own count
verify-hold-faults:
	@db="$(or $(DB),$(ROUTED_DB))"; failed=""; faults=$(VERIFY)/faults; \
	test -n "$$db" || { echo "verify-hold-faults: FAIL, no routed database"; exit 1; }; \
	mkdir -p $$faults; \
	count=$$(DB=$$db MEASURE=hold HOLD_BUFFER_LIMIT=1000000 SPARE_MAP=$(SPARE_MAP) $(VERIFY_RUN) scripts/measure_layout.tcl \
		| awk '$$1 == "total" {print $$2}'); \
	test -n "$$count" || { echo "verify-hold-faults: FAIL, no hold buffer count for $$db"; exit 1; }; \
	DB=$$db PLANT_COUNT=700 OUT=$$faults/planted_hold.odb $(VERIFY_RUN) tests/cases/plant_hold_buffers.tcl > $$faults/plant_hold_buffers.log 2>&1 \
		|| { echo "verify-hold-faults: FAIL, tests/cases/plant_hold_buffers.tcl wrote no database, see $$faults/plant_hold_buffers.log"; exit 1; }; \
	limit=$$((count + 350)); \
	$(call expect_failure,measure_hold_limit,DB=$$faults/planted_hold.odb MEASURE=hold HOLD_BUFFER_LIMIT=$$limit SPARE_MAP=$(SPARE_MAP) \
		$(VERIFY_RUN) scripts/measure_layout.tcl,measure: FAIL$(comma) $$((count + 700)) hold buffers$(comma) limit $$limit); \
	if [ -n "$$failed" ]; then echo "verify-hold-faults: a bad input was not caught:$$failed"; exit 1; fi; \
	echo "verify-hold-faults: the hold bound failed on $$((count + 700)) hold buffers against a limit of $$limit"

# the built views with the SS Liberty from before the derates, checked in a folder of their own;
# every setup and hold arc at SS fails, so only the count and the expected line are printed
VIEW_FAULT_SAYS := FAIL timing ss: cell_front_tvalid setup rise clk differs from the routed database with the derates

verify-view-faults:
	@planted=$(VERIFY)/faults/views_without_derates; log=$(VERIFY)/faults/view_without_derates.log; \
	rm -rf $$planted; mkdir -p $$planted; \
	for file in $(COMMITTED_VIEWS); do cp $(BUILD)/views/$$file $$planted/; done; \
	cp $(RAW_VIEWS)/$(DESIGN)_ss.lib $$planted/; \
	if $(MAKE) --no-print-directory check-views CHECKED_VIEWS=$$planted VERIFY=$(VERIFY)/faults > $$log 2>&1; then \
		echo "verify-view-faults: check-views passed a view without the derates, see $$log"; exit 1; \
	fi; \
	echo "verify-view-faults: $$(grep -c '^FAIL' $$log) failures in $$log"; \
	grep -F "$(VIEW_FAULT_SAYS)" $$log || { echo "verify-view-faults: check-views failed without the expected line, see $$log"; exit 1; }

# the spare cells are set aside by name, so the floorplan check, the measurement and the
# scan shift simulation each get a flop outside them with its clock tied low, and one
# spare renamed; the clock section needs a database with a clock tree
SPARE_DB ?= $(firstword $(wildcard $(patsubst %,$(BUILD)/%.odb,6_final 5_eco 5_route 4_cts)))
SPARE_COUNT = $(shell printf 'source flow/settings.tcl\nputs $$spares(count)\n' | tclsh)

.PHONY: verify-spare-faults
verify-spare-faults:
	@db="$(or $(DB),$(SPARE_DB))"; count="$(SPARE_COUNT)"; failed=""; \
	test -n "$$db" || { echo "verify-spare-faults: FAIL, no database with a clock tree"; exit 1; }; \
	test -n "$$count" || { echo "verify-spare-faults: FAIL, flow/settings.tcl gives no spares(count)"; exit 1; }; \
	stage=$$(basename $$db .odb); \
	$(chain_report); \
	mkdir -p $(VERIFY)/faults; \
	for fault in plant_unclocked_flop rename_spare; do \
		DB=$$db OUTPUT=$(VERIFY)/faults/$$fault.odb $(VERIFY_RUN) tests/cases/$$fault.tcl > $(VERIFY)/faults/$$fault.log 2>&1 \
			|| { echo "verify-spare-faults: FAIL, tests/cases/$$fault.tcl wrote no database, see $(VERIFY)/faults/$$fault.log"; exit 1; }; \
		(db=$(VERIFY)/faults/$$fault.odb; $(write_netlist)) || exit 1; \
	done; \
	short=$$((count - 1)); \
	$(call expect_failure,floorplan_unclocked_flop,FLOORPLAN_DB=$(VERIFY)/faults/plant_unclocked_flop.odb \
		SPARE_MAP=$(SPARE_MAP) $(VERIFY_RUN) scripts/check_floorplan.tcl,FAIL flop clocks: 1 of .* planted_flop on no clock port); \
	$(call expect_failure,floorplan_spare_count,FLOORPLAN_DB=$(VERIFY)/faults/rename_spare.odb \
		SPARE_MAP=$(SPARE_MAP) $(VERIFY_RUN) scripts/check_floorplan.tcl,FAIL spare cells: $$short cells named spare_.*($$count expected)); \
	$(call expect_failure,measure_unclocked_flop,DB=$(VERIFY)/faults/plant_unclocked_flop.odb MEASURE=clock \
		SPARE_MAP=$(SPARE_MAP) $(VERIFY_RUN) scripts/measure_layout.tcl,measure: FAIL$(comma) planted_flop/CLK is clocked by 0 clocks); \
	$(call expect_failure,measure_spare_count,DB=$(VERIFY)/faults/rename_spare.odb MEASURE=cells \
		SPARE_MAP=$(SPARE_MAP) $(VERIFY_RUN) scripts/measure_layout.tcl,measure: FAIL$(comma) $$short cells named spare_.*$$count expected); \
	$(call expect_failure,scan_sim_unclocked_flop,SPARE_MAP=$(SPARE_MAP) $(PYTHON) scripts/scan_shift_sim.py \
		--netlist $(VERIFY)/scan/plant_unclocked_flop.v --chains $$chains --work $(VERIFY)/faults/plant_unclocked_flop \
		--threads $(VERIFY_THREADS),scan-sim: FAIL$(comma) netlist: 1 of .* flops outside the spares are on no chain$(comma) planted_flop first); \
	$(call expect_failure,scan_sim_spare_count,SPARE_MAP=$(SPARE_MAP) $(PYTHON) scripts/scan_shift_sim.py \
		--netlist $(VERIFY)/scan/rename_spare.v --chains $$chains --work $(VERIFY)/faults/rename_spare \
		--threads $(VERIFY_THREADS),scan-sim: FAIL$(comma) netlist: $$short cells named spare_.*$$count expected); \
	if [ -n "$$failed" ]; then echo "verify-spare-faults: a bad input was not caught:$$failed"; exit 1; fi; \
	echo "verify-spare-faults: every check failed on its planted flop and on its spare count"

# the used spare flop leaves the set-aside through the mapping alone, so a mapping that
# names the unused flop of its cluster in its place, and a chain report from before the
# change, must each fail
.PHONY: verify-spare-faults-eco
verify-spare-faults-eco:
	@db="$(or $(DB),$(SPARE_DB))"; failed=""; faults=$(VERIFY)/faults; \
	test -n "$(SPARE_MAP)" || { echo "verify-spare-faults-eco: FAIL, SPARE_MAP names no mapping"; exit 1; }; \
	test -n "$$db" || { echo "verify-spare-faults-eco: FAIL, no database with a clock tree"; exit 1; }; \
	stage=$$(basename $$db .odb); \
	$(chain_report); \
	mkdir -p $$faults; \
	$(write_netlist); \
	$(PYTHON) tests/cases/swap_spare_flop.py $(SPARE_MAP) $$faults/swapped_spare_flop.tsv \
		|| { echo "verify-spare-faults-eco: FAIL, no mapping with the spare flop swapped"; exit 1; }; \
	$(PYTHON) tests/cases/unchain_spare.py $$chains $(SPARE_MAP) $$faults/unchained_spare.txt \
		|| { echo "verify-spare-faults-eco: FAIL, no chain report without the spare flop"; exit 1; }; \
	swapped=$$faults/swapped_spare_flop.tsv; \
	$(call expect_failure,floorplan_swapped_spare_flop,FLOORPLAN_DB=$$db SPARE_MAP=$$swapped \
		$(VERIFY_RUN) scripts/check_floorplan.tcl,FAIL flop clocks: 1 of .* spare_c[0-9]*_SDFHx1_[0-9]* on no clock port first); \
	$(call expect_failure,measure_swapped_spare_flop,DB=$$db MEASURE=clock SPARE_MAP=$$swapped \
		$(VERIFY_RUN) scripts/measure_layout.tcl,measure: FAIL$(comma) spare_c[0-9]*_SDFHx1_[0-9]*/CLK is clocked by 0 clocks); \
	$(call expect_failure,scan_sim_swapped_spare_flop,SPARE_MAP=$$swapped $(PYTHON) scripts/scan_shift_sim.py \
		--netlist $(VERIFY)/scan/$$stage.v --chains $$chains --work $$faults/swapped_spare_flop \
		--threads $(VERIFY_THREADS),scan-sim: FAIL$(comma) .*: 1 spare flops of .*swapped_spare_flop.tsv are on no chain); \
	$(call expect_failure,scan_sim_unchained_spare,SPARE_MAP=$(SPARE_MAP) $(PYTHON) scripts/scan_shift_sim.py \
		--netlist $(VERIFY)/scan/$$stage.v --chains $$faults/unchained_spare.txt --work $$faults/unchained_spare \
		--threads $(VERIFY_THREADS),scan-sim: FAIL$(comma) .*unchained_spare.txt: 1 spare flops of .* are on no chain); \
	if [ -n "$$failed" ]; then echo "verify-spare-faults-eco: a bad input was not caught:$$failed"; exit 1; fi; \
	echo "verify-spare-faults-eco: every check failed on the swapped spare flop and on the chain report without it"

# the README's picture of the final database, cells coloured by unit
LAYOUT_MAP ?= runs/release_3.1_layout.png
layout-map:
	@test -f $(BUILD)/6_final.odb || { echo "layout-map: FAIL, no $(BUILD)/6_final.odb"; exit 1; }
	$(OPENROAD) -python -no_splash -exit flow/unit_map.py $(BUILD)/6_final.odb $(LAYOUT_MAP) 900

# clock gate enables by frame cycle, on the RTL and the bench's workload run
frame-activity:
	@mkdir -p $(VERIFY)
	$(PYTHON) scripts/frame_activity.py --work $(VERIFY)/frame_activity --threads $(VERIFY_THREADS) > $(VERIFY)/frame_activity.txt
	@sed -n '/^cycles/,$$p' $(VERIFY)/frame_activity.txt
