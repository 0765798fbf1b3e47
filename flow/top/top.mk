.PHONY: top-floorplan top-place top-cts top-route top-final top-gds top-pictures check-floorplan clean-top

TOP := $(BUILD)/top
TOP_NETLIST ?= $(BUILD)/synth/rxe_top/netlist.v
TOP_SDC := constraints/rxe_top_func.sdc

# The engine's own abstract once its flow has written one (the first line of
# ABSTRACT_READY names the LEF), else the estimate. The outline is taken from
# the placed engine that the abstract was written from, since a later engine
# floorplan may already have moved on.
ifneq ($(wildcard $(ENGINE)/ABSTRACT_READY),)
TOP_ENGINE_LEF := $(shell head -n 1 $(ENGINE)/ABSTRACT_READY)
TOP_ENGINE_OUTLINE := $(ENGINE)/10_detail_place.def
TOP_ENGINE_LIB := $(wildcard $(dir $(TOP_ENGINE_LEF))rxe_engine_ss.lib)
TOP_ENGINE_LIB_FAST := $(wildcard $(dir $(TOP_ENGINE_LEF))rxe_engine_ff.lib)
TOP_ENGINE_GDS := $(wildcard $(dir $(TOP_ENGINE_LEF))rxe_engine.gds)
TOP_ENGINE_EDGES := $(TOP)/rxe_engine_edges.txt
else
TOP_ENGINE_LEF := $(TOP)/rxe_engine_estimate.lef
TOP_ENGINE_OUTLINE := $(TOP)/rxe_engine_estimate.def
TOP_ENGINE_LIB :=
endif
TOP_ENGINE_VIEW := $(TOP)/rxe_engine_view.lef

$(TOP)/rxe_engine_estimate.lef $(TOP)/rxe_engine_estimate.def &: flow/top/engine_estimate.tcl
	mkdir -p $(TOP)
	tclsh flow/top/engine_estimate.tcl $(TOP)/rxe_engine_estimate.lef $(TOP)/rxe_engine_estimate.def

$(TOP_ENGINE_VIEW): $(TOP_ENGINE_LEF) $(TOP_ENGINE_OUTLINE) $(TOP_ENGINE_EDGES) flow/top/engine_view.tcl
	mkdir -p $(TOP)
	tclsh flow/top/engine_view.tcl $(TOP_ENGINE_LEF) $(TOP_ENGINE_OUTLINE) $@ $(TOP_ENGINE_EDGES)

# The engine's wires within ENGINE_EDGE_DEPTH of its edges. The strips that
# the view opens reach 0.242 um in on the west and east edges and 0.338 um at
# the notch's pins, and the end-of-line rule of M4 reaches 0.04 um past a
# wire's end, so the band reaches 0.378 um and a little more.
ENGINE_EDGE_DEPTH := 0.4
ifneq ($(TOP_ENGINE_GDS),)
$(TOP_ENGINE_EDGES): $(TOP_ENGINE_GDS) $(TOP_ENGINE_OUTLINE) flow/top/engine_edge_shapes.py
	mkdir -p $(TOP)
	$(PYTHON_EXE) flow/top/engine_edge_shapes.py $(TOP_ENGINE_GDS) $(TOP_ENGINE_OUTLINE) $(ENGINE_EDGE_DEPTH) $@
endif

# top layout, one database and DEF for each stage
TOP_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DESIGN=rxe_top \
  NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) ENGINE_LEF=$(TOP_ENGINE_VIEW) ENGINE_LIB=$(TOP_ENGINE_LIB)

# stage, previous stage
define top_stage
$(TOP)/$(1).inputs: FORCE | $(if $(2),$(TOP)/$(2).odb,$(TOP_NETLIST) $(TOP_ENGINE_VIEW))
	$$(call stamp,$(if $(2),$(TOP)/$(2).odb,$(TOP_NETLIST) $(TOP_ENGINE_VIEW)) $(TOP_ENGINE_LIB) flow/top/open.tcl flow/top/settings.tcl flow/top/$(1).tcl $$(COMMON_TCL) $(TOP_SDC) tools/layout_hook.tcl,THREADS=$(THREADS))
$(TOP)/$(1).odb: $(TOP)/$(1).inputs
	$(TOP_ENV) STAGE_IN=$(if $(2),$(TOP)/$(2).odb) STAGE_OUT=$(TOP)/$(1) \
	  $(LAYOUT_TOP) -log $(TOP)/$(1).log flow/top/$(1).tcl > /dev/null || (tail -20 $(TOP)/$(1).log; exit 1)
endef

TOP_STAGES := 1_floorplan 2_pins 3_power 4_scan_swap 5_global_place 6_scan_stitch 7_repair 8_detail_place
$(eval $(call top_stage,1_floorplan,))
$(eval $(call top_stage,2_pins,1_floorplan))
$(eval $(call top_stage,3_power,2_pins))
$(eval $(call top_stage,4_scan_swap,3_power))
$(eval $(call top_stage,5_global_place,4_scan_swap))
$(eval $(call top_stage,6_scan_stitch,5_global_place))
$(eval $(call top_stage,7_repair,6_scan_stitch))
$(eval $(call top_stage,8_detail_place,7_repair))

top-floorplan: $(TOP)/3_power.odb
top-place: $(TOP)/8_detail_place.odb

# behind the tree, at the slow and the fast corner together, on the
# engine's final views
TOP_BACK_ENV = $(TOP_ENV) ENGINE_LIB_FAST=$(TOP_ENGINE_LIB_FAST) CTS_OPTIONS="$(TOP_CTS_OPTIONS)" ROUTE_OPTIONS="$(TOP_ROUTE_OPTIONS)"

define top_back_stage
$(TOP)/$(1).inputs: FORCE | $(TOP)/$(2).odb
	$$(call stamp,$(TOP)/$(2).odb $(TOP_ENGINE_LIB) $(TOP_ENGINE_LIB_FAST) flow/top/corners.tcl flow/top/settings.tcl flow/top/detours.tcl flow/top/$(1).tcl $$(COMMON_TCL) $(TOP_SDC) tools/top_layout_hook.tcl,THREADS=$(THREADS) $(TOP_CTS_OPTIONS) $(TOP_ROUTE_OPTIONS))
$(TOP)/$(1).odb: $(TOP)/$(1).inputs
	$(TOP_BACK_ENV) STAGE_IN=$(TOP)/$(2).odb STAGE_OUT=$(TOP)/$(1) \
	  $(LAYOUT_TOP_BACK) -log $(TOP)/$(1).log flow/top/$(1).tcl > /dev/null || (tail -20 $(TOP)/$(1).log; exit 1)
endef

TOP_BACK_STAGES := 9_detours 10_cts 11_repair_cts 12_global_route 13_detail_route 13_repair_routed 14_final
$(eval $(call top_back_stage,9_detours,8_detail_place))
$(eval $(call top_back_stage,10_cts,9_detours))
$(eval $(call top_back_stage,11_repair_cts,10_cts))
$(eval $(call top_back_stage,12_global_route,11_repair_cts))
$(eval $(call top_back_stage,13_detail_route,12_global_route))
$(eval $(call top_back_stage,13_repair_routed,13_detail_route))
$(eval $(call top_back_stage,14_final,13_repair_routed))

# final netlist without the cells that have supply pins alone
$(TOP)/14_final.v: $(TOP)/14_final.odb flow/common/write_netlist.tcl
	STAGE_IN=$< NETLIST_OUT=$@ $(LAYOUT_TOP) -log $(TOP)/14_final.netlist.log flow/common/write_netlist.tcl > /dev/null \
	  || (tail -20 $(TOP)/14_final.netlist.log; exit 1)

top-cts: $(TOP)/11_repair_cts.odb
top-route: $(TOP)/13_detail_route.odb
top-final: $(TOP)/14_final.odb $(TOP)/14_final.v

# GDS of the top, with the engine's own layout in each of its instances
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_ENGINE_VIEW)
TOP_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(TOP)/rxe_top.gds: $(TOP)/14_final.odb $(TOP_ENGINE_GDS) flow/common/stream_gds.py
	test -n "$(TOP_ENGINE_GDS)" || (echo "no GDS of the engine beside $(TOP_ENGINE_LEF)"; exit 1)
	$(PYTHON_EXE) flow/common/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_LEFS)) \
	  $(addprefix --gds ,$(TOP_CELL_GDS) $(TOP_ENGINE_GDS)) $(TOP)/14_final.def $@ > $(TOP)/gds.log 2>&1 \
	  || (tail -20 $(TOP)/gds.log; exit 1)
	cat $(TOP)/gds.log

# picture of the routed top
$(TOP)/routed.png: $(TOP)/14_final.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_LEF=$(TOP_ENGINE_VIEW) \
	  PICTURE_DEF=$(TOP)/14_final.def PICTURE=$@ PICTURE_WIRES=1 \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP)/routed_picture.log 2>&1 \
	  || (tail -20 $(TOP)/routed_picture.log; exit 1)

# The same view as a block, for the power and IR checks of the sign-off,
# which count only blocks as macros. The top is laid out with the ring view,
# whose notch the top's cells fill.
$(TOP)/rxe_engine_block.lef: $(TOP_ENGINE_VIEW)
	sed 's/^  CLASS RING ;$$/  CLASS BLOCK ;/' $< > $@
	grep -q '^  CLASS BLOCK ;$$' $@

top-gds: $(TOP)/rxe_top.gds $(TOP)/rxe_engine_block.lef
top-pictures: $(TOP)/routed.png

# picture of the placed top, drawn by OpenROAD from the DEF
$(TOP)/rxe_top_placed.png: $(TOP)/8_detail_place.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_LEF=$(TOP_ENGINE_VIEW) \
	  PICTURE_DEF=$(TOP)/8_detail_place.def PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP)/picture.log 2>&1 || (tail -20 $(TOP)/picture.log; exit 1)

top-pictures: $(TOP)/rxe_top_placed.png

# floorplan and scan targets of the placed engine and top
check-floorplan: $(ENGINE)/10_detail_place.odb $(TOP)/8_detail_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py $(ENGINE)/10_detail_place.def \
	  --top $(TOP)/8_detail_place.def --lef $(TOP_ENGINE_VIEW)

clean-top:
	rm -f $(foreach stage,$(TOP_STAGES) $(TOP_BACK_STAGES),$(TOP)/$(stage).*) $(TOP)/rxe_engine_*.lef $(TOP)/rxe_engine_*.def \
	  $(TOP)/rxe_top_placed.png $(TOP)/picture.log $(TOP)/rxe_top.gds $(TOP)/gds.log $(TOP)/routed.png $(TOP)/routed_picture.log
