include = ["signoff/rxe_engine.limits.toml", "signoff/rxe_engine_common.toml"]
design = "designs/rxe_engine_eco2.json"

# revision eco2 (timestamp rule on eco1), an ECO on the routed eco1 engine
[files]
synth = "build/eco2/synth/rxe_engine/netlist.v"
def = "build/eco2/engine/18_final.def"
gds = "build/eco2/engine/views/rxe_engine.gds"

[frozen]
start = "build/eco1/engine/18_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = [
  "segment_update.timestamp_drop$_SDFF_PP0_",
  "timestamp_required$_SDFFE_PP0P_",
  "timestamp_drop_count[0]$_SDFFE_PP0P_",
  "timestamp_drop_count[1]$_SDFFE_PP0P_",
  "timestamp_drop_count[2]$_SDFFE_PP0P_",
  "timestamp_drop_count[3]$_SDFFE_PP0P_",
  "timestamp_drop_count[4]$_SDFFE_PP0P_",
  "timestamp_drop_count[5]$_SDFFE_PP0P_",
  "timestamp_drop_count[6]$_SDFFE_PP0P_",
  "timestamp_drop_count[7]$_SDFFE_PP0P_",
  "count_written$_SDFF_PP0_"
]
reason = "After netlist freeze a change is an ECO on the routed engine: its pins, outline and clock tree stay as they are, so the top is not laid out again (Sheratan-RXE specification, section \"Later changes\"). The listed flops are the revision's new registers, which join existing clock leaves as sinks, so the tree's cells and places stay and only its sinks grow by them."

# cells that the ECO adds or moves, against its start
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
