# the floorplan's frame, written once from the final database of release 1.1
# (build/eco/build/isolation_unit/6_final.odb of a build at that release's commit)
FRAME_DEF := $(shell printf 'source flow/settings.tcl\nputs $$floorplan(frame)\n' | tclsh)

.PHONY: frame

frame:
	@test -n "$(FRAME_FROM)" || { echo "frame: give FRAME_FROM=<final database of release 1.1>"; exit 1; }
	@test -f "$(FRAME_FROM)" || { echo "frame: no $(FRAME_FROM)"; exit 1; }
	FRAME_FROM=$(FRAME_FROM) FRAME_DEF=$(FRAME_DEF) $(OPENROAD_RUN) scripts/write_frame.tcl
