# Revisions of the engine after netlist freeze. Each is a series of RTL
# patches applied to a copy of the sources, synthesized as the base is, and
# an ECO that takes the changed logic onto the routed engine of the revision
# it follows.
ECO_REVISIONS := eco1 eco2
ECO_PATCHES_eco1 := eco/eco1.patch
ECO_PATCHES_eco2 := eco/eco1.patch eco/eco2.patch
ECO_START_eco1 := $(ENGINE)/15_final
ECO_START_eco2 := $(BUILD)/eco1/engine/18_final
ECO_SOURCES := rtl model tb tests
ECO_SOURCE_FILES = $(sort $(shell find $(ECO_SOURCES) -type f))

# cells added or moved against the start, the specification's limit
ECO_CELL_LIMIT := 300

ECO_LIBERTY = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# stages of a revision, each on the previous one's database: revision,
# stage, previous stage's files without extension, further inputs, and
# files that the previous stage wrote beside its database
define eco_stage
$(BUILD)/$(1)/engine/$(2).inputs: FORCE | $(3).odb $(4)
	$$(call stamp,$(3).odb $(4) $(5) flow/eco/$(2).tcl flow/engine/corners.tcl $(COMMON_TCL) $(ENGINE_SDC) tools/eco_layout_hook.tcl $(ENGINE_ROUTE_CLOSURE),THREADS=$(ENGINE_BACK_THREADS) $(ENGINE_ROUTE_OPTIONS))
$(BUILD)/$(1)/engine/$(2).odb: $(BUILD)/$(1)/engine/$(2).inputs
	$$(ECO_ENV_$(1)) STAGE_IN=$(3).odb STAGE_OUT=$(BUILD)/$(1)/engine/$(2) \
	  $$(LAYOUT_ECO) -log $(BUILD)/$(1)/engine/$(2).log flow/eco/$(2).tcl > /dev/null \
	  || (tail -20 $(BUILD)/$(1)/engine/$(2).log; exit 1)
endef

define eco_revision
ECO_ENV_$(1) = $(ENGINE_BACK_ENV) ENGINE_DIR=$(BUILD)/$(1)/engine START=$(ECO_START_$(1)) EDITS=$(BUILD)/$(1)/engine/patch.tcl

# sources with the revision's patches
$(BUILD)/$(1)/src.inputs: FORCE
	$$(call stamp,$$(ECO_SOURCE_FILES) $(ECO_PATCHES_$(1)),)
$(BUILD)/$(1)/src/applied: $(BUILD)/$(1)/src.inputs
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r $(ECO_SOURCES) $$(@D)
	for patch in $(ECO_PATCHES_$(1)); do patch -p1 -s -d $$(@D) < $$$$patch || exit 1; done
	touch $$@
$(1)-sources: $(BUILD)/$(1)/src/applied

# synthesis of the patched RTL by the base's own rule, whose content stamps
# decide whether it runs
$(BUILD)/$(1)/synth/rxe_engine/netlist.v: $(BUILD)/$(1)/src/applied FORCE
	$$(MAKE) --no-print-directory BUILD=$(BUILD)/$(1) RTL_DIR=$(BUILD)/$(1)/src/rtl $$@
$(BUILD)/$(1)/synth/rxe_engine/reference.v: $(BUILD)/$(1)/synth/rxe_engine/netlist.v
	$$(MAKE) --no-print-directory BUILD=$(BUILD)/$(1) RTL_DIR=$(BUILD)/$(1)/src/rtl $$@
$(1)-synth: $(BUILD)/$(1)/synth/rxe_engine/netlist.v

# netlist patch against the start
$(BUILD)/$(1)/engine/patch.inputs: FORCE | $(BUILD)/$(1)/synth/rxe_engine/netlist.v $(ECO_START_$(1)).odb
	$$(call stamp,$(BUILD)/$(1)/synth/rxe_engine/netlist.v $(ECO_START_$(1)).v scripts/eco_patch.py,$$(ECO_LIBERTY))
$(BUILD)/$(1)/engine/patch.tcl: $(BUILD)/$(1)/engine/patch.inputs
	python3 scripts/eco_patch.py --start $(ECO_START_$(1)).v --revised $(BUILD)/$(1)/synth/rxe_engine/netlist.v \
	  $$(addprefix --liberty ,$$(ECO_LIBERTY)) --prefix $(1)_ --hold scan_en=0 --skip-port 'scan_out\[\d+\]' \
	  --edits $$@ --summary $(BUILD)/$(1)/engine/patch.summary

$$(eval $$(call eco_stage,$(1),16_patch,$(ECO_START_$(1)),$(BUILD)/$(1)/engine/patch.tcl,$(ECO_START_$(1)).chains $(ECO_START_$(1)).spef))
$$(eval $$(call eco_stage,$(1),17_route,$(BUILD)/$(1)/engine/16_patch,,$(BUILD)/$(1)/engine/16_patch.start $(BUILD)/$(1)/engine/16_patch.nets))
$$(eval $$(call eco_stage,$(1),18_final,$(BUILD)/$(1)/engine/17_route,,$(BUILD)/$(1)/engine/16_patch.start $(BUILD)/$(1)/engine/16_patch.chains))

# the cells that the revision adds or moves, against the limit
$(BUILD)/$(1)/engine/cells.ok: $(BUILD)/$(1)/engine/18_final.odb
	awk '$$$$1 == "cells_added" { added = $$$$2 } $$$$1 == "cells_moved" { moved = $$$$2 } \
	  END { print "cells added", added, "moved", moved; exit (added == "" || moved == "" || added + moved > $(ECO_CELL_LIMIT)) }' \
	  $(BUILD)/$(1)/engine/18_final.summary > $$@ || (cat $$@; rm -f $$@; exit 1)

# views, whose LEF must be the base engine's exactly; a wire that the
# revision adds near the engine's edges must lie well inside what the top's
# view of the engine obstructs, since the base's top is routed beside it
$$(eval $$(call engine_views,$(BUILD)/$(1)/engine/views,$(BUILD)/$(1)/engine/18_final,$(BUILD)/$(1)/engine))
$(BUILD)/$(1)/engine/views/edges.txt: $(BUILD)/$(1)/engine/views/rxe_engine.gds $(TOP_ENGINE_OUTLINE) flow/top/engine_edge_shapes.py
	$$(PYTHON_EXE) flow/top/engine_edge_shapes.py $$< $(TOP_ENGINE_OUTLINE) $(ENGINE_EDGE_DEPTH) $$@
$(BUILD)/$(1)/engine/views/list: $(addprefix $(BUILD)/$(1)/engine/views/rxe_engine,.lef _ss.lib _tt.lib _ff.lib .v .spef .sdc .chains .gds) \
  $(ENGINE_VIEWS)/rxe_engine.lef $(BUILD)/$(1)/engine/cells.ok $(BUILD)/$(1)/engine/views/edges.txt $(TOP)/rxe_engine_edges.txt \
  $(TOP_ENGINE_VIEW) flow/top/edge_compare.py
	cmp $(ENGINE_VIEWS)/rxe_engine.lef $(BUILD)/$(1)/engine/views/rxe_engine.lef
	$$(PYTHON_EXE) flow/top/edge_compare.py $(TOP)/rxe_engine_edges.txt $(BUILD)/$(1)/engine/views/edges.txt \
	  $(TOP_ENGINE_VIEW) $(TOP_ENGINE_OUTLINE) 0.1
	printf '%s\n' $(addprefix $(BUILD)/$(1)/engine/views/rxe_engine,.lef _ss.lib _tt.lib _ff.lib .v .spef .sdc .chains .gds) > $$@
$(1): $(BUILD)/$(1)/engine/views/list

# the final netlist against the revision's RTL
$(1)-equiv: $(BUILD)/$(1)/engine/18_final.odb $(BUILD)/$(1)/synth/rxe_engine/reference.v
	$$(MAKE) --no-print-directory BUILD=$(BUILD)/$(1) RTL_DIR=$(BUILD)/$(1)/src/rtl $(BUILD)/$(1)/equiv/rxe_engine_18_final/verdict

.PHONY: $(1) $(1)-sources $(1)-synth $(1)-equiv
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))
