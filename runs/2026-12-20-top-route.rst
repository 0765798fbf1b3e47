==========================================
Top routing: channel corners and pin exits
==========================================

The top was taken from placement on the engine's final views through the
detours for nets that cross the engines, the clock trees, repair after the
tree, global and detailed routing, fill and extraction (``make THREADS=8
top-final top-gds top-pictures``, commit 2780e8a). A second make gave the
same figures.

The first attempt spread cells to 10% density over whole channels, the
spine and the margins beside the engines. It lost 470 ps at SS in the
detour stage (+16 ps after placement, -456.6 ps after it), because dispatch
registers were pushed up to 155 um to the north margin (``engine_data[206]``
moved from (128, 560) to (115, 715)) and repair piled about 470 buffers into
a pocket corner. Global routing left 33 edges over, and four router calls
in 34 minutes still left 59 markers at the west corner of the first pocket.

Three causes were found in the congestion map and the layout picture, and
the fixes were judged at global route:

- The density limit now holds only within 15 um of each channel corner and
  spine end, where the buses turn into the pockets.
- On the bottom row the gcell of each command and event pin lies almost
  wholly inside the engine, and an M7 strap or its vias to M8 left the pin
  no exit. The M7 straps are cut 0.6 um either side of each notch-edge pin
  (68 cuts, 16 vias removed); the grid check still passes.
- Each descriptor bit joins the pin buffers of two facing engines, and with
  every buffer 1.5 um from the edge all these wires crossed the channel
  mouth in one column. The buffers are now staggered 1.5 to 9.9 um from the
  edge.

.. list-table::
   :header-rows: 1

   * - variant
     - SS setup at global route (ps)
     - global route
   * - 10% over channels, spine, margins and 25 um corners
     - +4.8
     - 33 edges over; 59 router markers left
   * - no density limit
     - +55.9
     - 1,020 edges short
   * - density 0.35 over the whole die
     - -53.5
     - edges over
   * - 10% within 15 um of corners and spine ends
     - +68.9
     - 32 edges over, at pins
   * - and M7 straps cut over the notch-edge pins
     - +34.0
     - 8 edges over
   * - and staggered descriptor pin buffers (kept)
     - +0.5
     - no overflow; router left 0 markers
   * - kept, with scan chains not reordered by clock leaf
     - -44.4
     - edges over; 12,658 hold buffers instead of 3,016

Stage by stage, on the kept variant:

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - note
   * - detours, ideal clocks
     - +35.3
     - +10.7
     - -0.7
     - 4,112 pin buffers, 228 nets led through corridors
   * - clock trees
     - +4.1
     - -70.3
     - -52.2
     -
   * - repair after the tree
     - +58.7
     - +21.3
     - +6.7
     - 3,016 hold buffers
   * - global route
     - +0.5
     - +20.2
     - +6.3
     - no overflow
   * - detailed route
     -
     -
     -
     - 0 markers after one call (84 s)
   * - extracted
     - +86.9
     - +16.6
     - +3.7
     - FF setup +318.0

::

   [INFO GRT-9011] Tightest area (87.8, 541.5) (90.1, 543.8) um: 127% of what
   detailed routing can fill; 1.2% of the die is above 100%.
   router markers left: 0

The routed top has 62,589 cells besides taps, fill and engines
(10,627 um2, 4.7% SLVT). The clk_core tree drives 17,451 sinks through 2,531
buffers with 337 to 544 ps of latency at SS; the engines' clock pins arrive
at 310 to 373 ps, and the 145 to 180 ps of insertion in the engine's SS view
puts the engines' own registers near the top's mean of 519 ps.

A sign-off run of slack, clocks and electrical on this database passed
slack (setup +111.2 ps at SS, hold +2.7 ps at FF) and electrical, and
failed one clocks item: the port-skew check took the last engine's clock
pin, which drives the scan outputs, as the port register, 197 ps before the
mean. The configuration now lists that pin under ``[[timing.offset]]`` with
its reason. The FF hold margin of +2.7 ps on a scan hop is thin; the flow
repairs hold with a 5 ps margin.

Not run on this database in that step: DRC, LVS, grid, IR and routing
checks, flat timing and the scan shift simulation. The whole sign-off run is
recorded in the table of runs.
