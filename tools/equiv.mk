.PHONY: equiv equiv-engine equiv-top

EQUIVALENCE = eqcheck
EQUIV := $(BUILD)/equiv
EQUIV_THREADS ?= 4

# budget of the search, and a hard stop five minutes after it
EQUIV_WALL ?= 600
EQUIV_TIMEOUT ?= 900

EQUIV_CLOCKS := clk_core clk_ring

# netlist of an engine stage, from its database
$(ENGINE)/%.v: $(ENGINE)/%.odb flow/common/write_netlist.tcl
	STAGE_IN=$< NETLIST_OUT=$@ \
	  $(LAYOUT) -log $(ENGINE)/$*.netlist.log flow/common/write_netlist.tcl > /dev/null || (tail -20 $(ENGINE)/$*.netlist.log; exit 1)

# check name, netlist, design. Only exit 0 passes: a difference, no answer
# within the budget or a refused input fails the target.
define equiv_check
$(EQUIV)/$(1)/verdict: $(2) $(BUILD)/synth/$(3)/reference.v tools/equiv_job.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(EQUIV_THREADS) WALL_SECONDS=$(EQUIV_WALL) \
	  tclsh tools/equiv_job.tcl $(EQUIV)/$(1) $(3) $(BUILD)/synth/$(3)/reference.v $(2) $(BUILD)/synth/$(3)/stages "$(EQUIV_CLOCKS)"
	cd -P $(EQUIV)/$(1) && timeout $(EQUIV_TIMEOUT) $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	  || (tail -20 run.log; exit 1)
	grep -h 'Verdict: EQUIVALENT (exit 0)' $(EQUIV)/$(1)/run.log > $$@
	cat $$@
endef

$(eval $(call equiv_check,rxe_engine_8_scan_stitch,$(ENGINE)/8_scan_stitch.v,rxe_engine))
$(eval $(call equiv_check,rxe_engine_10_detail_place,$(ENGINE)/10_detail_place.v,rxe_engine))
$(eval $(call equiv_check,rxe_top_synth,$(BUILD)/synth/rxe_top/netlist.v,rxe_top))

# the final netlist of an ECO revision, against its own patched RTL, in the
# revision's build folder
$(eval $(call equiv_check,rxe_engine_18_final,$(ENGINE)/18_final.v,rxe_engine))

equiv-engine: $(EQUIV)/rxe_engine_8_scan_stitch/verdict $(EQUIV)/rxe_engine_10_detail_place/verdict
equiv-top: $(EQUIV)/rxe_top_synth/verdict
equiv: equiv-engine equiv-top
