# The checks read the final layouts and build nothing, so a missing file
# fails its check instead of starting the flow.
CHECKS ?= $(BUILD)/checks
CHECK_ENGINE ?= $(BUILD)/engine
CHECK_TOP ?= $(BUILD)/top
CHECK_VIEWS ?= $(CHECK_ENGINE)/views
# the top's GDS with the revision's engine in it
CHECK_TOP_GDS ?= $(CHECK_TOP)/rxe_top.gds
CHECK_ENGINE_FINAL ?= $(CHECK_ENGINE)/15_final
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR)

# the simulator's command for the scan test, with {files} for its file list
# and {top} for the testbench; without it the test is built with Verilator
SCAN_SIMULATE ?=
CELL_LIBERTY = --liberty '$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*' \
  --liberty '$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*'
SCAN_OPTIONS = $(CELL_LIBERTY) --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT) \
  $(if $(SCAN_SIMULATE),--simulate '$(SCAN_SIMULATE)')

# the top flat, with each engine's netlist and parasitics
FLAT_TOP = --top rxe_top --netlist $(CHECK_TOP)/14_final.v --netlist $(CHECK_VIEWS)/rxe_engine.v \
  --spef $(CHECK_TOP)/14_final.spef --block rxe_engine=$(CHECK_VIEWS)/rxe_engine.spef

# sign-off folders whose static IR drop is split between the levels
IR_ENGINE_REPORT ?= $(BUILD)/signoff/rxe_engine
# the top's drop comes from its power and IR run with the engine as a block
IR_TOP_REPORT ?= $(BUILD)/signoff/rxe_top_block_view

# clock tree limits in ps, as the specification derives them: skew within a
# level 5% of the core period, the latest sink 25% of it in the engine and
# 50% flat at the top, and the engines' registers within 30 ps of the top's
CLOCK_LIMITS_ENGINE ?= --max-skew 58.8 --max-insertion 294
CLOCK_LIMITS_TOP ?= --max-skew 58.8 --max-insertion 588 --max-mean-offset 30

CHECK_NAMES := scan-engine scan-top flat-timing utilization channels slvt clocks-engine clocks-top ir-split eco-room short-edges
.PHONY: checks $(addprefix check-,$(CHECK_NAMES))

check-scan-engine:
	$(CHECK_ENV) python3 scripts/scan_shift.py --top rxe_engine --netlist $(CHECK_VIEWS)/rxe_engine.v \
	  --chains $(CHECK_VIEWS)/rxe_engine.chains $(SCAN_OPTIONS) --work $(CHECKS)/scan_engine

check-scan-top:
	$(CHECK_ENV) python3 scripts/scan_shift.py --top rxe_top --netlist $(CHECK_TOP)/14_final.v \
	  --netlist $(CHECK_VIEWS)/rxe_engine.v --chains $(CHECK_TOP)/14_final.chains \
	  --block rxe_engine=$(CHECK_VIEWS)/rxe_engine.chains $(SCAN_OPTIONS) --work $(CHECKS)/scan_top

check-flat-timing:
	$(CHECK_ENV) python3 scripts/flat_timing.py $(FLAT_TOP) --mode func=constraints/rxe_top_func.sdc \
	  --mode shift=constraints/rxe_top_shift.sdc --work $(CHECKS)/flat_timing --jobs $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

check-utilization:
	$(CHECK_ENV) timeout 600 python3 scripts/utilization.py $(CHECK_ENGINE_FINAL).def

check-channels:
	$(CHECK_ENV) timeout 600 python3 scripts/channels.py $(CHECK_TOP)/14_final.def --lef $(CHECK_VIEWS)/rxe_engine.lef

check-slvt:
	$(CHECK_ENV) timeout 600 python3 scripts/slvt_share.py rxe_engine=$(CHECK_ENGINE_FINAL).def \
	  rxe_top=$(CHECK_TOP)/14_final.def --lef $(CHECK_VIEWS)/rxe_engine.lef

check-clocks-engine:
	$(CHECK_ENV) python3 scripts/clock_tree.py --top rxe_engine --netlist $(CHECK_VIEWS)/rxe_engine.v \
	  --spef $(CHECK_VIEWS)/rxe_engine.spef --sdc constraints/rxe_engine_func.sdc $(CLOCK_LIMITS_ENGINE) \
	  --work $(CHECKS)/clocks_engine --jobs 2 --timeout $(CHECK_TIMEOUT)

check-clocks-top:
	$(CHECK_ENV) python3 scripts/clock_tree.py $(FLAT_TOP) --sdc constraints/rxe_top_func.sdc $(CLOCK_LIMITS_TOP) \
	  --work $(CHECKS)/clocks_top --jobs 2 --timeout $(CHECK_TIMEOUT)

check-ir-split:
	timeout 600 python3 scripts/ir_split.py --top $(IR_TOP_REPORT) --engine $(IR_ENGINE_REPORT)

# The reserves that the specification leaves for the later changes: setup
# slack at SS from the compare register into segment_update's registers and
# through the RST decision into the fields it sets, and room for cells of
# mean width near segment_update's cells
ECO_ROOM_LIMITS ?= MIN_SLACK_PS=100 MIN_CELLS=300 REACH_UM=20
ECO_ROOM_LAYOUT ?= $(CHECK_ENGINE_FINAL)
check-eco-room: THREADS = $(CHECK_THREADS)
check-eco-room:
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) $(ECO_ROOM_LIMITS) THREADS=$(THREADS) ENGINE_DB=$(ECO_ROOM_LAYOUT).odb \
	  ENGINE_SPEF=$(ECO_ROOM_LAYOUT).spef SDC=constraints/rxe_engine_func.sdc REPORT=$(CHECKS)/eco_room.rpt \
	  $(LAYOUT) -log $(CHECKS)/eco_room.log scripts/eco_room.tcl > /dev/null || (tail -5 $(CHECKS)/eco_room.log; exit 1)
	cat $(CHECKS)/eco_room.rpt

# M1 to M3 spacing at short edges on the whole of the top's GDS, the
# engines' layout in it included, by each edge's own length (the ASAP7 design
# rule manual, section 3.12); the sign-off's DRC reads only some windows of
# the die and takes these rules from the flow's deck
check-short-edges:
	timeout $(CHECK_TIMEOUT) python3 scripts/short_edges.py $(CHECK_TOP_GDS) --top rxe_top \
	  --work $(CHECKS)/short_edges --timeout $(CHECK_TIMEOUT)

# every check runs, one after the other, and the last line names those that failed
checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  echo "== check-$$name"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: $(words $(CHECK_NAMES))"
