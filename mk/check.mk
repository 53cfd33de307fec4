SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PLACED_DB := $(BUILD)/3_1_global_place.odb
CHECK_STEPS := check-signoff check-signoff-eco gpl check-early check-model check-floorplan

.PHONY: check $(filter check-%,$(CHECK_STEPS))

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

check-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# release 1.1 on the patched copy of the sources
check-signoff-eco: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage

check-early:
	test -f $(PLACED_DB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

check-model:
	$(PYTHON) model/test_isolation_model.py

# the spare cells come in at the placement stage, after this database
check-floorplan:
	FLOORPLAN_DB=$(PLACED_DB) SPARES_EXPECTED=0 $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
