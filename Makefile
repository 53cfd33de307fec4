SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := isolation_unit
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs

THREADS ?= 8
RTL_FILES ?= $(shell jq -r '.files[]' design.json)
FLOW_SDC ?= constraints/flow.sdc
export THREADS RTL_FILES FLOW_SDC
SDC_INPUTS = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3
export PYTHON_EXE

.PHONY: all synth floorplan pdn scan gpl place cts route eco finish views signoff clean FORCE
all: place

# the text views are committed in views/, the netlist and parasitics stay in the build
VIEW_CORNERS := $(shell printf 'source flow/settings.tcl\nputs $$views(corners)\n' | tclsh)
VIEW_MODES := $(shell printf 'source flow/settings.tcl\nputs $$views(modes)\n' | tclsh)
RAW_VIEWS := $(shell printf 'source flow/settings.tcl\nputs $$views(raw_folder)\n' | tclsh)
COMMITTED_VIEWS := README.md $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan.odb
gpl: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
finish: $(BUILD)/6_final.gds
views: $(BUILD)/views/$(DESIGN)_ff.lib
	@test -n "$(VIEW_MODES)" -a -n "$(VIEW_CORNERS)" || { echo "views: flow/settings.tcl gives no modes or corners"; exit 1; }
	@mkdir -p views
	@for file in $(COMMITTED_VIEWS); do \
		if ! cmp -s $(BUILD)/views/$$file views/$$file; then cp $(BUILD)/views/$$file views/$$file; echo "views/$$file written"; fi; \
	done

# stage keys hold a hash of what a stage reads and change only with that content,
# so a fresh checkout with its file dates does not rerun a stage
settings = printf 'source flow/settings.tcl\nforeach a {common $(1)} {puts [lsort -stride 2 [array get $$a]]}\n' | tclsh

define update_key
	@mkdir -p $(LOGS)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

define run_stage
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(LOGS)/$(2).log; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtime.txt
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit

$(BUILD)/synth.key: FORCE
	$(call update_key, cat $(RTL_FILES) flow/synth.tcl flow/libraries.tcl; $(call settings,synth); $(YOSYS) -V)

$(BUILD)/1_synth.v: $(BUILD)/synth.key
	$(call run_stage,$(YOSYS) -c flow/synth.tcl,1_synth)

$(BUILD)/floorplan.key: $(BUILD)/1_synth.v FORCE
	$(call update_key, cat $(BUILD)/synth.key flow/floorplan.tcl flow/common.tcl flow/libraries.tcl scripts/spare_map.tcl floorplan/isolation_unit_frame.def; $(call settings,floorplan); $(OPENROAD) -version)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.key
	$(call run_stage,$(OPENROAD_RUN) flow/floorplan.tcl,2_1_floorplan)

$(BUILD)/pdn.key: $(BUILD)/2_1_floorplan.odb FORCE
	$(call update_key, cat $(BUILD)/floorplan.key flow/pdn.tcl; $(call settings,pdn))

$(BUILD)/2_2_pdn.odb: $(BUILD)/pdn.key
	$(call run_stage,$(OPENROAD_RUN) flow/pdn.tcl,2_2_pdn)

$(BUILD)/scan.key: $(BUILD)/2_2_pdn.odb FORCE
	$(call update_key, cat $(BUILD)/pdn.key flow/scan.tcl; $(call settings,scan))

$(BUILD)/2_3_scan.odb: $(BUILD)/scan.key
	$(call run_stage,$(OPENROAD_RUN) flow/scan.tcl,2_3_scan)

$(BUILD)/gpl.key: $(BUILD)/2_3_scan.odb FORCE
	$(call update_key, cat $(BUILD)/scan.key flow/global_place.tcl $(SDC_INPUTS); $(call settings,place scan); echo $(THREADS))

$(BUILD)/3_1_global_place.odb: $(BUILD)/gpl.key
	$(call run_stage,$(OPENROAD_RUN) flow/global_place.tcl,3_1_global_place)

$(BUILD)/place.key: $(BUILD)/3_1_global_place.odb FORCE
	$(call update_key, cat $(BUILD)/gpl.key flow/place.tcl flow/spares.tcl flow/unit_map.py $(SDC_INPUTS); $(call settings,place spares floorplan))

$(BUILD)/3_place.odb: $(BUILD)/place.key
	$(call run_stage,$(OPENROAD_RUN) flow/place.tcl,3_place)

$(BUILD)/cts.key: $(BUILD)/3_place.odb FORCE
	$(call update_key, cat $(BUILD)/place.key flow/cts.tcl flow/scan_order.tcl $(SDC_INPUTS); $(call settings,cts floorplan spares); echo $(THREADS))

$(BUILD)/4_cts.odb: $(BUILD)/cts.key
	$(call run_stage,$(OPENROAD_RUN) flow/cts.tcl,4_cts)

$(BUILD)/route.key: $(BUILD)/4_cts.odb FORCE
	$(call update_key, cat $(BUILD)/cts.key flow/route.tcl $(SDC_INPUTS); $(call settings,route); echo $(THREADS))

$(BUILD)/5_route.odb: $(BUILD)/route.key
	$(call run_stage,$(OPENROAD_RUN) flow/route.tcl,5_route)

# slew and timing repair on the routed database, with its extracted parasitics
$(BUILD)/eco.key: $(BUILD)/5_route.odb FORCE
	$(call update_key, cat $(BUILD)/route.key flow/eco.tcl $(SDC_INPUTS); $(call settings,eco route); echo $(THREADS))

$(BUILD)/5_eco.odb: $(BUILD)/eco.key
	$(call run_stage,$(OPENROAD_RUN) flow/eco.tcl,5_eco)

$(BUILD)/finish.key: $(BUILD)/5_eco.odb FORCE
	$(call update_key, cat $(BUILD)/eco.key flow/finish.tcl flow/stream.py; $(call settings,finish); $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')

# the database, DEF and netlist are written on the way to the GDS
$(BUILD)/6_final.gds: $(BUILD)/finish.key
	$(call run_stage,$(OPENROAD_RUN) flow/finish.tcl,6_final)

# the mode constraints source the sign-off's clock arrival helper, whose figures go into the views
$(BUILD)/views.key: $(BUILD)/6_final.gds FORCE
	$(call update_key, cat $(BUILD)/finish.key flow/views.tcl $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) $(SDC_INPUTS) \
		/opt/signoff/sdc.tcl signoff/$(DESIGN).limits.toml; $(call settings,views scan))

# views without the derates, which mk/views_derate.mk adds into $(BUILD)/views
$(RAW_VIEWS)/$(DESIGN)_ff.lib: $(BUILD)/views.key
	$(call run_stage,$(OPENROAD_RUN) flow/views.tcl,7_views)

# every check runs even after a failure, and the target fails if any of them did
SIGNOFF_SCRIPTS := scan-sim four-state-sim measure-routed check-views spare-report check-floorplan-routed
SIGNOFF_VARS := FOUR_STATE_NETLISTS="$(BUILD)/1_synth.v $(BUILD)/6_final.v" SPEF=$(BUILD)/5_eco.spef

# the committed views are judged against these, so they are not copied over here;
# a release passes SIGNOFF_ARGS=--release
signoff: $(BUILD)/views/$(DESIGN)_ff.lib
	@failed=""; \
	$(or $(SIGNOFF),signoff) run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for target in $(SIGNOFF_SCRIPTS); do \
		echo "== make $$target"; \
		$(MAKE) --no-print-directory $$target $(SIGNOFF_VARS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

clean:
	rm -rf $(BUILD)

-include $(wildcard mk/*.mk)
