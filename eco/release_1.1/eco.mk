# release 1.1: the pass-bit rule as an ECO on the routed database of release 1.0
ECO := build/eco
ECO_PATCH := eco/stream_error_pass.patch
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_COPIES := Makefile mk flow constraints signoff scripts

.PHONY: eco-sources

# patched copy of the sources beside copies of the flow, so that the flow's own
# scripts run unchanged on it; eco.json names the copy from the root
eco-sources:
	@mkdir -p $(ECO)
	@cd $(ECO) && rm -rf rtl tb design.json $(ECO_COPIES)
	@cp -r rtl tb design.json $(ECO_COPIES) $(ECO)/
	@patch -s -p1 -d $(ECO) < $(ECO_PATCH)
	@jq '.files |= map("$(ECO)/" + .) | .inc |= map("$(ECO)/" + .) | .bench.files |= map("$(ECO)/" + .) | .bench.inc |= map("$(ECO)/" + .)' \
		$(ECO)/design.json > build/eco.json.tmp
	@mv build/eco.json.tmp build/eco.json
	@echo "eco-sources: $(ECO_PATCH) applied to a copy in $(ECO)"

# the ECO's stages: synthesis of the copy for equivalence, the patch on release 1.0's
# final database, then the unchanged finish and view scripts run in the copy
ECO_BUILD := $(ECO)/$(BUILD)
ECO_LOGS := $(ECO_BUILD)/logs
ECO_SCRIPT := flow/eco_stream_error_pass.tcl

.PHONY: eco-synth eco-layout eco-finish signoff-eco eco-map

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

$(ECO_BUILD)/eco.key: $(BUILD)/6_final.gds eco-sources FORCE
	$(call eco_key, cat $(BUILD)/finish.key $(ECO_SCRIPT) $(SDC_INPUTS); $(call settings,route eco finish); echo $(THREADS))

$(ECO_BUILD)/5_eco.odb: $(ECO_BUILD)/eco.key
	$(call eco_stage,ECO_BUILD=$(ECO_BUILD) $(OPENROAD_RUN) $(ECO_SCRIPT),5_eco)

$(ECO_BUILD)/finish.key: $(ECO_BUILD)/5_eco.odb FORCE
	$(call eco_key, cat $(ECO_BUILD)/eco.key flow/finish.tcl flow/stream.py; $(call settings,finish); $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')

# the ECO's layout and parasitics are written without dates, so that they repeat
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/finish.key
	$(call eco_stage,(cd $(ECO) && $(OPENROAD_RUN) flow/finish.tcl),6_final)
	$(PYTHON) scripts/undated.py clear $@ $(ECO_BUILD)/5_eco.spef

$(ECO_BUILD)/views.key: $(ECO_BUILD)/6_final.gds FORCE
	$(call eco_key, cat $(ECO_BUILD)/finish.key flow/views.tcl $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) $(SDC_INPUTS) \
		/opt/signoff/sdc.tcl signoff/$(DESIGN).limits.toml; $(call settings,views scan))

$(ECO_BUILD)/views/$(DESIGN)_ff.lib: $(ECO_BUILD)/views.key
	$(call eco_stage,(cd $(ECO) && $(OPENROAD_RUN) flow/views.tcl),7_views)
	$(PYTHON) scripts/undated.py clear $(ECO_BUILD)/views/$(DESIGN).spef

# views with the constraints' derates in their setup and hold arcs, from the ECO's own views
$(ECO)/views/$(DESIGN)_ff.lib: $(ECO_BUILD)/views/$(DESIGN)_ff.lib
	$(MAKE) --no-print-directory derated-views

eco-layout: $(ECO_BUILD)/5_eco.odb
eco-finish: $(ECO_BUILD)/6_final.gds

# the project's own checks on the ECO database run in the copy, whose design.json
# and build folder are the ECO's
ECO_SIGNOFF_VARS := FOUR_STATE_NETLISTS="$(BUILD)/1_synth.v $(BUILD)/6_final.v" SPEF=$(BUILD)/5_eco.spef

signoff-eco: eco-synth $(ECO)/views/$(DESIGN)_ff.lib
	@failed=""; \
	$(or $(SIGNOFF),signoff) run $(ECO_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for target in scan-sim four-state-sim measure-routed; do \
		echo "== make $$target (ECO)"; \
		$(MAKE) --no-print-directory -C $(ECO) $$target $(ECO_SIGNOFF_VARS) || failed="$$failed $$target"; \
	done; \
	echo "== make check-views-eco"; \
	$(MAKE) --no-print-directory check-views-eco || failed="$$failed check-views-eco"; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco: every check passed"

# layout picture of the ECO, new cells red and the start cells on their nets blue
eco-map:
	$(OPENROAD) -python -no_splash -exit scripts/eco_map.py $(BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb runs/release_1.1_eco.png 900
