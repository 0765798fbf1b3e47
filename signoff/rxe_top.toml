include = "signoff/rxe_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/rxe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_top_shift.sdc"]

[files]
synth = "build/synth/rxe_top/netlist.v"
def = "build/top/8_detail_place.def"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "rxe_engine"
lef = "build/engine/rxe_engine.lef"
lib = { slow = "build/engine/rxe_engine_ss.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
