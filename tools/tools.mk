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
LAYOUT_TOP = $(LAYOUT) --allow STA-3793
