[[mode]]
name = "func"
sdc = ["constraints/rxe_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_engine_shift.sdc"]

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["ring_node.request_crossing.source_toggle", "ring_node.request_crossing.destination_toggle", "ring_node.return_crossing.source_toggle", "ring_node.return_crossing.destination_toggle"]
reason = "The sending end of each crossing inverts its toggle, and the receiving end sees it through a two-stage synchronizer (Sheratan-RXE specification, section \"Crossings\")."

[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
reason = "Core ready is a level that the ring end reads through a two-stage synchronizer, for STATUS bit 0 and for its retry answer (Sheratan-RXE specification, section \"Retry\")."

[[crossing]]
scheme = "reset"
from = ["reset", "ring_region_reset"]
modes = ["func"]
reason = "Each domain's region reset reaches the other domain only through a two-stage synchronizer, which holds that domain's end of the crossings (Sheratan-RXE specification, sections \"Resets\" and \"Crossings\")."

[[crossing]]
scheme = "static"
from = ["engine_id"]
reason = "engine_id is tied at the top and never changes, so both index registers load the same constant in every cycle. The Sheratan-RXE interface, section \"Engine partition\", gives it as static, and tie cells drive it in the top's netlist. The engine's assertions engine_id_static_core and engine_id_static_ring check it in every simulation."

[[crossing]]
scheme = "qualified"
from = ["ring_node.held_op", "ring_node.held_address", "ring_node.collect[*].data"]
reason = "The ring end loads a request only while its crossing is idle and keeps it until the core's copy of the request toggle comes back. The core takes it only while the synchronized toggle differs from its own, and every core register fed from it loads it only then (the update fields of the descriptor register load it gated by the admission of a field update and load 0 on every other admission), and the bound of one core period on paths between the clocks settles it before that toggle can be seen (Sheratan-RXE specification, sections \"Crossings\" and \"Clock crossings\"). The Murphi crossing model checks that the core carries out only a request that was sent, with the held data reduced to one validity bit, and the assertions held_request_stable, request_within_busy and request_stable_core of the ring node check the held data in every simulation."

[[crossing]]
scheme = "qualified"
from = ["ring_node.snapshot"]
reason = "The core loads the snapshot in the cycle in which it takes a read and inverts the return toggle. The ring end puts it on the ring only for a repeat of that read, after the toggle has passed its synchronizer, and launches no request while such a read passes, so nothing reloads it then (Sheratan-RXE specification, sections \"Snapshot reads\" and \"Crossings\"). The ring node's assertion snapshot_quiet checks this in every simulation."
