# release 2.1: the zero-energy rule as a metal-only ECO on the routed database of release 2.0
ECO := build/eco
ECO_PATCH := eco/energy_zero.patch
ECO_MAP := eco/energy_zero_spares.tsv
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_COPIES := Makefile mk flow constraints signoff scripts eco tests doc floorplan
ECO_BUILD := $(ECO)/$(BUILD)
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_VIEWS := eco/views
ECO_RUN = ECO_START=$(BUILD) ECO_BUILD=$(ECO_BUILD) SPARE_MAP=$(ECO_MAP) THREADS=$(THREADS)

.PHONY: eco-sources eco-synth eco-layout eco-finish eco-views signoff-eco eco-map

# patched copy of the sources beside copies of the flow, so that the flow's own
# scripts run unchanged on it; eco.json names the copy from the root
eco-sources:
	@mkdir -p $(ECO)
	@cd $(ECO) && rm -rf rtl tb model design.json $(ECO_COPIES)
	@cp -r rtl tb model design.json $(ECO_COPIES) $(ECO)/
	@patch -s -p1 -d $(ECO) < $(ECO_PATCH)
	@jq '.files |= map("$(ECO)/" + .) | .inc |= map("$(ECO)/" + .) | .bench.files |= map("$(ECO)/" + .) | .bench.inc |= map("$(ECO)/" + .)' \
		$(ECO)/design.json > build/eco.json.tmp
	@mv build/eco.json.tmp build/eco.json
	@echo "eco-sources: $(ECO_PATCH) applied to a copy in $(ECO)"

# synthesis of the patched RTL, for equivalence only
eco-synth: eco-sources
	$(MAKE) --no-print-directory -C $(ECO) synth

define eco_key
	@mkdir -p $(ECO_LOGS)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

define eco_stage
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(ECO_LOGS)/$(2).log; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/runtime.txt
endef

# the mapping applied to the final database of 2.0, with the changed nets'
# wiring removed and their layers in 2.0 listed
$(ECO_BUILD)/edit.key: $(BUILD)/6_final.gds FORCE
	$(call eco_key, cat $(BUILD)/finish.key eco/edit.py scripts/net_layers.py $(ECO_MAP))

$(ECO_BUILD)/5_1_edit.odb: $(ECO_BUILD)/edit.key
	$(call eco_stage,$(ECO_RUN) $(OPENROAD) -python -no_splash -exit eco/edit.py,5_1_eco_edit)
	$(PYTHON) scripts/net_layers.py --def $(BUILD)/6_final.def --nets $(ECO_REPORTS)/eco_changed_nets.txt \
		--output $(ECO_REPORTS)/eco_layers_2.0.txt

# the changed nets alone on M2 to M5, every other wire held
$(ECO_BUILD)/route.key: $(ECO_BUILD)/5_1_edit.odb FORCE
	$(call eco_key, cat $(ECO_BUILD)/edit.key eco/route.py eco/route_keepouts.tsv; echo $(THREADS))

$(ECO_BUILD)/5_eco.odb: $(ECO_BUILD)/route.key
	$(call eco_stage,$(ECO_RUN) $(OPENROAD) -python -no_splash -exit eco/route.py,5_2_eco_route)

# timing of 2.0 and of the change, and the change's parasitics
$(ECO_BUILD)/5_eco.spef: $(ECO_BUILD)/5_eco.odb eco/timing.tcl
	$(call eco_stage,DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/5_eco.spef REPORT=$(ECO_REPORTS)/eco_timing_2.0.txt \
		SPARE_MAP=$(ECO_MAP) $(OPENROAD_RUN) eco/timing.tcl,5_3_eco_timing_2.0)
	$(call eco_stage,DB=$(ECO_BUILD)/5_eco.odb SPEF_OUT=$@.tmp REPORT=$(ECO_REPORTS)/eco_timing_2.1.txt \
		SPARE_MAP=$(ECO_MAP) $(OPENROAD_RUN) eco/timing.tcl,5_3_eco_timing_2.1)
	@mv $@.tmp $@

$(ECO_BUILD)/finish.key: $(ECO_BUILD)/5_eco.spef FORCE
	$(call eco_key, cat $(ECO_BUILD)/route.key flow/finish.tcl flow/stream.py; $(call settings,finish); $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')

# the flow's finish in the copy; it adds no fill, since 2.0's rows are full
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/finish.key | eco-sources
	$(call eco_stage,(cd $(ECO) && $(OPENROAD_RUN) flow/finish.tcl),6_final)
	@for report in $(BUILD)/reports/*; do \
		test -e $(ECO_REPORTS)/$$(basename $$report) || cp $$report $(ECO_REPORTS)/; \
	done
	$(PYTHON) scripts/undated.py clear $@ $(ECO_BUILD)/5_eco.spef
	$(PYTHON) scripts/net_layers.py --def $(ECO_BUILD)/6_final.def --nets $(ECO_REPORTS)/eco_changed_nets.txt \
		--output $(ECO_REPORTS)/eco_layers_2.1.txt

$(ECO_BUILD)/views.key: $(ECO_BUILD)/6_final.gds FORCE
	$(call eco_key, cat $(ECO_BUILD)/finish.key flow/views.tcl $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) $(SDC_INPUTS) \
		/opt/signoff/sdc.tcl signoff/$(DESIGN).limits.toml; $(call settings,views scan))

$(ECO_BUILD)/raw_views/$(DESIGN)_ff.lib: $(ECO_BUILD)/views.key
	$(call eco_stage,(cd $(ECO) && $(OPENROAD_RUN) flow/views.tcl),7_views)
	$(PYTHON) scripts/undated.py clear $(ECO_BUILD)/raw_views/$(DESIGN).spef

$(ECO_BUILD)/derate.key: $(ECO_BUILD)/raw_views/$(DESIGN)_ff.lib FORCE
	$(call eco_key, cat $(ECO_BUILD)/views.key flow/derate_views.tcl flow/derate_liberty.py flow/libraries.tcl constraints/environment.tcl; \
		$(call settings,views scan); echo $(DERATE_SLEW))

$(ECO_BUILD)/views/$(DESIGN)_ff.lib: $(ECO_BUILD)/derate.key
	$(call derate_views,$(ECO_BUILD),$(ECO_LOGS))

eco-layout: $(ECO_BUILD)/5_eco.spef
eco-finish: $(ECO_BUILD)/6_final.gds

# the committed views of 2.1, renewed from the ECO build as make views does for views/
eco-views: $(ECO_BUILD)/views/$(DESIGN)_ff.lib
	@mkdir -p $(ECO_VIEWS)
	@for file in $(COMMITTED_VIEWS); do \
		if ! cmp -s $(ECO_BUILD)/views/$$file $(ECO_VIEWS)/$$file; then cp $(ECO_BUILD)/views/$$file $(ECO_VIEWS)/$$file; echo "$(ECO_VIEWS)/$$file written"; fi; \
	done

# the project's own checks on the ECO database run in the copy, whose build
# folder is the ECO's, with the mapping that says which spares are in use
ECO_SIGNOFF_SCRIPTS := scan-sim four-state-sim measure-routed spare-report check-floorplan-routed
ECO_SIGNOFF_VARS := FOUR_STATE_NETLISTS="$(BUILD)/1_synth.v $(BUILD)/6_final.v" SPEF=$(BUILD)/5_eco.spef SPARE_MAP=$(ECO_MAP)

signoff-eco: eco-synth $(ECO_BUILD)/views/$(DESIGN)_ff.lib
	@failed=""; \
	$(or $(SIGNOFF),signoff) run $(ECO_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for target in $(ECO_SIGNOFF_SCRIPTS); do \
		echo "== make $$target (2.1)"; \
		$(MAKE) --no-print-directory -C $(ECO) $$target $(ECO_SIGNOFF_VARS) || failed="$$failed $$target"; \
	done; \
	echo "== make check-views (2.1)"; \
	$(MAKE) --no-print-directory -C $(ECO) check-views CHECKED_VIEWS=$(CURDIR)/$(ECO_VIEWS) || failed="$$failed check-views"; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco: every check passed"

# layout picture of 2.1: used spares, rewired cells and the change's wiring
eco-map:
	$(OPENROAD) -python -no_splash -exit scripts/eco_map.py $(ECO_BUILD)/6_final.odb $(ECO_MAP) \
		$(ECO_REPORTS)/eco_changed_nets.txt runs/release_2.1_layout.png 900
