# The engine's view as laid out is of class RING, so that the top's cells
# fill its notch. The power, IR and macros checks count only blocks, and run
# with -D view=block -D engine_lef=build/top/rxe_engine_block.lef, the same
# view as a block, under a name of its own.
[vars]
view = "ring"
engine_lef = "build/top/rxe_engine_view.lef"

[[mode]]
name = "func"
sdc = ["constraints/rxe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_top_shift.sdc"]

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

# bit 255 of a beat marks an extension beat; the dispatch knows one from the
# option length of the first beat before it, so the bit is carried and unread
[[allow]]
what = "unread_input"
names = ["desc0_data[255]", "desc1_data[255]"]
reason = "the extension flag is implied by the first beat's opt_len, which the dispatch uses instead"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "Each reset input is asynchronous and reaches only the two-stage synchronizer of its own domain (Sheratan-RXE specification, section \"Resets\")."

[[crossing]]
scheme = "reset"
from = ["core_reset_sync.reset", "ring_reset_sync.reset"]
modes = ["func"]
reason = "Each domain's region reset reaches the other domain only through a two-stage synchronizer, which holds that domain's end of the crossings (Sheratan-RXE specification, sections \"Resets\" and \"Crossings\")."

[[crossing]]
scheme = "synchroniser"
from = ["top_node.request_crossing.source_toggle", "top_node.request_crossing.destination_toggle", "top_node.return_crossing.source_toggle", "top_node.return_crossing.destination_toggle"]
reason = "The sending end of each crossing inverts its toggle, and the receiving end sees it through a two-stage synchronizer (Sheratan-RXE specification, section \"Crossings\")."

[[crossing]]
scheme = "synchroniser"
from = ["top_core_ready"]
reason = "Core ready is a level that the top node's ring end reads through a two-stage synchronizer, for STATUS bit 0 and for its retry answer (Sheratan-RXE specification, section \"Retry\")."

[[crossing]]
scheme = "qualified"
from = ["top_node.held_address"]
reason = "Only the held address crosses here, because the top's core-side registers are read-only. The ring end loads it only while its crossing is idle and keeps it until the core's copy of the request toggle comes back. The core reads it only while the synchronized toggle differs from its own, and the bound of one core period on paths between the clocks settles it before that toggle can be seen (Sheratan-RXE specification, sections \"Crossings\" and \"Clock crossings\"). The Murphi crossing model checks this handshake for the top's node too, with the held data reduced to one validity bit, and the assertions held_request_stable, request_within_busy and request_stable_core of the ring node check the held data in every simulation."

[[crossing]]
scheme = "qualified"
from = ["top_node.snapshot"]
reason = "The core loads the snapshot in the cycle in which it takes a read and inverts the return toggle. The ring end puts it on the ring only for a repeat of that read, after the toggle has passed its synchronizer, and launches no request while such a read passes, so nothing reloads it then (Sheratan-RXE specification, sections \"Snapshot reads\" and \"Crossings\"). The ring node's assertion snapshot_quiet checks this in every simulation."

# scan ports in functional mode, where they feed only the scan muxes, and
# every port in shift mode: 40% of the clock's period, as at the engine
[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# bumps of each rail on a 50 um grid, VSS 25 um off VDD, each the points of
# the M9 straps under its 16 um pad; the lists are copied from the
# build/top/3_power.sources.toml that flow/top/3_power.tcl writes
[power]
sources.VDD = [
  ["M9", 19.280, 19.000],
  ["M9", 19.280, 25.000],
  ["M9", 19.280, 31.000],
  ["M9", 30.080, 19.000],
  ["M9", 30.080, 25.000],
  ["M9", 30.080, 31.000],
  ["M9", 73.280, 19.000],
  ["M9", 73.280, 25.000],
  ["M9", 73.280, 31.000],
  ["M9", 127.280, 19.000],
  ["M9", 127.280, 25.000],
  ["M9", 127.280, 31.000],
  ["M9", 170.480, 19.000],
  ["M9", 170.480, 25.000],
  ["M9", 170.480, 31.000],
  ["M9", 181.280, 19.000],
  ["M9", 181.280, 25.000],
  ["M9", 181.280, 31.000],
  ["M9", 224.480, 19.000],
  ["M9", 224.480, 25.000],
  ["M9", 224.480, 31.000],
  ["M9", 278.480, 19.000],
  ["M9", 278.480, 25.000],
  ["M9", 278.480, 31.000],
  ["M9", 321.680, 19.000],
  ["M9", 321.680, 25.000],
  ["M9", 321.680, 31.000],
  ["M9", 19.280, 69.000],
  ["M9", 19.280, 75.000],
  ["M9", 19.280, 81.000],
  ["M9", 30.080, 69.000],
  ["M9", 30.080, 75.000],
  ["M9", 30.080, 81.000],
  ["M9", 73.280, 69.000],
  ["M9", 73.280, 75.000],
  ["M9", 73.280, 81.000],
  ["M9", 127.280, 69.000],
  ["M9", 127.280, 75.000],
  ["M9", 127.280, 81.000],
  ["M9", 170.480, 69.000],
  ["M9", 170.480, 75.000],
  ["M9", 170.480, 81.000],
  ["M9", 181.280, 69.000],
  ["M9", 181.280, 75.000],
  ["M9", 181.280, 81.000],
  ["M9", 224.480, 69.000],
  ["M9", 224.480, 75.000],
  ["M9", 224.480, 81.000],
  ["M9", 278.480, 69.000],
  ["M9", 278.480, 75.000],
  ["M9", 278.480, 81.000],
  ["M9", 321.680, 69.000],
  ["M9", 321.680, 75.000],
  ["M9", 321.680, 81.000],
  ["M9", 19.280, 119.000],
  ["M9", 19.280, 125.000],
  ["M9", 19.280, 131.000],
  ["M9", 30.080, 119.000],
  ["M9", 30.080, 125.000],
  ["M9", 30.080, 131.000],
  ["M9", 73.280, 119.000],
  ["M9", 73.280, 125.000],
  ["M9", 73.280, 131.000],
  ["M9", 127.280, 119.000],
  ["M9", 127.280, 125.000],
  ["M9", 127.280, 131.000],
  ["M9", 170.480, 119.000],
  ["M9", 170.480, 125.000],
  ["M9", 170.480, 131.000],
  ["M9", 181.280, 119.000],
  ["M9", 181.280, 125.000],
  ["M9", 181.280, 131.000],
  ["M9", 224.480, 119.000],
  ["M9", 224.480, 125.000],
  ["M9", 224.480, 131.000],
  ["M9", 278.480, 119.000],
  ["M9", 278.480, 125.000],
  ["M9", 278.480, 131.000],
  ["M9", 321.680, 119.000],
  ["M9", 321.680, 125.000],
  ["M9", 321.680, 131.000],
  ["M9", 19.280, 169.000],
  ["M9", 19.280, 175.000],
  ["M9", 19.280, 181.000],
  ["M9", 30.080, 169.000],
  ["M9", 30.080, 175.000],
  ["M9", 30.080, 181.000],
  ["M9", 73.280, 169.000],
  ["M9", 73.280, 175.000],
  ["M9", 73.280, 181.000],
  ["M9", 127.280, 169.000],
  ["M9", 127.280, 175.000],
  ["M9", 127.280, 181.000],
  ["M9", 170.480, 169.000],
  ["M9", 170.480, 175.000],
  ["M9", 170.480, 181.000],
  ["M9", 181.280, 169.000],
  ["M9", 181.280, 175.000],
  ["M9", 181.280, 181.000],
  ["M9", 224.480, 169.000],
  ["M9", 224.480, 175.000],
  ["M9", 224.480, 181.000],
  ["M9", 278.480, 169.000],
  ["M9", 278.480, 175.000],
  ["M9", 278.480, 181.000],
  ["M9", 321.680, 169.000],
  ["M9", 321.680, 175.000],
  ["M9", 321.680, 181.000],
  ["M9", 19.280, 219.000],
  ["M9", 19.280, 225.000],
  ["M9", 19.280, 231.000],
  ["M9", 30.080, 219.000],
  ["M9", 30.080, 225.000],
  ["M9", 30.080, 231.000],
  ["M9", 73.280, 219.000],
  ["M9", 73.280, 225.000],
  ["M9", 73.280, 231.000],
  ["M9", 127.280, 219.000],
  ["M9", 127.280, 225.000],
  ["M9", 127.280, 231.000],
  ["M9", 170.480, 219.000],
  ["M9", 170.480, 225.000],
  ["M9", 170.480, 231.000],
  ["M9", 181.280, 219.000],
  ["M9", 181.280, 225.000],
  ["M9", 181.280, 231.000],
  ["M9", 224.480, 219.000],
  ["M9", 224.480, 225.000],
  ["M9", 224.480, 231.000],
  ["M9", 278.480, 219.000],
  ["M9", 278.480, 225.000],
  ["M9", 278.480, 231.000],
  ["M9", 321.680, 219.000],
  ["M9", 321.680, 225.000],
  ["M9", 321.680, 231.000],
  ["M9", 19.280, 269.000],
  ["M9", 19.280, 275.000],
  ["M9", 19.280, 281.000],
  ["M9", 30.080, 269.000],
  ["M9", 30.080, 275.000],
  ["M9", 30.080, 281.000],
  ["M9", 73.280, 269.000],
  ["M9", 73.280, 275.000],
  ["M9", 73.280, 281.000],
  ["M9", 127.280, 269.000],
  ["M9", 127.280, 275.000],
  ["M9", 127.280, 281.000],
  ["M9", 170.480, 269.000],
  ["M9", 170.480, 275.000],
  ["M9", 170.480, 281.000],
  ["M9", 181.280, 269.000],
  ["M9", 181.280, 275.000],
  ["M9", 181.280, 281.000],
  ["M9", 224.480, 269.000],
  ["M9", 224.480, 275.000],
  ["M9", 224.480, 281.000],
  ["M9", 278.480, 269.000],
  ["M9", 278.480, 275.000],
  ["M9", 278.480, 281.000],
  ["M9", 321.680, 269.000],
  ["M9", 321.680, 275.000],
  ["M9", 321.680, 281.000],
  ["M9", 19.280, 319.000],
  ["M9", 19.280, 325.000],
  ["M9", 19.280, 331.000],
  ["M9", 30.080, 319.000],
  ["M9", 30.080, 325.000],
  ["M9", 30.080, 331.000],
  ["M9", 73.280, 319.000],
  ["M9", 73.280, 325.000],
  ["M9", 73.280, 331.000],
  ["M9", 127.280, 319.000],
  ["M9", 127.280, 325.000],
  ["M9", 127.280, 331.000],
  ["M9", 170.480, 319.000],
  ["M9", 170.480, 325.000],
  ["M9", 170.480, 331.000],
  ["M9", 181.280, 319.000],
  ["M9", 181.280, 325.000],
  ["M9", 181.280, 331.000],
  ["M9", 224.480, 319.000],
  ["M9", 224.480, 325.000],
  ["M9", 224.480, 331.000],
  ["M9", 278.480, 319.000],
  ["M9", 278.480, 325.000],
  ["M9", 278.480, 331.000],
  ["M9", 321.680, 319.000],
  ["M9", 321.680, 325.000],
  ["M9", 321.680, 331.000],
  ["M9", 19.280, 369.000],
  ["M9", 19.280, 375.000],
  ["M9", 19.280, 381.000],
  ["M9", 30.080, 369.000],
  ["M9", 30.080, 375.000],
  ["M9", 30.080, 381.000],
  ["M9", 73.280, 369.000],
  ["M9", 73.280, 375.000],
  ["M9", 73.280, 381.000],
  ["M9", 127.280, 369.000],
  ["M9", 127.280, 375.000],
  ["M9", 127.280, 381.000],
  ["M9", 170.480, 369.000],
  ["M9", 170.480, 375.000],
  ["M9", 170.480, 381.000],
  ["M9", 181.280, 369.000],
  ["M9", 181.280, 375.000],
  ["M9", 181.280, 381.000],
  ["M9", 224.480, 369.000],
  ["M9", 224.480, 375.000],
  ["M9", 224.480, 381.000],
  ["M9", 278.480, 369.000],
  ["M9", 278.480, 375.000],
  ["M9", 278.480, 381.000],
  ["M9", 321.680, 369.000],
  ["M9", 321.680, 375.000],
  ["M9", 321.680, 381.000],
  ["M9", 19.280, 419.000],
  ["M9", 19.280, 425.000],
  ["M9", 19.280, 431.000],
  ["M9", 30.080, 419.000],
  ["M9", 30.080, 425.000],
  ["M9", 30.080, 431.000],
  ["M9", 73.280, 419.000],
  ["M9", 73.280, 425.000],
  ["M9", 73.280, 431.000],
  ["M9", 127.280, 419.000],
  ["M9", 127.280, 425.000],
  ["M9", 127.280, 431.000],
  ["M9", 170.480, 419.000],
  ["M9", 170.480, 425.000],
  ["M9", 170.480, 431.000],
  ["M9", 181.280, 419.000],
  ["M9", 181.280, 425.000],
  ["M9", 181.280, 431.000],
  ["M9", 224.480, 419.000],
  ["M9", 224.480, 425.000],
  ["M9", 224.480, 431.000],
  ["M9", 278.480, 419.000],
  ["M9", 278.480, 425.000],
  ["M9", 278.480, 431.000],
  ["M9", 321.680, 419.000],
  ["M9", 321.680, 425.000],
  ["M9", 321.680, 431.000],
  ["M9", 19.280, 469.000],
  ["M9", 19.280, 475.000],
  ["M9", 19.280, 481.000],
  ["M9", 30.080, 469.000],
  ["M9", 30.080, 475.000],
  ["M9", 30.080, 481.000],
  ["M9", 73.280, 469.000],
  ["M9", 73.280, 475.000],
  ["M9", 73.280, 481.000],
  ["M9", 127.280, 469.000],
  ["M9", 127.280, 475.000],
  ["M9", 127.280, 481.000],
  ["M9", 170.480, 469.000],
  ["M9", 170.480, 475.000],
  ["M9", 170.480, 481.000],
  ["M9", 181.280, 469.000],
  ["M9", 181.280, 475.000],
  ["M9", 181.280, 481.000],
  ["M9", 224.480, 469.000],
  ["M9", 224.480, 475.000],
  ["M9", 224.480, 481.000],
  ["M9", 278.480, 469.000],
  ["M9", 278.480, 475.000],
  ["M9", 278.480, 481.000],
  ["M9", 321.680, 469.000],
  ["M9", 321.680, 475.000],
  ["M9", 321.680, 481.000],
  ["M9", 19.280, 519.000],
  ["M9", 19.280, 525.000],
  ["M9", 19.280, 531.000],
  ["M9", 30.080, 519.000],
  ["M9", 30.080, 525.000],
  ["M9", 30.080, 531.000],
  ["M9", 73.280, 519.000],
  ["M9", 73.280, 525.000],
  ["M9", 73.280, 531.000],
  ["M9", 127.280, 519.000],
  ["M9", 127.280, 525.000],
  ["M9", 127.280, 531.000],
  ["M9", 170.480, 519.000],
  ["M9", 170.480, 525.000],
  ["M9", 170.480, 531.000],
  ["M9", 181.280, 519.000],
  ["M9", 181.280, 525.000],
  ["M9", 181.280, 531.000],
  ["M9", 224.480, 519.000],
  ["M9", 224.480, 525.000],
  ["M9", 224.480, 531.000],
  ["M9", 278.480, 519.000],
  ["M9", 278.480, 525.000],
  ["M9", 278.480, 531.000],
  ["M9", 321.680, 519.000],
  ["M9", 321.680, 525.000],
  ["M9", 321.680, 531.000],
  ["M9", 19.280, 569.000],
  ["M9", 19.280, 575.000],
  ["M9", 19.280, 581.000],
  ["M9", 30.080, 569.000],
  ["M9", 30.080, 575.000],
  ["M9", 30.080, 581.000],
  ["M9", 73.280, 569.000],
  ["M9", 73.280, 575.000],
  ["M9", 73.280, 581.000],
  ["M9", 127.280, 569.000],
  ["M9", 127.280, 575.000],
  ["M9", 127.280, 581.000],
  ["M9", 170.480, 569.000],
  ["M9", 170.480, 575.000],
  ["M9", 170.480, 581.000],
  ["M9", 181.280, 569.000],
  ["M9", 181.280, 575.000],
  ["M9", 181.280, 581.000],
  ["M9", 224.480, 569.000],
  ["M9", 224.480, 575.000],
  ["M9", 224.480, 581.000],
  ["M9", 278.480, 569.000],
  ["M9", 278.480, 575.000],
  ["M9", 278.480, 581.000],
  ["M9", 321.680, 569.000],
  ["M9", 321.680, 575.000],
  ["M9", 321.680, 581.000],
  ["M9", 19.280, 619.000],
  ["M9", 19.280, 625.000],
  ["M9", 19.280, 631.000],
  ["M9", 30.080, 619.000],
  ["M9", 30.080, 625.000],
  ["M9", 30.080, 631.000],
  ["M9", 73.280, 619.000],
  ["M9", 73.280, 625.000],
  ["M9", 73.280, 631.000],
  ["M9", 127.280, 619.000],
  ["M9", 127.280, 625.000],
  ["M9", 127.280, 631.000],
  ["M9", 170.480, 619.000],
  ["M9", 170.480, 625.000],
  ["M9", 170.480, 631.000],
  ["M9", 181.280, 619.000],
  ["M9", 181.280, 625.000],
  ["M9", 181.280, 631.000],
  ["M9", 224.480, 619.000],
  ["M9", 224.480, 625.000],
  ["M9", 224.480, 631.000],
  ["M9", 278.480, 619.000],
  ["M9", 278.480, 625.000],
  ["M9", 278.480, 631.000],
  ["M9", 321.680, 619.000],
  ["M9", 321.680, 625.000],
  ["M9", 321.680, 631.000],
  ["M9", 19.280, 669.000],
  ["M9", 19.280, 675.000],
  ["M9", 19.280, 681.000],
  ["M9", 30.080, 669.000],
  ["M9", 30.080, 675.000],
  ["M9", 30.080, 681.000],
  ["M9", 73.280, 669.000],
  ["M9", 73.280, 675.000],
  ["M9", 73.280, 681.000],
  ["M9", 127.280, 669.000],
  ["M9", 127.280, 675.000],
  ["M9", 127.280, 681.000],
  ["M9", 170.480, 669.000],
  ["M9", 170.480, 675.000],
  ["M9", 170.480, 681.000],
  ["M9", 181.280, 669.000],
  ["M9", 181.280, 675.000],
  ["M9", 181.280, 681.000],
  ["M9", 224.480, 669.000],
  ["M9", 224.480, 675.000],
  ["M9", 224.480, 681.000],
  ["M9", 278.480, 669.000],
  ["M9", 278.480, 675.000],
  ["M9", 278.480, 681.000],
  ["M9", 321.680, 669.000],
  ["M9", 321.680, 675.000],
  ["M9", 321.680, 681.000]
]
sources.VSS = [
  ["M9", 46.280, 44.000],
  ["M9", 46.280, 50.000],
  ["M9", 46.280, 56.000],
  ["M9", 57.080, 44.000],
  ["M9", 57.080, 50.000],
  ["M9", 57.080, 56.000],
  ["M9", 100.280, 44.000],
  ["M9", 100.280, 50.000],
  ["M9", 100.280, 56.000],
  ["M9", 143.480, 44.000],
  ["M9", 143.480, 50.000],
  ["M9", 143.480, 56.000],
  ["M9", 154.280, 44.000],
  ["M9", 154.280, 50.000],
  ["M9", 154.280, 56.000],
  ["M9", 197.480, 44.000],
  ["M9", 197.480, 50.000],
  ["M9", 197.480, 56.000],
  ["M9", 251.480, 44.000],
  ["M9", 251.480, 50.000],
  ["M9", 251.480, 56.000],
  ["M9", 294.680, 44.000],
  ["M9", 294.680, 50.000],
  ["M9", 294.680, 56.000],
  ["M9", 305.480, 44.000],
  ["M9", 305.480, 50.000],
  ["M9", 305.480, 56.000],
  ["M9", 348.680, 44.000],
  ["M9", 348.680, 50.000],
  ["M9", 348.680, 56.000],
  ["M9", 46.280, 94.000],
  ["M9", 46.280, 100.000],
  ["M9", 46.280, 106.000],
  ["M9", 57.080, 94.000],
  ["M9", 57.080, 100.000],
  ["M9", 57.080, 106.000],
  ["M9", 100.280, 94.000],
  ["M9", 100.280, 100.000],
  ["M9", 100.280, 106.000],
  ["M9", 143.480, 94.000],
  ["M9", 143.480, 100.000],
  ["M9", 143.480, 106.000],
  ["M9", 154.280, 94.000],
  ["M9", 154.280, 100.000],
  ["M9", 154.280, 106.000],
  ["M9", 197.480, 94.000],
  ["M9", 197.480, 100.000],
  ["M9", 197.480, 106.000],
  ["M9", 251.480, 94.000],
  ["M9", 251.480, 100.000],
  ["M9", 251.480, 106.000],
  ["M9", 294.680, 94.000],
  ["M9", 294.680, 100.000],
  ["M9", 294.680, 106.000],
  ["M9", 305.480, 94.000],
  ["M9", 305.480, 100.000],
  ["M9", 305.480, 106.000],
  ["M9", 348.680, 94.000],
  ["M9", 348.680, 100.000],
  ["M9", 348.680, 106.000],
  ["M9", 46.280, 144.000],
  ["M9", 46.280, 150.000],
  ["M9", 46.280, 156.000],
  ["M9", 57.080, 144.000],
  ["M9", 57.080, 150.000],
  ["M9", 57.080, 156.000],
  ["M9", 100.280, 144.000],
  ["M9", 100.280, 150.000],
  ["M9", 100.280, 156.000],
  ["M9", 143.480, 144.000],
  ["M9", 143.480, 150.000],
  ["M9", 143.480, 156.000],
  ["M9", 154.280, 144.000],
  ["M9", 154.280, 150.000],
  ["M9", 154.280, 156.000],
  ["M9", 197.480, 144.000],
  ["M9", 197.480, 150.000],
  ["M9", 197.480, 156.000],
  ["M9", 251.480, 144.000],
  ["M9", 251.480, 150.000],
  ["M9", 251.480, 156.000],
  ["M9", 294.680, 144.000],
  ["M9", 294.680, 150.000],
  ["M9", 294.680, 156.000],
  ["M9", 305.480, 144.000],
  ["M9", 305.480, 150.000],
  ["M9", 305.480, 156.000],
  ["M9", 348.680, 144.000],
  ["M9", 348.680, 150.000],
  ["M9", 348.680, 156.000],
  ["M9", 46.280, 194.000],
  ["M9", 46.280, 200.000],
  ["M9", 46.280, 206.000],
  ["M9", 57.080, 194.000],
  ["M9", 57.080, 200.000],
  ["M9", 57.080, 206.000],
  ["M9", 100.280, 194.000],
  ["M9", 100.280, 200.000],
  ["M9", 100.280, 206.000],
  ["M9", 143.480, 194.000],
  ["M9", 143.480, 200.000],
  ["M9", 143.480, 206.000],
  ["M9", 154.280, 194.000],
  ["M9", 154.280, 200.000],
  ["M9", 154.280, 206.000],
  ["M9", 197.480, 194.000],
  ["M9", 197.480, 200.000],
  ["M9", 197.480, 206.000],
  ["M9", 251.480, 194.000],
  ["M9", 251.480, 200.000],
  ["M9", 251.480, 206.000],
  ["M9", 294.680, 194.000],
  ["M9", 294.680, 200.000],
  ["M9", 294.680, 206.000],
  ["M9", 305.480, 194.000],
  ["M9", 305.480, 200.000],
  ["M9", 305.480, 206.000],
  ["M9", 348.680, 194.000],
  ["M9", 348.680, 200.000],
  ["M9", 348.680, 206.000],
  ["M9", 46.280, 244.000],
  ["M9", 46.280, 250.000],
  ["M9", 46.280, 256.000],
  ["M9", 57.080, 244.000],
  ["M9", 57.080, 250.000],
  ["M9", 57.080, 256.000],
  ["M9", 100.280, 244.000],
  ["M9", 100.280, 250.000],
  ["M9", 100.280, 256.000],
  ["M9", 143.480, 244.000],
  ["M9", 143.480, 250.000],
  ["M9", 143.480, 256.000],
  ["M9", 154.280, 244.000],
  ["M9", 154.280, 250.000],
  ["M9", 154.280, 256.000],
  ["M9", 197.480, 244.000],
  ["M9", 197.480, 250.000],
  ["M9", 197.480, 256.000],
  ["M9", 251.480, 244.000],
  ["M9", 251.480, 250.000],
  ["M9", 251.480, 256.000],
  ["M9", 294.680, 244.000],
  ["M9", 294.680, 250.000],
  ["M9", 294.680, 256.000],
  ["M9", 305.480, 244.000],
  ["M9", 305.480, 250.000],
  ["M9", 305.480, 256.000],
  ["M9", 348.680, 244.000],
  ["M9", 348.680, 250.000],
  ["M9", 348.680, 256.000],
  ["M9", 46.280, 294.000],
  ["M9", 46.280, 300.000],
  ["M9", 46.280, 306.000],
  ["M9", 57.080, 294.000],
  ["M9", 57.080, 300.000],
  ["M9", 57.080, 306.000],
  ["M9", 100.280, 294.000],
  ["M9", 100.280, 300.000],
  ["M9", 100.280, 306.000],
  ["M9", 143.480, 294.000],
  ["M9", 143.480, 300.000],
  ["M9", 143.480, 306.000],
  ["M9", 154.280, 294.000],
  ["M9", 154.280, 300.000],
  ["M9", 154.280, 306.000],
  ["M9", 197.480, 294.000],
  ["M9", 197.480, 300.000],
  ["M9", 197.480, 306.000],
  ["M9", 251.480, 294.000],
  ["M9", 251.480, 300.000],
  ["M9", 251.480, 306.000],
  ["M9", 294.680, 294.000],
  ["M9", 294.680, 300.000],
  ["M9", 294.680, 306.000],
  ["M9", 305.480, 294.000],
  ["M9", 305.480, 300.000],
  ["M9", 305.480, 306.000],
  ["M9", 348.680, 294.000],
  ["M9", 348.680, 300.000],
  ["M9", 348.680, 306.000],
  ["M9", 46.280, 344.000],
  ["M9", 46.280, 350.000],
  ["M9", 46.280, 356.000],
  ["M9", 57.080, 344.000],
  ["M9", 57.080, 350.000],
  ["M9", 57.080, 356.000],
  ["M9", 100.280, 344.000],
  ["M9", 100.280, 350.000],
  ["M9", 100.280, 356.000],
  ["M9", 143.480, 344.000],
  ["M9", 143.480, 350.000],
  ["M9", 143.480, 356.000],
  ["M9", 154.280, 344.000],
  ["M9", 154.280, 350.000],
  ["M9", 154.280, 356.000],
  ["M9", 197.480, 344.000],
  ["M9", 197.480, 350.000],
  ["M9", 197.480, 356.000],
  ["M9", 251.480, 344.000],
  ["M9", 251.480, 350.000],
  ["M9", 251.480, 356.000],
  ["M9", 294.680, 344.000],
  ["M9", 294.680, 350.000],
  ["M9", 294.680, 356.000],
  ["M9", 305.480, 344.000],
  ["M9", 305.480, 350.000],
  ["M9", 305.480, 356.000],
  ["M9", 348.680, 344.000],
  ["M9", 348.680, 350.000],
  ["M9", 348.680, 356.000],
  ["M9", 46.280, 394.000],
  ["M9", 46.280, 400.000],
  ["M9", 46.280, 406.000],
  ["M9", 57.080, 394.000],
  ["M9", 57.080, 400.000],
  ["M9", 57.080, 406.000],
  ["M9", 100.280, 394.000],
  ["M9", 100.280, 400.000],
  ["M9", 100.280, 406.000],
  ["M9", 143.480, 394.000],
  ["M9", 143.480, 400.000],
  ["M9", 143.480, 406.000],
  ["M9", 154.280, 394.000],
  ["M9", 154.280, 400.000],
  ["M9", 154.280, 406.000],
  ["M9", 197.480, 394.000],
  ["M9", 197.480, 400.000],
  ["M9", 197.480, 406.000],
  ["M9", 251.480, 394.000],
  ["M9", 251.480, 400.000],
  ["M9", 251.480, 406.000],
  ["M9", 294.680, 394.000],
  ["M9", 294.680, 400.000],
  ["M9", 294.680, 406.000],
  ["M9", 305.480, 394.000],
  ["M9", 305.480, 400.000],
  ["M9", 305.480, 406.000],
  ["M9", 348.680, 394.000],
  ["M9", 348.680, 400.000],
  ["M9", 348.680, 406.000],
  ["M9", 46.280, 444.000],
  ["M9", 46.280, 450.000],
  ["M9", 46.280, 456.000],
  ["M9", 57.080, 444.000],
  ["M9", 57.080, 450.000],
  ["M9", 57.080, 456.000],
  ["M9", 100.280, 444.000],
  ["M9", 100.280, 450.000],
  ["M9", 100.280, 456.000],
  ["M9", 143.480, 444.000],
  ["M9", 143.480, 450.000],
  ["M9", 143.480, 456.000],
  ["M9", 154.280, 444.000],
  ["M9", 154.280, 450.000],
  ["M9", 154.280, 456.000],
  ["M9", 197.480, 444.000],
  ["M9", 197.480, 450.000],
  ["M9", 197.480, 456.000],
  ["M9", 251.480, 444.000],
  ["M9", 251.480, 450.000],
  ["M9", 251.480, 456.000],
  ["M9", 294.680, 444.000],
  ["M9", 294.680, 450.000],
  ["M9", 294.680, 456.000],
  ["M9", 305.480, 444.000],
  ["M9", 305.480, 450.000],
  ["M9", 305.480, 456.000],
  ["M9", 348.680, 444.000],
  ["M9", 348.680, 450.000],
  ["M9", 348.680, 456.000],
  ["M9", 46.280, 494.000],
  ["M9", 46.280, 500.000],
  ["M9", 46.280, 506.000],
  ["M9", 57.080, 494.000],
  ["M9", 57.080, 500.000],
  ["M9", 57.080, 506.000],
  ["M9", 100.280, 494.000],
  ["M9", 100.280, 500.000],
  ["M9", 100.280, 506.000],
  ["M9", 143.480, 494.000],
  ["M9", 143.480, 500.000],
  ["M9", 143.480, 506.000],
  ["M9", 154.280, 494.000],
  ["M9", 154.280, 500.000],
  ["M9", 154.280, 506.000],
  ["M9", 197.480, 494.000],
  ["M9", 197.480, 500.000],
  ["M9", 197.480, 506.000],
  ["M9", 251.480, 494.000],
  ["M9", 251.480, 500.000],
  ["M9", 251.480, 506.000],
  ["M9", 294.680, 494.000],
  ["M9", 294.680, 500.000],
  ["M9", 294.680, 506.000],
  ["M9", 305.480, 494.000],
  ["M9", 305.480, 500.000],
  ["M9", 305.480, 506.000],
  ["M9", 348.680, 494.000],
  ["M9", 348.680, 500.000],
  ["M9", 348.680, 506.000],
  ["M9", 46.280, 544.000],
  ["M9", 46.280, 550.000],
  ["M9", 46.280, 556.000],
  ["M9", 57.080, 544.000],
  ["M9", 57.080, 550.000],
  ["M9", 57.080, 556.000],
  ["M9", 100.280, 544.000],
  ["M9", 100.280, 550.000],
  ["M9", 100.280, 556.000],
  ["M9", 143.480, 544.000],
  ["M9", 143.480, 550.000],
  ["M9", 143.480, 556.000],
  ["M9", 154.280, 544.000],
  ["M9", 154.280, 550.000],
  ["M9", 154.280, 556.000],
  ["M9", 197.480, 544.000],
  ["M9", 197.480, 550.000],
  ["M9", 197.480, 556.000],
  ["M9", 251.480, 544.000],
  ["M9", 251.480, 550.000],
  ["M9", 251.480, 556.000],
  ["M9", 294.680, 544.000],
  ["M9", 294.680, 550.000],
  ["M9", 294.680, 556.000],
  ["M9", 305.480, 544.000],
  ["M9", 305.480, 550.000],
  ["M9", 305.480, 556.000],
  ["M9", 348.680, 544.000],
  ["M9", 348.680, 550.000],
  ["M9", 348.680, 556.000],
  ["M9", 46.280, 594.000],
  ["M9", 46.280, 600.000],
  ["M9", 46.280, 606.000],
  ["M9", 57.080, 594.000],
  ["M9", 57.080, 600.000],
  ["M9", 57.080, 606.000],
  ["M9", 100.280, 594.000],
  ["M9", 100.280, 600.000],
  ["M9", 100.280, 606.000],
  ["M9", 143.480, 594.000],
  ["M9", 143.480, 600.000],
  ["M9", 143.480, 606.000],
  ["M9", 154.280, 594.000],
  ["M9", 154.280, 600.000],
  ["M9", 154.280, 606.000],
  ["M9", 197.480, 594.000],
  ["M9", 197.480, 600.000],
  ["M9", 197.480, 606.000],
  ["M9", 251.480, 594.000],
  ["M9", 251.480, 600.000],
  ["M9", 251.480, 606.000],
  ["M9", 294.680, 594.000],
  ["M9", 294.680, 600.000],
  ["M9", 294.680, 606.000],
  ["M9", 305.480, 594.000],
  ["M9", 305.480, 600.000],
  ["M9", 305.480, 606.000],
  ["M9", 348.680, 594.000],
  ["M9", 348.680, 600.000],
  ["M9", 348.680, 606.000],
  ["M9", 46.280, 644.000],
  ["M9", 46.280, 650.000],
  ["M9", 46.280, 656.000],
  ["M9", 57.080, 644.000],
  ["M9", 57.080, 650.000],
  ["M9", 57.080, 656.000],
  ["M9", 100.280, 644.000],
  ["M9", 100.280, 650.000],
  ["M9", 100.280, 656.000],
  ["M9", 143.480, 644.000],
  ["M9", 143.480, 650.000],
  ["M9", 143.480, 656.000],
  ["M9", 154.280, 644.000],
  ["M9", 154.280, 650.000],
  ["M9", 154.280, 656.000],
  ["M9", 197.480, 644.000],
  ["M9", 197.480, 650.000],
  ["M9", 197.480, 656.000],
  ["M9", 251.480, 644.000],
  ["M9", 251.480, 650.000],
  ["M9", 251.480, 656.000],
  ["M9", 294.680, 644.000],
  ["M9", 294.680, 650.000],
  ["M9", 294.680, 656.000],
  ["M9", 305.480, 644.000],
  ["M9", 305.480, 650.000],
  ["M9", 305.480, 656.000],
  ["M9", 348.680, 644.000],
  ["M9", 348.680, 650.000],
  ["M9", 348.680, 656.000],
  ["M9", 46.280, 694.000],
  ["M9", 46.280, 700.000],
  ["M9", 46.280, 706.000],
  ["M9", 57.080, 694.000],
  ["M9", 57.080, 700.000],
  ["M9", 57.080, 706.000],
  ["M9", 100.280, 694.000],
  ["M9", 100.280, 700.000],
  ["M9", 100.280, 706.000],
  ["M9", 143.480, 694.000],
  ["M9", 143.480, 700.000],
  ["M9", 143.480, 706.000],
  ["M9", 154.280, 694.000],
  ["M9", 154.280, 700.000],
  ["M9", 154.280, 706.000],
  ["M9", 197.480, 694.000],
  ["M9", 197.480, 700.000],
  ["M9", 197.480, 706.000],
  ["M9", 251.480, 694.000],
  ["M9", 251.480, 700.000],
  ["M9", 251.480, 706.000],
  ["M9", 294.680, 694.000],
  ["M9", 294.680, 700.000],
  ["M9", 294.680, 706.000],
  ["M9", 305.480, 694.000],
  ["M9", 305.480, 700.000],
  ["M9", 305.480, 706.000],
  ["M9", 348.680, 694.000],
  ["M9", 348.680, 700.000],
  ["M9", 348.680, 706.000]
]
