SYNTHESIS = gatesyn
# each stage stops where a constraint matches nothing or a check of the hook fails
LAYOUT = LAYOUT_HOOK=tools/layout_hook.tcl laypnr -no_splash --no-guess -threads $(THREADS) -exit

# synthesis of one level: design, constraints, resets, black boxes
$(BUILD)/synth/%/netlist.v: $(BUILD)/synth/%.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) RTL_DIR=$(RTL_DIR) \
	  $(SYNTHESIS) tools/synth.tcl $* constraints/$*_func.sdc $(@D) "$(RESETS_$*)" "$(BLACKBOXES_$*)" \
	  > $(BUILD)/synth/$*.log 2>&1 || (tail -20 $(BUILD)/synth/$*.log; exit 1)
	grep -v '^  ' $(BUILD)/synth/$*.log | grep -E 'FLOW-04|Warning|ERROR' || true
	cat $(@D)/counts.txt

# reference for the equivalence checker, without the scan outputs that the layout stitches
REFERENCE_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
$(BUILD)/synth/%/reference.v: $(BUILD)/synth/%/netlist.v
	$(SYNTHESIS) ref --top $* $(addprefix --lib ,$(REFERENCE_LIBS)) --remove-port scan_out \
	  $(addprefix --blackbox ,$(BLACKBOXES_$*)) -I $(RTL_DIR) --findings $(@D)/reference.findings -o $@ \
	  $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))) \
	  > $(BUILD)/synth/$*.reference.log 2>&1 || (tail -20 $(BUILD)/synth/$*.reference.log; exit 1)

# the timing model leaves out the bounds between clk_core and clk_ring. Only
# the static engine_id and scan_en cross them from a port, so the warning is
# let pass.
LAYOUT_ABSTRACT = $(LAYOUT) --allow LPN-0006

# The top holds scan_en at 0, and the engine's timing model was written with
# it free, so the layout tool warns that the model may switch otherwise.
# Each engine's ring chain ends on its ring_out_valid register, so the next
# engine's ring_in_valid and scan_in[4] switch together (STA-3792). Inside the
# engine the one goes to ring logic and the other to the SI pin of the first
# chain flop, and no timed path joins them.
LAYOUT_TOP = $(LAYOUT) --allow STA-3793 --allow STA-3792

# The top behind its clock tree, whose stages end on checks of their own.
# The technology LEF gives M5 and Pad a metal density, which no step fills
# (DRT-9890); the kit's DRC deck has no density rule.
LAYOUT_TOP_BACK = LAYOUT_HOOK=tools/top_layout_hook.tcl laypnr -no_splash --no-guess -threads $(THREADS) -exit \
  --allow STA-3793 --allow STA-3792 --allow DRT-9890

# The tree builder spends skew on timing unless it is bounded, and the
# sign-off holds the registers on port paths near the mean arrival.
TOP_CTS_OPTIONS = -max_skew 30

# The router has no time limit of its own, and an hour bounds a call on a
# route that does not close. The top routes clean in one call of about two
# minutes.
TOP_ROUTE_OPTIONS = -droute_time_limit 3600

# The engine behind its clock tree, at the slow and the fast corner, on a
# thread count of its own. With two corners loaded, the checks that end a
# stage name no scene (STA-1556). The supply rails and straps along the die's
# outer edges reach up to 23 nm past it, which the router reports for each
# shape (GRT-0041); the routing check of the sign-off holds signal wires
# alone to the die. The technology LEF gives M5 and Pad a metal density,
# which no step fills (DRT-9890); the kit's DRC deck has no density rule.
# The kit has no antenna rules either, which each antenna check reports
# (ANT-9700).
LAYOUT_ENGINE_BACK = LAYOUT_HOOK=tools/layout_hook.tcl ROUTE_CLOSURE=$(ENGINE_ROUTE_CLOSURE) \
  laypnr -no_splash --no-guess -threads $(ENGINE_BACK_THREADS) -exit \
  --allow STA-1556 --allow GRT-0041 --allow DRT-9890 --allow ANT-9700

# The engine's tree is bounded in skew as the top's is, and aims at the
# typical corner's clock slew limit at the slow corner.
ENGINE_CTS_OPTIONS = -max_slew 60 -max_skew 40

# The engine's router leaves its last markers to finish_route, whose own
# solver closed them where the full route gave up on one via at the die's
# edge. The hook that 14_detail_route.tcl sources closes them, repairs
# setup and hold on extracted wires, and counts the markers left.
ENGINE_ROUTE_OPTIONS = -quick
ENGINE_ROUTE_CLOSURE = tools/route_closure.tcl

# The ECO stages on a routed engine, which end on checks of their own and
# otherwise run as the engine's back end does.
LAYOUT_ECO = LAYOUT_HOOK=tools/eco_layout_hook.tcl ROUTE_CLOSURE=$(ENGINE_ROUTE_CLOSURE) \
  laypnr -no_splash --no-guess -threads $(ENGINE_BACK_THREADS) -exit \
  --allow STA-1556 --allow GRT-0041 --allow DRT-9890 --allow ANT-9700

# the engine's final timing models, which leave out the bounds between the
# clocks as the placed one does
LAYOUT_ENGINE_VIEW = $(LAYOUT_ENGINE_BACK) --allow LPN-0006

# The top's timing models leave out the bounds between clk_core and
# clk_ring, as the engine's do. Of the top's ports only scan_en crosses them,
# toward the ring chain's flops, so the warning is let pass.
LAYOUT_TOP_VIEW = $(LAYOUT_TOP) --allow LPN-0006
