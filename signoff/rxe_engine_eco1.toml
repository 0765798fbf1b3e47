include = ["signoff/rxe_engine.limits.toml", "signoff/rxe_engine_common.toml"]
design = "designs/rxe_engine_eco1.json"

# revision eco1 (challenge ACK), an ECO on the routed base engine
[files]
synth = "build/eco1/synth/rxe_engine/netlist.v"
def = "build/eco1/engine/18_final.def"
gds = "build/eco1/engine/views/rxe_engine.gds"

[frozen]
start = "build/engine/15_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = [
  "challenge_budget[0]$_SDFFE_PP1P_",
  "challenge_budget[1]$_SDFFE_PP1P_",
  "challenge_budget[2]$_SDFFE_PP1P_",
  "challenge_budget[3]$_SDFFE_PP1P_",
  "challenge_budget[4]$_SDFFE_PP1P_",
  "challenge_budget[5]$_SDFFE_PP1P_",
  "challenge_budget[6]$_SDFFE_PP1P_",
  "challenge_budget[7]$_SDFFE_PP1P_",
  "budget_written$_SDFF_PP0_"
]
reason = "After netlist freeze a change is an ECO on the routed engine: its pins, outline and clock tree stay as they are, so the top is not laid out again (Sheratan-RXE specification, section \"Later changes\"). The listed flops are the revision's new registers, which join existing clock leaves as sinks, so the tree's cells and places stay and only its sinks grow by them."

# cells that the ECO adds or moves, against its start
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
