# release 1.1 views with the derates of the constraints in their setup and hold arcs
DERATE_FROM = $(or $(VIEWS_FROM),$(ECO)/$(BUILD)/views)
DERATE_DB = $(or $(DB),$(ECO)/$(BUILD)/6_final.odb)
DERATE_TO = $(or $(VIEWS_TO),$(ECO)/views)
DERATE_WORK ?= build/derate
DERATE_THREADS ?= $(THREADS)
DERATE_SLEW ?= 80
ECO_VIEWS := eco/views
VIEW_TIMING_MODE := $(shell printf 'source flow/settings.tcl\nputs $$views(timing_mode)\n' | tclsh)

.PHONY: derated-views eco-views

# one OpenROAD session a corner and one at a time, then the table edit
derated-views:
	@test -n "$(VIEW_CORNERS)" || { echo "derated-views: flow/settings.tcl gives no corners"; exit 1; }
	@for file in $(DERATE_DB) $(DERATE_FROM)/$(DESIGN).spef; do \
		test -f $$file || { echo "derated-views: no $$file"; exit 1; }; \
	done
	@mkdir -p $(DERATE_WORK)
	@for corner in $(VIEW_CORNERS); do \
		start=$$(date +%s); \
		rm -f $(DERATE_WORK)/derates_$$corner.tsv; \
		VIEW_CORNER=$$corner VIEWS_FROM=$(DERATE_FROM) DB=$(DERATE_DB) DERATE_WORK=$(DERATE_WORK) DERATE_SLEW=$(DERATE_SLEW) THREADS=$(DERATE_THREADS) \
			$(OPENROAD_RUN) flow/derate_views.tcl > $(DERATE_WORK)/derate_$$corner.log 2>&1 \
			|| { echo "derated-views: FAIL, measurement at $$corner, see $(DERATE_WORK)/derate_$$corner.log"; exit 1; }; \
		echo "derated-views: $$corner measured in $$(( $$(date +%s) - start )) s"; \
	done
	@$(PYTHON) flow/derate_liberty.py --views-from $(DERATE_FROM) --views-to $(DERATE_TO) --database $(DERATE_DB) \
		--work $(DERATE_WORK) --transition $(DERATE_SLEW) --corners $(VIEW_CORNERS) --mode $(VIEW_TIMING_MODE) --modes $(VIEW_MODES)

# the committed views of release 1.1, renewed from the ECO build like make views does for views/
eco-views: $(DERATE_TO)/$(DESIGN)_ff.lib
	@mkdir -p $(ECO_VIEWS)
	@for file in $(COMMITTED_VIEWS); do \
		if ! cmp -s $(DERATE_TO)/$$file $(ECO_VIEWS)/$$file; then cp $(DERATE_TO)/$$file $(ECO_VIEWS)/$$file; echo "$(ECO_VIEWS)/$$file written"; fi; \
	done
