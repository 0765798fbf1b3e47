include = "signoff/rxe_engine.limits.toml"
design = "designs/rxe_engine.json"

[[mode]]
name = "func"
sdc = ["constraints/rxe_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_engine_shift.sdc"]

[files]
synth = "build/synth/rxe_engine/netlist.v"
def = "build/engine/15_final.def"
gds = "build/engine/views/rxe_engine.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# engine boundary budgets: 40% of each clock's period, derived in the specification
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 3.2]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# bit 255 of a beat marks an extension beat; the engine knows one from the
# option length of the first beat before it, so the bit is carried and unread
[[allow]]
what = "unread_input"
names = ["desc0_data[255]", "desc1_data[255]"]
reason = "the extension flag is implied by the first beat's opt_len, which the engine uses instead"
