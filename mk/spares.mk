SPARE_DB ?= $(BUILD)/6_final.odb
SPARE_REPORT ?= $(BUILD)/reports/spare_report.txt
SPARE_FAULTS = $(VERIFY)/spare_faults
SPARE_REPORT_RUN = SPARE_MAP=$(SPARE_MAP) $(VERIFY_RUN) scripts/spare_report.tcl
SPARE_COUNT = $(shell printf 'source flow/settings.tcl\nputs $$spares(count)\n' | tclsh)

# the spares that a metal-only change takes into use (the spare mapping of release 2.1,
# at its commit), left empty for a database in which every spare is still tied and open
SPARE_MAP ?=

.PHONY: spare-report spare-faults spare-faults-eco

# every spare with its place and pins, the distance to the nearest cluster of each type, and the cluster rules
spare-report:
	SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(SPARE_REPORT) $(SPARE_REPORT_RUN)

define spare_fault
	$(call expect_failure,spare_$(1),SPARE_DB=$(SPARE_FAULTS)/$(1).odb SPARE_REPORT=$(SPARE_FAULTS)/$(1).txt \
		$(SPARE_REPORT_RUN),$(2))
endef

# the clean database must pass and every bad copy fail with its own line. The
# copies (about 85 MB each from the final database) are kept only after a miss.
spare-faults:
	@failed=""; mkdir -p $(SPARE_FAULTS) $(VERIFY)/faults; \
	rm -f $(SPARE_FAULTS)/*.odb $(SPARE_FAULTS)/*.txt; \
	if ! SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(SPARE_FAULTS)/clean.txt $(SPARE_REPORT_RUN) > $(SPARE_FAULTS)/clean.log 2>&1; then \
		grep "^spare report" $(SPARE_FAULTS)/clean.log || true; \
		echo "spare-faults: FAIL, the report does not pass on $(SPARE_DB), see $(SPARE_FAULTS)/clean.log"; exit 1; \
	fi; \
	DB=$(SPARE_DB) FAULTS=$(SPARE_FAULTS) $(VERIFY_RUN) tests/cases/plant_spare_faults.tcl > $(SPARE_FAULTS)/plant.log 2>&1 \
		|| { echo "spare-faults: FAIL, no bad copies of $(SPARE_DB), see $(SPARE_FAULTS)/plant.log"; exit 1; }; \
	$(call spare_fault,output_net,^FAIL spare_c07_AND2x2_1 pin Y: output on net spare_fault_probe); \
	$(call spare_fault,input_off_tie,^FAIL spare_c12_NAND2x1_0 pin B: input on net spare_c13_low); \
	$(call spare_fault,tie_net_dont_touch,^FAIL tie_spare_c30 pin L: tie net spare_c30_low has no dont_touch); \
	$(call spare_fault,gate_dont_touch,^FAIL spare_c15_BUFx4_0: gate without dont_touch); \
	$(call spare_fault,flop_dont_touch,^FAIL spare_c05_SDFHx1_0: flop with dont_touch); \
	$(call spare_fault,second_tie,^FAIL cluster c02: 2 tie cells); \
	$(call spare_fault,no_tie,^FAIL cluster c10: 0 tie cells); \
	$(call spare_fault,supply_open,^FAIL spare_c18_OR2x2_0 pin VDD: supply pin on no net); \
	$(call spare_fault,unfixed,^FAIL spare_c21_INVx2_1: placement status PLACED); \
	$(call spare_fault,missing_spare,^FAIL spare count: $$(( $(SPARE_COUNT) - 1 )) cells named); \
	$(call spare_fault,no_spares,^FAIL section spares: no rows); \
	if [ -n "$$failed" ]; then echo "spare-faults: a bad database was not caught:$$failed"; exit 1; fi; \
	rm -f $(SPARE_FAULTS)/*.odb; \
	echo "spare-faults: the report passed on $(SPARE_DB) and failed on each of its bad copies"

# the database of a metal-only change and its mapping must pass together, and each
# bad copy of the database or of the mapping must fail with its own line
SPARE_MAP_FAULTS = $(VERIFY)/spare_map_faults

define spare_map_fault
	$(call expect_failure,spare_map_$(1),SPARE_DB=$(2) SPARE_REPORT=$(SPARE_MAP_FAULTS)/$(1).txt \
		SPARE_MAP=$(3) $(VERIFY_RUN) scripts/spare_report.tcl,$(4))
endef

spare-faults-eco:
	@failed=""; faults=$(SPARE_MAP_FAULTS); \
	test -n "$(SPARE_MAP)" || { echo "spare-faults-eco: FAIL, SPARE_MAP names no mapping"; exit 1; }; \
	mkdir -p $$faults $(VERIFY)/faults; \
	rm -f $$faults/*.odb $$faults/*.tsv $$faults/*.txt; \
	if ! SPARE_DB=$(SPARE_DB) SPARE_REPORT=$$faults/clean.txt $(SPARE_REPORT_RUN) > $$faults/clean.log 2>&1; then \
		grep "^spare report" $$faults/clean.log || true; \
		echo "spare-faults-eco: FAIL, the report does not pass on $(SPARE_DB) with $(SPARE_MAP), see $$faults/clean.log"; exit 1; \
	fi; \
	DB=$(SPARE_DB) SPARE_MAP=$(SPARE_MAP) FAULTS=$$faults $(VERIFY_RUN) tests/cases/plant_eco_spare_faults.tcl \
		> $$faults/plant.log 2>&1 || { echo "spare-faults-eco: FAIL, no bad copies of $(SPARE_DB), see $$faults/plant.log"; exit 1; }; \
	$(PYTHON) tests/cases/plant_spare_map_faults.py $(SPARE_MAP) $$faults >> $$faults/plant.log 2>&1 \
		|| { echo "spare-faults-eco: FAIL, no bad copies of $(SPARE_MAP), see $$faults/plant.log"; exit 1; }; \
	$(call spare_map_fault,left_tied,$$faults/left_tied.odb,$(SPARE_MAP),^FAIL spare_c[0-9]*_.*: mapped as .* still tied and open); \
	$(call spare_map_fault,swapped_inputs,$$faults/swapped_inputs.odb,$(SPARE_MAP),^FAIL spare_c[0-9]*_.* pin A: on net .*$(comma) .* has ); \
	$(call spare_map_fault,rewire_undone,$$faults/rewire_undone.odb,$(SPARE_MAP),^FAIL .* pin .*: still on net .*$(comma) which .* moves to ); \
	$(call spare_map_fault,unlisted_rewire,$$faults/unlisted_rewire.odb,$(SPARE_MAP),^FAIL .*/.*: on new net eco_.*$(comma) which .* does not give it); \
	$(call spare_map_fault,used_tie_net_dont_touch,$$faults/used_tie_net_dont_touch.odb,$(SPARE_MAP),^FAIL tie_spare_c[0-9]* pin L: tie net spare_c[0-9]*_low has no dont_touch); \
	$(call spare_map_fault,unmapped,$(SPARE_DB),$$faults/unmapped.tsv,^FAIL spare_c[0-9]*_.*: in use (pin .* on net .*)$(comma) not in ); \
	$(call spare_map_fault,unlisted_pin,$(SPARE_DB),$$faults/unlisted_pin.tsv,^FAIL spare_c[0-9]*_.* pin .*: on net .*$(comma) not listed in ); \
	$(call spare_map_fault,unparsed_line,$(SPARE_DB),$$faults/unparsed_line.tsv,^FAIL read: SPARE_MAP .* line [0-9]*: neither a spare nor a rewire line); \
	$(call spare_map_fault,no_mapping,$(SPARE_DB),$$faults/absent.tsv,^FAIL read: SPARE_MAP .*absent.tsv: no readable mapping file); \
	if [ -n "$$failed" ]; then echo "spare-faults-eco: a bad database or mapping was not caught:$$failed"; exit 1; fi; \
	rm -f $$faults/*.odb; \
	echo "spare-faults-eco: the report passed on $(SPARE_DB) with $(SPARE_MAP) and failed on each bad copy"
