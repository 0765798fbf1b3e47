include = ["signoff/rxe_top.limits.toml", "signoff/rxe_top_common.toml"]
design = "design.json"
name = "rxe_top-$view"

[files]
synth = "build/synth/rxe_top/netlist.v"
def = "build/top/14_final.def"
gds = "build/top/rxe_top.gds"

[[macro]]
name = "rxe_engine"
lef = "$engine_lef"
gds = "build/engine/views/rxe_engine.gds"
lib = { slow = "build/engine/views/rxe_engine_ss.lib", typical = "build/engine/views/rxe_engine_tt.lib", fast = "build/engine/views/rxe_engine_ff.lib" }
