include = ["signoff/rxe_top.limits.toml", "signoff/rxe_top_common.toml"]
design = "designs/rxe_top_eco1.json"
name = "rxe_top_eco1-$view"

# revision eco1: the base's routed top with the eco1 engine's views and GDS
[files]
synth = "build/synth/rxe_top/netlist.v"
def = "build/top/14_final.def"
gds = "build/handoff/rxe_top/eco1/rxe_top.gds"

[[macro]]
name = "rxe_engine"
lef = "$engine_lef"
gds = "build/eco1/engine/views/rxe_engine.gds"
lib = { slow = "build/eco1/engine/views/rxe_engine_ss.lib", typical = "build/eco1/engine/views/rxe_engine_tt.lib", fast = "build/eco1/engine/views/rxe_engine_ff.lib" }
report = "build/signoff/rxe_engine_eco1/report.json"

[frozen]
start = "build/top/14_final.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "A revision changes only the engine, whose LEF stays the same, so the top keeps the base's netlist, placement, pins, outline and clock tree (Sheratan-RXE specification, section \"Later changes\")."
