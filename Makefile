THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
RTL_DIR ?= rtl
ENGINE := $(BUILD)/engine

.PHONY: all synth engine engine-abstract engine-pictures engine-final clean-engine FORCE
all: engine-abstract engine-pictures

include $(wildcard tools/*.mk)

# content stamps: a stamp file is rewritten only when the hash of its inputs
# changes, so that a stage reruns on new content and never on a new date
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))

# synthesis
RESETS_rxe_engine = core_reset ring_reset
RESETS_rxe_top = rst_core_n rst_ring_n
BLACKBOXES_rxe_top = rxe_engine

$(BUILD)/synth/%.inputs: FORCE
	$(call stamp,$(RTL_FILES) constraints/$*_func.sdc tools/synth.tcl,THREADS=$(THREADS) $(PLATFORM_DIR))

synth: $(BUILD)/synth/rxe_engine/netlist.v $(BUILD)/synth/rxe_top/netlist.v

# engine layout, one database and DEF for each stage
ENGINE_NETLIST ?= $(BUILD)/synth/rxe_engine/netlist.v
ENGINE_SDC := constraints/rxe_engine_func.sdc
COMMON_TCL := $(sort $(wildcard flow/common/*.tcl))

ENGINE_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DESIGN=rxe_engine \
  NETLIST=$(ENGINE_NETLIST) SDC=$(ENGINE_SDC) ENGINE_DIR=$(ENGINE)

# stage, previous stage
define engine_stage
$(ENGINE)/$(1).inputs: FORCE | $(if $(2),$(ENGINE)/$(2).odb,$(ENGINE_NETLIST))
	$$(call stamp,$(if $(2),$(ENGINE)/$(2).odb,$(ENGINE_NETLIST)) flow/engine/$(1).tcl $(COMMON_TCL) $(ENGINE_SDC) tools/layout_hook.tcl,THREADS=$(THREADS))
$(ENGINE)/$(1).odb: $(ENGINE)/$(1).inputs
	$(ENGINE_ENV) STAGE_IN=$(if $(2),$(ENGINE)/$(2).odb) STAGE_OUT=$(ENGINE)/$(1) \
	  $(LAYOUT) -log $(ENGINE)/$(1).log flow/engine/$(1).tcl > /dev/null || (tail -20 $(ENGINE)/$(1).log; exit 1)
endef

$(eval $(call engine_stage,1_floorplan,))
$(eval $(call engine_stage,2_macros,1_floorplan))
$(eval $(call engine_stage,3_pins,2_macros))
$(eval $(call engine_stage,4_taps,3_pins))
$(eval $(call engine_stage,5_power,4_taps))
$(eval $(call engine_stage,6_scan_swap,5_power))
$(eval $(call engine_stage,7_global_place,6_scan_swap))
$(eval $(call engine_stage,8_scan_stitch,7_global_place))
$(eval $(call engine_stage,9_repair,8_scan_stitch))
$(eval $(call engine_stage,10_detail_place,9_repair))

engine: $(ENGINE)/10_detail_place.odb

# abstract of the placed engine for the top: LEF of the L and a first Liberty at SS
$(ENGINE)/abstract.inputs: FORCE | $(ENGINE)/10_detail_place.odb
	$(call stamp,$(ENGINE)/10_detail_place.odb flow/engine/abstract.tcl flow/engine/abstract_lef.tcl $(COMMON_TCL) $(ENGINE_SDC) tools/layout_hook.tcl,THREADS=$(THREADS))
$(ENGINE)/ABSTRACT_READY: $(ENGINE)/abstract.inputs
	rm -f $@
	$(ENGINE_ENV) STAGE_IN=$(ENGINE)/10_detail_place.odb \
	  $(LAYOUT_ABSTRACT) -log $(ENGINE)/abstract.log flow/engine/abstract.tcl > /dev/null || (tail -20 $(ENGINE)/abstract.log; exit 1)
engine-abstract: $(ENGINE)/ABSTRACT_READY

# pictures of the placed engine
$(ENGINE)/pictures.inputs: FORCE | $(ENGINE)/10_detail_place.odb
	$(call stamp,$(ENGINE)/10_detail_place.def flow/engine/pictures.tcl,)
$(ENGINE)/placed.png: $(ENGINE)/pictures.inputs
	ENGINE_DIR=$(ENGINE) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/engine/pictures.tcl > $(ENGINE)/pictures.log 2>&1 || (tail -20 $(ENGINE)/pictures.log; exit 1)
engine-pictures: $(ENGINE)/placed.png

# engine back end, at the slow and the fast corner, on a thread count fixed
# here so that its results repeat: stage, previous stage
ENGINE_BACK_THREADS := 6
ENGINE_BACK_ENV = $(ENGINE_ENV) THREADS=$(ENGINE_BACK_THREADS) CTS_OPTIONS="$(ENGINE_CTS_OPTIONS)" ROUTE_OPTIONS="$(ENGINE_ROUTE_OPTIONS)"

define engine_back_stage
$(ENGINE)/$(1).inputs: FORCE | $(ENGINE)/$(2).odb
	$$(call stamp,$(ENGINE)/$(2).odb $(ENGINE)/8_scan_stitch.chains flow/engine/$(1).tcl flow/engine/corners.tcl $(COMMON_TCL) $(ENGINE_SDC) tools/layout_hook.tcl $(ENGINE_ROUTE_CLOSURE),THREADS=$(ENGINE_BACK_THREADS) $(ENGINE_CTS_OPTIONS) $(ENGINE_ROUTE_OPTIONS))
$(ENGINE)/$(1).odb: $(ENGINE)/$(1).inputs
	$(ENGINE_BACK_ENV) STAGE_IN=$(ENGINE)/$(2).odb STAGE_OUT=$(ENGINE)/$(1) \
	  $(LAYOUT_ENGINE_BACK) -log $(ENGINE)/$(1).log flow/engine/$(1).tcl > /dev/null || (tail -20 $(ENGINE)/$(1).log; exit 1)
endef

$(eval $(call engine_back_stage,11_cts,10_detail_place))
$(eval $(call engine_back_stage,12_repair_timing,11_cts))
$(eval $(call engine_back_stage,13_global_route,12_repair_timing))
$(eval $(call engine_back_stage,14_detail_route,13_global_route))
$(eval $(call engine_back_stage,15_final,14_detail_route))

# hand-off views of a routed engine: views folder, final stage without its
# extension, stage folder
ENGINE_VIEWS := $(ENGINE)/views
ENGINE_VIEW_ENV = $(ENGINE_BACK_ENV) ENGINE_DIR=$(3) STAGE_IN=$(2).odb VIEW_DIR=$(1)

# GDS from the final DEF with the cells' layouts, the SRAMs as black boxes
PYTHON_EXE ?= python3
ENGINE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
ENGINE_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Liberty for each corner, each from a session with that corner alone:
# views folder, final stage, stage folder, file tag, corner
define engine_liberty
$(1)/rxe_engine_$(4).lib: $(2).odb $(1)/rxe_engine_model.sdc flow/engine/view_liberty.tcl flow/engine/corners.tcl
	$(ENGINE_VIEW_ENV) CORNER=$(5) SDC=$(1)/rxe_engine_model.sdc SPEF=$(2).spef STAGE_OUT=$(1)/rxe_engine_$(4) \
	  $$(LAYOUT_ENGINE_VIEW) -log $(1)/rxe_engine_$(4).log flow/engine/view_liberty.tcl > /dev/null \
	  || (tail -20 $(1)/rxe_engine_$(4).log; exit 1)
endef

define engine_views
# the timing models are written without the ports' drivers, since a model
# counts the driver into every arc
$(1)/rxe_engine_model.sdc: $$(ENGINE_SDC)
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$$(eval $$(call engine_liberty,$(1),$(2),$(3),ss,SS))
$$(eval $$(call engine_liberty,$(1),$(2),$(3),tt,TT))
$$(eval $$(call engine_liberty,$(1),$(2),$(3),ff,FF))

$(1)/rxe_engine.lef: $(2).odb flow/engine/view_lef.tcl flow/engine/abstract_lef.tcl flow/common/outline.tcl
	mkdir -p $$(@D)
	$(ENGINE_VIEW_ENV) STAGE_OUT=$(1)/rxe_engine $$(LAYOUT_ENGINE_BACK) -log $(1)/rxe_engine_lef.log flow/engine/view_lef.tcl > /dev/null \
	  || (tail -20 $(1)/rxe_engine_lef.log; exit 1)

$(1)/rxe_engine.gds: $(2).odb flow/common/stream_gds.py
	mkdir -p $$(@D)
	$$(PYTHON_EXE) flow/common/stream_gds.py --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt $$(addprefix --lef ,$$(ENGINE_LEFS)) \
	  $$(addprefix --gds ,$$(ENGINE_CELL_GDS)) --black-box '^fakeram_' $(2).def $$@

# netlist, parasitics, constraints and scan chains as the final stage wrote them
$(1)/rxe_engine.%: $(2).odb
	mkdir -p $$(@D)
	cp $(2).$$* $$@
endef

$(eval $(call engine_views,$(ENGINE_VIEWS),$(ENGINE)/15_final,$(ENGINE)))

# The list of views, whose first line the top reads for the LEF, goes to
# ABSTRACT_READY after the placed engine's abstract, which would overwrite it.
ENGINE_VIEW_FILES := $(addprefix $(ENGINE_VIEWS)/rxe_engine,.lef _ss.lib _tt.lib _ff.lib .v .spef .sdc .chains .gds)
$(ENGINE_VIEWS)/list: $(ENGINE_VIEW_FILES) | $(ENGINE)/ABSTRACT_READY
	printf '%s\n' $(ENGINE_VIEW_FILES) > $@
	cp $@ $(ENGINE)/ABSTRACT_READY

# picture of the routed engine
$(ENGINE)/routed.png: $(ENGINE)/15_final.odb flow/engine/routed_picture.tcl
	ENGINE_DIR=$(ENGINE) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/engine/routed_picture.tcl > $(ENGINE)/routed_picture.log 2>&1 \
	  || (tail -20 $(ENGINE)/routed_picture.log; exit 1)

engine-final: $(ENGINE_VIEWS)/list $(ENGINE)/routed.png

clean-engine:
	rm -rf $(ENGINE)

.DELETE_ON_ERROR:
.SECONDARY:

include flow/top/top.mk
include flow/handoff.mk
include murphi/model.mk
include $(wildcard scripts/checks.mk)
include eco/eco.mk

# floorplan and scan targets of the placed engine alone
.PHONY: check-floorplan-engine
check-floorplan-engine: $(ENGINE)/10_detail_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py $(ENGINE)/10_detail_place.def

# hand-worked cases of the reference model
.PHONY: model-selftest
MODEL_SELFTEST := $(BUILD)/model_selftest
model-selftest:
	@mkdir -p $(BUILD)
	verilator --binary -j 2 --top-module model_selftest -Mdir $(MODEL_SELFTEST) \
	  rtl/rxe_pkg.sv model/rxe_model_pkg.sv model/rxe_stimulus_pkg.sv tests/cases/model_selftest.sv > $(MODEL_SELFTEST).log 2>&1 \
	  || (tail -20 $(MODEL_SELFTEST).log; exit 1)
	$(MODEL_SELFTEST)/Vmodel_selftest > $(MODEL_SELFTEST).out || (tail -20 $(MODEL_SELFTEST).out; exit 1)
	tail -1 $(MODEL_SELFTEST).out

# descriptors for engines that are absent with six engines
.PHONY: test-six-engines
SIX_ENGINES := $(BUILD)/six_engines
SIX_ENGINES_FILES = $(RTL_DIR)/rxe_pkg.sv $(filter-out %/rxe_pkg.sv,$(RTL_FILES)) $(wildcard tb/models/*.sv) \
  model/rxe_model_pkg.sv model/rxe_stimulus_pkg.sv tb/rxe_tb_pkg.sv tb/rxe_scoreboard_pkg.sv tb/rxe_test_pkg.sv \
  tb/rxe_output_monitor.sv tb/rxe_ring_bfm.sv tests/cases/six_engines_tb.sv
test-six-engines:
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module six_engines_tb -Itb -Mdir $(SIX_ENGINES) \
	  $(SIX_ENGINES_FILES) > $(SIX_ENGINES).log 2>&1 || (tail -20 $(SIX_ENGINES).log; exit 1)
	$(SIX_ENGINES)/Vsix_engines_tb > $(SIX_ENGINES).out || (tail -20 $(SIX_ENGINES).out; exit 1)
	tail -1 $(SIX_ENGINES).out

# drawn cases of the short-edge spacing deck, each rule just inside its
# distance and at it
.PHONY: test-short-edges
test-short-edges:
	@mkdir -p $(BUILD)
	$(PYTHON_EXE) tests/short_edges/cases.py $(BUILD)/short_edges_cases > $(BUILD)/short_edges_cases.out 2>&1 \
	  || (cat $(BUILD)/short_edges_cases.out; exit 1)
	tail -1 $(BUILD)/short_edges_cases.out

# Every level and revision from its sources to GDS, then the sign-off of each
# configuration and the project's own checks of each revision. Each runs even
# after another one fails, and the last lines give every verdict. A top's run
# needs most of the memory and takes about an hour and a half, so the tops run
# one at a time (the turn lane) and set the wall time. The engines' runs go
# first, side by side, since each top reads its engine's verdict, and the tops
# wait for all of them, since an engine's run takes some 9 GB. The rest runs
# in a second lane beside the tops, one job at a time: the top's power, IR
# and macros checks with the engine's view as a block (they count only blocks
# as macros and the top is laid out with the ring view, whose notch its cells
# fill), and the own checks. A job in the second lane is the kernel's first choice if memory runs
# out, so that a top's run is never the one ended. The own checks there run
# one timing session at a time: four sessions of the flat top (some 5.6 GB
# each) beside a top's run (up to 32 GB) ran out of memory in run E.
SIGNOFF_REVISIONS := base $(ECO_REVISIONS)
SIGNOFF := $(BUILD)/signoff
SIGNOFF_ENGINE_CORES := 5
SIGNOFF_BESIDE_CORES := 4
SIGNOFF_CHECK_THREADS := 1
SIGNOFF_TOP_CORES := 10
SIGNOFF_TURN := flock $(SIGNOFF)/turn.lock
SIGNOFF_BESIDE := flock $(SIGNOFF)/beside.lock choom -n 1000 --
SIGNOFF_CHECKS = $(SIGNOFF_BESIDE) $(MAKE) --no-print-directory checks CHECK_THREADS=$(SIGNOFF_CHECK_THREADS)
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_OPTIONS ?=
signoff_name = $(if $(filter base,$(2)),$(1),$(1)_$(2))
comma := ,

.PHONY: signoff signoff-views signoff-runs
# The top reads the engine's views when its make starts, so the engine is
# built by a make of its own first.
signoff-views:
	$(MAKE) engine-final
	$(MAKE) top-final top-gds top-pictures
	$(MAKE) $(ECO_REVISIONS) $(foreach revision,$(ECO_REVISIONS),$(BUILD)/handoff/rxe_top/$(revision)/rxe_top.gds)

# the engines' runs, side by side
define signoff_engine
.PHONY: signoff-$(1)
signoff-$(1):
	@mkdir -p $(SIGNOFF)
	-signoff run signoff/$(1).toml -j $(SIGNOFF_ENGINE_CORES) $(SIGNOFF_OPTIONS) --out $(SIGNOFF)/$(1) > $(SIGNOFF)/$(1).log 2>&1
endef
$(foreach revision,$(SIGNOFF_REVISIONS),$(eval $(call signoff_engine,$(call signoff_name,rxe_engine,$(revision)))))

# a revision's top, and the same top with the block view
define signoff_revision
.PHONY: signoff-$(3) signoff-$(3)_block_view
signoff-$(3): $(foreach revision,$(SIGNOFF_REVISIONS),signoff-$(call signoff_name,rxe_engine,$(revision)))
	-$(SIGNOFF_TURN) signoff run signoff/$(3).toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_OPTIONS) --out $(SIGNOFF)/$(3) > $(SIGNOFF)/$(3).log 2>&1
signoff-$(3)_block_view: signoff-$(2)
	-$(SIGNOFF_BESIDE) signoff run signoff/$(3).toml -j $(SIGNOFF_BESIDE_CORES) --only power$(comma)ir$(comma)macros -D view=block -D engine_lef=$(TOP)/rxe_engine_block.lef \
	  --out $(SIGNOFF)/$(3)_block_view > $(SIGNOFF)/$(3)_block_view.log 2>&1
endef
$(foreach revision,$(SIGNOFF_REVISIONS),$(eval $(call signoff_revision,$(revision),$(call signoff_name,rxe_engine,$(revision)),$(call signoff_name,rxe_top,$(revision)))))

# the own checks of each revision, on its engine and the base's top; the IR
# split reads the engine's run and the top's run with the block view
.PHONY: $(SIGNOFF_REVISIONS:%=checks-%)
checks-base: signoff-rxe_engine signoff-rxe_top_block_view
	-$(SIGNOFF_CHECKS) > $(SIGNOFF)/checks-base.log 2>&1
define revision_checks
checks-$(1): signoff-rxe_engine_$(1) signoff-rxe_top_$(1)_block_view
	-$(SIGNOFF_CHECKS) CHECKS=$(BUILD)/$(1)/checks CHECK_ENGINE=$(BUILD)/$(1)/engine \
	  CHECK_ENGINE_FINAL=$(BUILD)/$(1)/engine/18_final CHECK_TOP_GDS=$(BUILD)/handoff/rxe_top/$(1)/rxe_top.gds \
	  IR_ENGINE_REPORT=$(SIGNOFF)/rxe_engine_$(1) \
	  IR_TOP_REPORT=$(SIGNOFF)/rxe_top_$(1)_block_view > $(SIGNOFF)/checks-$(1).log 2>&1
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call revision_checks,$(revision))))

signoff-runs: $(foreach revision,$(SIGNOFF_REVISIONS),checks-$(revision) signoff-$(call signoff_name,rxe_top,$(revision)))

# a run passes with SIGNOFF PASS, OPEN, or PARTIAL where it was asked for
# some checks only and none failed
SIGNOFF_LOGS = $(foreach revision,$(SIGNOFF_REVISIONS),$(call signoff_name,rxe_engine,$(revision)) \
  $(call signoff_name,rxe_top,$(revision)) $(call signoff_name,rxe_top,$(revision))_block_view checks-$(revision))
signoff:
	$(MAKE) signoff-views
	@mkdir -p $(SIGNOFF)
	rm -f $(SIGNOFF_LOGS:%=$(SIGNOFF)/%.log)
	$(MAKE) -j 12 signoff-runs
	@status=0; \
	for name in $(SIGNOFF_LOGS); do \
	  last=$$(tail -n 1 $(SIGNOFF)/$$name.log 2>/dev/null); \
	  echo "$$name: $${last:-no verdict}"; \
	  case "$$last" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"checks passed"*) ;; \
	    "SIGNOFF PARTIAL"*) grep -q '^FAIL' $(SIGNOFF)/$$name.log && status=1 ;; \
	    *) status=1 ;; esac; \
	done; \
	exit $$status

# excerpts of the sign-off reports for runs/excerpts: timing, IR, power,
# equivalence, frozen items and goals of each level and revision, and the
# block-view runs' power, IR and macros; EXCERPT_RUN names the run
EXCERPT_RUN ?= the main build
EXCERPT_DIR := runs/excerpts
EXCERPT_CHECKS := slack$(comma)ir$(comma)power$(comma)equiv$(comma)rtl$(comma)frozen$(comma)goals
EXCERPT_ENTRIES := $(foreach revision,$(SIGNOFF_REVISIONS),$(call signoff_name,rxe_engine,$(revision))=$(EXCERPT_CHECKS) \
  $(call signoff_name,rxe_top,$(revision))=$(EXCERPT_CHECKS) $(call signoff_name,rxe_top,$(revision))_block_view=power$(comma)ir$(comma)macros)
.PHONY: signoff-excerpts
signoff-excerpts:
	@mkdir -p $(EXCERPT_DIR)
	@set -e; for entry in $(EXCERPT_ENTRIES); do name=$${entry%%=*}; \
	  { echo "# generated by make signoff-excerpts (scripts/signoff_excerpt.py) from the report.json of the $$name run, $(EXCERPT_RUN)"; \
	    python3 scripts/signoff_excerpt.py --checks $${entry#*=} $(SIGNOFF)/$$name/report.json; } > $(EXCERPT_DIR)/$$name.txt.new; \
	  mv $(EXCERPT_DIR)/$$name.txt.new $(EXCERPT_DIR)/$$name.txt; done

# pictures for the documents, drawn from the routed layouts
.PHONY: doc-pictures
doc-pictures: $(ENGINE)/routed.png $(TOP)/routed.png
	convert $(ENGINE)/routed.png -resize 600x doc/images/rxe_engine_routed.png
	convert $(TOP)/routed.png -resize 600x doc/images/rxe_top_routed.png

# the continuous-integration steps
.PHONY: ci
ci:
	scripts/ci.sh
