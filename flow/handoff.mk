.PHONY: handoff clean-handoff

# Hand-off views of both levels, one folder for each level and revision. A
# revision is its name and the folder of its engine's views, all named as the
# base's. A revision changes the engine alone, so its top is the base's
# routed top with that engine.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_REVISIONS := base=$(ENGINE_VIEWS) eco1=$(BUILD)/eco1/engine/views eco2=$(BUILD)/eco2/engine/views
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SRAM_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# the view files of one level
handoff_files = $(addprefix $(1),.gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc) .chains)

# views of the top that no revision changes
TOP_VIEWS := $(TOP)/views

# abstract of the whole top, by write_abstract_lef
$(TOP_VIEWS)/rxe_top.lef: $(TOP)/14_final.odb flow/top/view_lef.tcl
	mkdir -p $(@D)
	STAGE_IN=$< VIEW_OUT=$@ $(LAYOUT_TOP) -log $(TOP_VIEWS)/rxe_top_lef.log flow/top/view_lef.tcl > /dev/null \
	  || (tail -20 $(TOP_VIEWS)/rxe_top_lef.log; exit 1)

# the top's timing models, like the engine's, are written without the ports'
# drivers, since a model counts the driver into every arc
$(TOP_VIEWS)/rxe_top_model.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# revision, folder of its engine views
define handoff_revision
ENGINE_OUT_$(1) := $(HANDOFF)/rxe_engine/$(1)
TOP_OUT_$(1) := $(HANDOFF)/rxe_top/$(1)

# engine GDS, LEF, Liberty, netlist and chains, copied from the revision's
# views (stream_gds.py, write_abstract_lef, write_timing_model, write_verilog
# and the final stage's chain trace)
$$(addprefix $$(ENGINE_OUT_$(1))/rxe_engine,.gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v .chains): $$(ENGINE_OUT_$(1))/%: $(2)/%
	mkdir -p $$(@D)
	cp $$< $$@

# Engine parasitics (extract_parasitics). The kit has one set of extraction
# rules, so the one extraction of the routed engine serves every corner.
$$(HANDOFF_CORNERS:%=$$(ENGINE_OUT_$(1))/rxe_engine_%.spef): $(2)/rxe_engine.spef
	mkdir -p $$(@D)
	cp $$< $$@

# engine constraints of each mode on the routed netlist, by OpenSTA's write_sdc
$$(ENGINE_OUT_$(1))/rxe_engine_%.sdc: constraints/rxe_engine_%.sdc $(2)/rxe_engine.v $(2)/rxe_engine.spef flow/handoff_sdc.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=rxe_engine BLOCK_LIBERTY="$(HANDOFF_SRAM_LIBERTY)" NETLIST=$(2)/rxe_engine.v \
	  SPEF=$(2)/rxe_engine.spef SDC=$$< VIEW_OUT=$$@ sta -no_init -no_splash -exit flow/handoff_sdc.tcl \
	  > $(HANDOFF_LOGS)/$(1)/rxe_engine_$$*.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/$(1)/rxe_engine_$$*.log; exit 1)

# top GDS: the flow's own for the base, and for another revision the top's
# layout streamed again with that revision's engine, by stream_gds.py
ifeq ($(1),base)
$$(TOP_OUT_$(1))/rxe_top.gds: $(TOP)/rxe_top.gds
	mkdir -p $$(@D)
	cp $$< $$@
else
$$(TOP_OUT_$(1))/rxe_top.gds: $(TOP)/14_final.odb $(2)/rxe_engine.gds flow/common/stream_gds.py
	mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	$(PYTHON_EXE) flow/common/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_LEFS)) \
	  $(addprefix --gds ,$(TOP_CELL_GDS) $(2)/rxe_engine.gds) $(TOP)/14_final.def $$@ > $(HANDOFF_LOGS)/$(1)/rxe_top_gds.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/$(1)/rxe_top_gds.log; exit 1)
endif

# top LEF (write_abstract_lef), netlist (write_verilog) and chains (the
# final stage's chain trace)
$$(TOP_OUT_$(1))/rxe_top.lef: $(TOP_VIEWS)/rxe_top.lef
	mkdir -p $$(@D)
	cp $$< $$@
$$(TOP_OUT_$(1))/rxe_top.v: $(TOP)/14_final.v
	mkdir -p $$(@D)
	cp $$< $$@
$$(TOP_OUT_$(1))/rxe_top.chains: $(TOP)/14_final.odb
	mkdir -p $$(@D)
	cp $(TOP)/14_final.chains $$@

# top parasitics (extract_parasitics), one extraction for every corner as
# at the engine
$$(HANDOFF_CORNERS:%=$$(TOP_OUT_$(1))/rxe_top_%.spef): $(TOP)/14_final.odb
	mkdir -p $$(@D)
	cp $(TOP)/14_final.spef $$@

# top Liberty of each corner, with the revision's engine at that corner, by
# write_timing_model
$$(TOP_OUT_$(1))/rxe_top_%.lib: $(2)/rxe_engine_%.lib $(TOP)/14_final.odb $(TOP_VIEWS)/rxe_top_model.sdc flow/top/view_liberty.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CORNER=$$* ENGINE_LIB=$$< STAGE_IN=$(TOP)/14_final.odb SPEF=$(TOP)/14_final.spef \
	  SDC=$(TOP_VIEWS)/rxe_top_model.sdc VIEW_OUT=$$@ $(LAYOUT_TOP_VIEW) -log $(HANDOFF_LOGS)/$(1)/rxe_top_$$*_lib.log flow/top/view_liberty.tcl > /dev/null \
	  || (tail -20 $(HANDOFF_LOGS)/$(1)/rxe_top_$$*_lib.log; exit 1)

# top constraints of each mode on the routed netlist, with the revision's
# engine, by OpenSTA's write_sdc
$$(TOP_OUT_$(1))/rxe_top_%.sdc: constraints/rxe_top_%.sdc $(2)/rxe_engine_ss.lib $(TOP)/14_final.v flow/handoff_sdc.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=rxe_top BLOCK_LIBERTY=$(2)/rxe_engine_ss.lib NETLIST=$(TOP)/14_final.v \
	  SPEF=$(TOP)/14_final.spef SDC=$$< VIEW_OUT=$$@ sta -no_init -no_splash -exit flow/handoff_sdc.tcl \
	  > $(HANDOFF_LOGS)/$(1)/rxe_top_$$*.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/$(1)/rxe_top_$$*.log; exit 1)

.PHONY: handoff-$(1)
handoff-$(1): $$(call handoff_files,$$(ENGINE_OUT_$(1))/rxe_engine) $$(call handoff_files,$$(TOP_OUT_$(1))/rxe_top)
handoff: handoff-$(1)
endef

# A revision's views come from its ECO run on the routed engine, and a
# missing one stops the hand-off here rather than in a later step.
define handoff_missing
$(2)/rxe_engine%:
	@echo "revision $(1): no $$@, which the revision's ECO run writes"; exit 1
endef

$(foreach entry,$(HANDOFF_REVISIONS), \
  $(eval $(call handoff_revision,$(firstword $(subst =, ,$(entry))),$(lastword $(subst =, ,$(entry))))) \
  $(if $(filter base,$(firstword $(subst =, ,$(entry)))),, \
    $(eval $(call handoff_missing,$(firstword $(subst =, ,$(entry))),$(lastword $(subst =, ,$(entry)))))))

clean-handoff:
	rm -rf $(HANDOFF) $(TOP_VIEWS)
