# hand-off views with the derates of the constraints in their setup and hold arcs
DERATE_THREADS ?= $(THREADS)
DERATE_SLEW ?= 80
VIEW_TIMING_MODE := $(shell printf 'source flow/settings.tcl\nputs $$views(timing_mode)\n' | tclsh)

$(BUILD)/derate.key: $(RAW_VIEWS)/$(DESIGN)_ff.lib FORCE
	$(call update_key, cat $(BUILD)/views.key flow/derate_views.tcl flow/derate_liberty.py flow/libraries.tcl constraints/environment.tcl; \
		$(call settings,views scan); echo $(DERATE_SLEW))

# one OpenROAD session a corner, then the table edit, which writes nothing unless
# every corner measured; $(1) is the build folder and $(2) its logs
define derate_views
	@test -n "$(VIEW_CORNERS)" || { echo "derate: flow/settings.tcl gives no corners"; exit 1; }
	@mkdir -p $(1)/derate
	@for corner in $(VIEW_CORNERS); do \
		start=$$(date +%s); \
		rm -f $(1)/derate/derates_$$corner.tsv; \
		VIEW_CORNER=$$corner VIEWS_FROM=$(1)/raw_views DB=$(1)/6_final.odb DERATE_WORK=$(1)/derate \
			DERATE_SLEW=$(DERATE_SLEW) THREADS=$(DERATE_THREADS) $(OPENROAD_RUN) flow/derate_views.tcl \
			> $(2)/7_derate_$$corner.log 2>&1 \
			|| { echo "derate: FAIL, measurement at $$corner, see $(2)/7_derate_$$corner.log"; exit 1; }; \
		echo "7_derate_$$corner $$(( $$(date +%s) - start )) s" | tee -a $(2)/runtime.txt; \
	done
	$(PYTHON) flow/derate_liberty.py --views-from $(1)/raw_views --views-to $(1)/views --database $(1)/6_final.odb \
		--work $(1)/derate --transition $(DERATE_SLEW) --corners $(VIEW_CORNERS) --mode $(VIEW_TIMING_MODE) --modes $(VIEW_MODES)
endef

$(BUILD)/views/$(DESIGN)_ff.lib: $(BUILD)/derate.key
	$(call derate_views,$(BUILD),$(LOGS))
