THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
RTL_DIR ?= rtl
ENGINE := $(BUILD)/engine

.PHONY: all synth engine engine-abstract engine-pictures clean-engine FORCE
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
	$(call stamp,$(ENGINE)/10_detail_place.odb flow/engine/abstract.tcl $(COMMON_TCL) $(ENGINE_SDC) tools/layout_hook.tcl,THREADS=$(THREADS))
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

clean-engine:
	rm -rf $(ENGINE)

.DELETE_ON_ERROR:
.SECONDARY:

include flow/top/top.mk
include murphi/model.mk

# floorplan and scan targets of the placed engine alone
.PHONY: check-floorplan-engine
check-floorplan-engine: $(ENGINE)/10_detail_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py $(ENGINE)/10_detail_place.def

# hand-worked cases of the reference model
.PHONY: model-selftest
MODEL_SELFTEST := $(BUILD)/model_selftest
model-selftest:
	verilator --binary -j 2 --top-module model_selftest -Mdir $(MODEL_SELFTEST) \
	  rtl/rxe_pkg.sv model/rxe_model_pkg.sv model/rxe_stimulus_pkg.sv tests/cases/model_selftest.sv > $(MODEL_SELFTEST).log 2>&1 \
	  || (tail -20 $(MODEL_SELFTEST).log; exit 1)
	$(MODEL_SELFTEST)/Vmodel_selftest > $(MODEL_SELFTEST).out || (tail -20 $(MODEL_SELFTEST).out; exit 1)
	tail -1 $(MODEL_SELFTEST).out

# the continuous-integration steps
.PHONY: ci
ci:
	scripts/ci.sh
