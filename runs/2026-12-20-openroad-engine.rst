==========================
Engine flow under OpenROAD
==========================

The engine's stages were run under plain OpenROAD 26Q2 on 4 threads, the
front end with ``make THREADS=4 LAYOUT="openroad -no_splash -threads 4
-exit" engine`` and the back end with ``ENGINE_BACK_THREADS=4
LAYOUT_ENGINE_BACK="ROUTE_CLOSURE=/dev/null openroad -no_splash -threads 4
-exit" ENGINE_CTS_OPTIONS= ENGINE_ROUTE_OPTIONS= ENGINE_ROUTE_CLOSURE=/dev/null
engine-final`` (commit 105e36d, synthesized netlist of the main build). The
tree, route and route-closure settings of the make include belong to the
layout tool and were left out, so the back end ran with OpenROAD's own
defaults. The reference is the layout tool's run of commit 5227284, whose
results the two changes below leave as they were.

Power grid
==========

The first attempt stopped in the power grid. The grid generator removed
every via on the VSS rail of row 0 along the south edge, the four M1 to M2
arrays and the twelve M2 to M5 stacks, and the grid check then found the
rail pieces between the SRAMs floating::

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (0.3000 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (15.822um, 0.009um), layer: M2.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The rail is centred on y = 0, so its lower half lies below the origin. The
generator places each via on such a rail 1 nm off the centre line (the
warning's y of 0.001 um, and the M5 straps stretched to -22 nm where the
via's enclosure needs -23 nm), and then drops it, which the failed-via
report of ``pdngen -failed_via_report`` lists as ``Ripup - core - M2 -> M5``
with the full rail bounds. The cause was isolated on the placed database:
the vias were still removed with a rectangular die, with the die reaching
0.27 um below the rail, without the SRAM grid, without the SRAMs, with
``pdngen -skip_trim`` and with row 0 as one full row. With every row and
the die moved 2.7 um up they were all kept, and moved 2.7 um down, every rail
below the origin lost its vias. The north edge, whose rail lies at positive
coordinates and also reaches past the die, keeps its vias.

The fix in the power grid script copies the vias and via fill of the next
VSS rail, one row pair up, down to the edge rail where that rail has no via
after ``pdngen``. The rails of rows 0 and 2 have the same pieces, so the
copies are the vias that the generator would have made. The generator still
prints its 16 warnings, and the grid check then passes on both nets. The
grid differs from the layout tool's in 157 M3 fill shapes at the VDD stacks
beside the bank 1 SRAM (x = 49.059 um), which OpenROAD does not add, and in
the ends of the twelve M5 straps (-22 against -23 nm, covered by the vias).
Stages 1 to 4 give the same DEF as the layout tool's, line for line, apart
from the order of one row and the numbers in the tap cells' names.

The back end next stopped at the end of stage 11, in the corner report,
because ``get_scenes`` returns the scene names in OpenROAD and scene objects
in the layout tool. The corner report now looks each scene up by its name.

Layout tool unchanged
=====================

With both changes, ``make THREADS=8 engine-final`` on a copy of the main
synthesis gave the same bytes as the reference build for all fifteen stage
DEFs and databases, the stage summaries, the routed picture and every view
(LEF, the three Liberty files, netlist, SPEF, SDC, model SDC, scan chains
and GDS). Only the view list, which holds the build folder's path, and the
views' logs differ.

Stages reached
==============

Slacks are in ps at SS unless marked FF, with both corners loaded from the
clock tree on. Wall times are for the stage's whole run.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 30 8

   * - stage
     - OpenROAD
     - time (s)
     - layout tool
     - time (s)
   * - 1 to 4, floorplan to taps
     - outline 167.4 um square, notch 58.59 by 66.96 um
     - 18
     - same
     - 3
   * - 5, power grid
     - connected after the fix
     - 43
     - connected
     - 1
   * - 6 to 8, scan swap, global placement, stitching
     - placed area 3,317 um2 (+8.2% by timing-driven buffering)
     - 136
     - 2,893 um2 (+3.7%)
     - 7
   * - 9, repair
     - -105.0, TNS -1,158
     - 78
     - 0, TNS 0
     - 5
   * - 10, detailed placement
     - -103.3, TNS -1,198, 19,419 cells, 3,125 um2, SLVT 11.3%
     - 20
     - +80.3, TNS 0, 18,006 cells, 2,982 um2, SLVT 4.7%
     - 1
   * - 11, clock trees
     - -300.7, hold -107.4, FF hold -76.9, clk_core latency 107 to 366
     - 110
     - +60.7, hold -29.8, FF hold -20.4, latency 97 to 222
     - 4
   * - 12, repair after the tree
     - -191.2, TNS -77,566, hold -17.1, FF hold -31.9, 3,998 hold buffers
     - 1,433
     - +61.0, hold +17.9, FF hold +6.2
     - 8
   * - 13, global route
     - first route without overflow (-225.2); after repair, 3 edges over
       by one track, stopped (GRT-0232)
     - 2,088
     - no overflow, +42.6, hold +20.3, FF hold +8.0
     - 9
   * - 14, detailed route
     - not reached
     -
     - 0 markers
     - 14
   * - 15, final
     - not reached
     -
     - +58.7, hold +24.2, FF hold +8.7
     - 6

Timing was already 103 ps short after placement, on the option parser's
paths from the read selects of the descriptor buffers
(``port0_buffer.read_select[3]`` to ``option_parser.starts[38]``), where the
layout tool's repair met them with 82 ps to spare. OpenROAD's tree builder
has no skew bound and builds the subtree behind each clock gate and the
SRAMs' clock on its own. clk_core then reaches its registers after 107 ps
and the SRAMs after 366 ps::

    106.71         network latency command_build.command[112]$_DFF_P_/CLK
            366.16 network latency ccb_store.gen_bank[3].low_word.macro/clk

The port budgets count from the mean arrival of the tree, so the scan_en
paths to the ring registers lead the setup list after the tree (-191.2 ps
after repair), and hold into the late SRAMs stays short at FF. Hold repair
added 3,998 buffers against about 2,600 in the layout tool's run.

The stop is the second global route of stage 13, after repair and
legalization. Its congestion report names three gcell edges over by one
track beside the descriptor pins near the north end of the notch edge::

   comment: capacity:32 usage:33 overflow:1
   bbox = (102.6000, 161.3100) - (103.1700, 161.8800) on Layer -
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The flow's log ends before the hold repair's figures. The stage was then
run again outside the flow from the same database, with
``-allow_congestion`` on both routes. Its setup repair gave the same
figures (-50.2 ps on global-route parasitics), hold repair added 1,375
buffers, and the second route ended with 1,050 tracks of overflow on 723
gcells. 583 of these lie in the notch, up to 14 um beyond its edge, where
the router has no capacity. Twenty nets were led out of the L there, among
them the descriptor inputs ``desc0_data[172]`` and ``desc0_data[101]``. The
stage then stopped in ``estimate_parasitics -global_routing`` (EST-0005),
after ``repair_antennas`` had found no diode cell (GRT-0246).

Peak memory was 1.7 GB. Not run under OpenROAD: the tree's skew and slew
bounds, the router's options and the route-closure hook, which are the
layout tool's own, and stages 14 and 15, the views and the sign-off.
