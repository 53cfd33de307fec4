SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PLACED_DB := $(BUILD)/3_1_global_place.odb
CHECK_OUTPUT := build/signoff/$(DESIGN)_check
CHECK_STEPS := check-signoff gpl check-early check-model check-floorplan

.PHONY: check check-floorplan-routed $(filter check-%,$(CHECK_STEPS))

# every step runs even after a failure, and the target fails if any of them did
check:
	@failed=""; passed=0; failures=0; \
	for step in $(CHECK_STEPS); do \
		echo "== make $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; failures=$$((failures + 1)); fi; \
	done; \
	if [ -n "$$failed" ]; then \
		echo "make check: failed:$$failed"; \
	fi; \
	echo "check: $$passed passed, $$failures failed"; \
	test -z "$$failed"

# a folder of its own keeps the whole run's report in build/signoff/$(DESIGN), which make drc-classes reads
check-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CHECK_OUTPUT)

check-early:
	test -f $(PLACED_DB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DB)

check-model:
	$(PYTHON) model/test_isolation_model.py

# the spare cells come in at the placement stage, after this database
check-floorplan:
	FLOORPLAN_DB=$(PLACED_DB) SPARES_EXPECTED=0 SPARE_MAP= $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# the routed database holds every spare, and the flops must still all be on chains
check-floorplan-routed:
	FLOORPLAN_DB=$(BUILD)/6_final.odb SPARE_MAP=$(SPARE_MAP) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
