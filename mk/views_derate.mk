# hand-off views with the derates of the constraints in their setup and hold arcs
DERATE_WORK := $(BUILD)/derate
DERATE_THREADS ?= $(THREADS)
DERATE_SLEW ?= 80
VIEW_TIMING_MODE := $(shell printf 'source flow/settings.tcl\nputs $$views(timing_mode)\n' | tclsh)

$(BUILD)/derate.key: $(RAW_VIEWS)/$(DESIGN)_ff.lib FORCE
	$(call update_key, cat $(BUILD)/views.key flow/derate_views.tcl flow/derate_liberty.py flow/libraries.tcl constraints/environment.tcl; \
		$(call settings,views scan); echo $(DERATE_SLEW))

# one OpenROAD session a corner, then the table edit, which writes nothing unless every corner measured
$(BUILD)/views/$(DESIGN)_ff.lib: $(BUILD)/derate.key
	@test -n "$(VIEW_CORNERS)" || { echo "derate: flow/settings.tcl gives no corners"; exit 1; }
	@mkdir -p $(DERATE_WORK)
	@for corner in $(VIEW_CORNERS); do \
		start=$$(date +%s); \
		rm -f $(DERATE_WORK)/derates_$$corner.tsv; \
		VIEW_CORNER=$$corner VIEWS_FROM=$(RAW_VIEWS) DB=$(BUILD)/6_final.odb DERATE_WORK=$(DERATE_WORK) \
			DERATE_SLEW=$(DERATE_SLEW) THREADS=$(DERATE_THREADS) $(OPENROAD_RUN) flow/derate_views.tcl \
			> $(LOGS)/7_derate_$$corner.log 2>&1 \
			|| { echo "derate: FAIL, measurement at $$corner, see $(LOGS)/7_derate_$$corner.log"; exit 1; }; \
		echo "7_derate_$$corner $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtime.txt; \
	done
	$(PYTHON) flow/derate_liberty.py --views-from $(RAW_VIEWS) --views-to $(BUILD)/views --database $(BUILD)/6_final.odb \
		--work $(DERATE_WORK) --transition $(DERATE_SLEW) --corners $(VIEW_CORNERS) --mode $(VIEW_TIMING_MODE) --modes $(VIEW_MODES)
