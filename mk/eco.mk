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
