SIMULATOR = poppy

# four-state run from reset: no control output of the top may be unknown
XCHECK := $(BUILD)/xcheck
XCHECK_SEED ?= 1
SIM_THREADS ?= 4
XCHECK_TIMEOUT ?= 300
.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK)
	printf '%s\n' $(RTL_DIR)/rxe_pkg.sv $(filter-out %/rxe_pkg.sv,$(RTL_FILES)) $(wildcard tb/models/*.sv) \
	  tests/cases/xcheck_tb.sv > $(XCHECK)/files.f
	timeout $(XCHECK_TIMEOUT) $(SIMULATOR) sim -f $(XCHECK)/files.f --timescale 1ns/1ps --top xcheck_tb --seed $(XCHECK_SEED) \
	  --threads 1 --build-threads $(SIM_THREADS) \
	  > $(XCHECK)/run.log 2>&1 || (grep -m 20 -i error $(XCHECK)/run.log; tail -5 $(XCHECK)/run.log; exit 1)
	grep -E '^xcheck: .*, 0 unknown$$' $(XCHECK)/run.log

# the scan shift test of the final netlists, in four states
SCAN_SIMULATE = $(SIMULATOR) sim -f {files} --top {top} --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS)
