SIGNOFF_OUTPUT ?= build/signoff/$(DESIGN)
FINAL_GDS ?= $(BUILD)/6_final.gds
FINAL_DEF ?= $(BUILD)/6_final.def
DRC_TABLE ?= $(BUILD)/reports/drc_classes.txt
DRC_LEFS = $(shell printf 'source flow/settings.tcl\nputs [concat $$common(cell_lefs) $$common(macro_lef)]\n' | tclsh)
DRC_FAULTS = $(VERIFY)/faults

.PHONY: drc-classes verify-drc-classes

# sign-off's DRC markers by rule, and by the cells, grid or signal wires that they touch
drc-classes:
	@mkdir -p $(dir $(DRC_TABLE))
	$(PYTHON_EXE) scripts/drc_classes.py --signoff $(SIGNOFF_OUTPUT) --gds $(FINAL_GDS) --def $(FINAL_DEF) \
		--lef $(DRC_LEFS) --output $(DRC_TABLE)

DRC_CLASSES_RUN = $(PYTHON_EXE) scripts/drc_classes.py --gds $(FINAL_GDS) --def $(FINAL_DEF) --lef $(DRC_LEFS) \
	--output $(DRC_FAULTS)/drc_classes.txt --signoff

verify-drc-classes:
	@failed=""; mkdir -p $(DRC_FAULTS); \
	for fault in truncated_lyrdb no_deck bad_marker; do \
		$(PYTHON_EXE) tests/cases/break_drc_output.py $(SIGNOFF_OUTPUT) $$fault $(DRC_FAULTS)/drc_$$fault || exit 1; \
	done; \
	$(call expect_failure,drc_truncated_lyrdb,$(DRC_CLASSES_RUN) $(DRC_FAULTS)/drc_truncated_lyrdb,cannot read .*window3.lyrdb); \
	$(call expect_failure,drc_no_deck,$(DRC_CLASSES_RUN) $(DRC_FAULTS)/drc_no_deck,has no drc deck section); \
	$(call expect_failure,drc_bad_marker,$(DRC_CLASSES_RUN) $(DRC_FAULTS)/drc_bad_marker,cannot parse marker of); \
	if [ -n "$$failed" ]; then echo "verify-drc-classes: a bad input was not caught:$$failed"; exit 1; fi; \
	echo "verify-drc-classes: drc-classes failed on every bad input"
