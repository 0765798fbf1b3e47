include = ["signoff/rxe_engine.limits.toml", "signoff/rxe_engine_common.toml"]
design = "designs/rxe_engine.json"

[files]
synth = "build/synth/rxe_engine/netlist.v"
def = "build/engine/15_final.def"
gds = "build/engine/views/rxe_engine.gds"
