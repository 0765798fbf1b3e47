==============================================================================
Run K: the engine's shapes outside its L, spacing at short edges, 9f8c9ce
==============================================================================

Class: design rules at the engine's edges that the sign-off's DRC does not
show, and the spacing of M1 to M3 at short edges over the whole layout.

The fault
=========

The GDS of all three tops of commit 564d2dd (the layout of record of run J)
breaks the design rule manual's M3.S.6 (corner-to-corner spacing of two M3
shapes, 20 nm) at x 246.635, y 542.136 um. The sign-off's DRC passed on
these layouts: it reads only some windows of a large die, and its deck
takes the spacing rules of short edges in looser forms.

Diagnosis
=========

The shapes at that place in the GDS of 564d2dd, read with KLayout:

.. code-block:: text

   30 0 rxe_top     (246.636,535.827;246.636,542.124;246.654,542.124;246.654,535.827)
   30 0 VIA_VIA23   (246.636,542.101;246.636,542.129;246.654,542.129;246.654,542.101)
   30 0 rxe_engine  (246.543,542.143;246.543,542.177;246.633,542.177;246.633,542.143)
   30 0 VIA_VIA23_1_3_36_36 (246.543,542.146;246.543,542.174;246.633,542.174;246.633,542.146)

A vertical M3 wire of the top ends at y 542.129 um in a via, below
``engine_slot[1]``, whose south edge lies at y 542.160 um (the engine placed
S, so its north edge in its own frame). The engine's M3 pad of a power via
stack on the rail of that edge reaches to y 542.143 um, 17 nm outside the
engine's L: corners 3 nm apart across and 14 nm along, 14.3 nm.

The engine's power rails on its south and north edges lie half outside the
L, and the via stacks on them reach beyond it on M1 to M5 (in the engine's
GDS: M1 and M2 9 nm, M3 17 nm, M4 12 nm, M5 23 nm). The top's view of the
engine obstructed M1 to M3 only up to the outline, and M4 to M6 only inside
a band within it, so the top's router kept its spacing from the outline and
not from the engine's metal. The router's rules from the kit's technology
LEF hold the 20 nm corner spacing; the wire stood 31 nm from the outline.

Fix
===

Commit 3fcf934: ``flow/top/engine_edge_shapes.py`` also writes the part
outside the L of every engine shape on M1 to M6 and V1 to V5 (5,002
rectangles, rounded outward to 1 nm), and ``flow/top/engine_view.tcl``
obstructs them. ``flow/top/edge_compare.py`` fails when a revision's engine
adds a shape outside the L (a drawn M3 shape below the south edge fails
it); eco1 and eco2 add none. The top was laid out again from its floorplan.

Flow summary of the routed top: router markers 0, setup +112.8 ps at SS,
hold +2.9 ps at FF, 62,356 cells (at 564d2dd: +116.3 ps, +4.7 ps, 62,619
cells).

Spacing at short edges
======================

Commit 9f8c9ce adds ``make check-short-edges``, which runs
``rules/short_edges.drc`` on the whole top GDS, the engines' layout in it:
the six spacing rules of the manual's section 3.12 on M1, M2 and M3, each
measured by the length of the edges themselves. ``make test-short-edges``
draws each rule's case on each layer just inside its distance and at it (42
cases); each bad case gives a marker of its own rule and nothing else does.

.. code-block:: text

   GDS of 564d2dd (before the fix), markers by cell (an engine's once)
   M3.S.2      7559  rxe_engine 1075, rxe_top 6484
   M3.S.6         2  rxe_top 2 (the two edge pairs of the one place above)
   every other rule of M1 to M3: 0

   base top of 3fcf934 (after the fix), make check-short-edges
   M3.S.2      7699  rxe_engine 1075, rxe_top 6624
   M3.S.6         0
   every other rule of M1 to M3: 0
   FAIL: M3.S.2: 7699 markers

M3.S.6 has no marker on the whole die of the base top after the fix.

M3.S.2 (tip-to-side spacing, 25 nm, where one edge is 36 nm or less and the
other longer) stays broken by the manual's letter, and the check fails on
it. Every marker is a power grid via stack's M3 pad (34 nm by 90 nm in the
engine, 34 nm by 496 nm in the top) whose 34 nm edge stands 20 or 21 nm
from the side of a signal wire on the next track (1,075 in the engine,
6,536 in the base top), or the 18 nm end of a signal via's M3 pad 20 nm
from the long side of a top stack's pad (88 in the base top; all 88 are a
``VIA34`` against a ``VIA34_1_7_78_78``). The router's rules from the kit's technology LEF take an edge
as an end of line only under 25 nm and with a parallel edge near, so they
allow both. This is open: clearing it needs keep-outs beside the grid's via
pads in the layout of both levels, and a new route and sign-off of the
engine and its revisions.

The sign-off
============

In the main build at 3fcf934 on a new machine (THREADS=8): the engine and
its revisions from their sources, the top from its floorplan, ``make eco1
eco2`` and the revisions' top GDS, then each configuration's run as ``make
signoff`` calls it (``signoff run signoff/NAME.toml --record``, engines with
``-j 5`` side by side, tops with ``-j 10`` one at a time, the block-view
runs with ``-j 3`` and the own checks beside them), by hand.

.. code-block:: text

   SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxe_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxe_engine_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2487 s
   PASS  routing      6 of 6 items passed, 4358 s
   SIGNOFF OPEN rxe_top-ring (not signed off): 25 passed; open: power, ir, clocks; not applicable: frozen, macros, antenna, rebuilt, faults, record
   SIGNOFF OPEN rxe_top_eco2-ring (not signed off): 25 passed; open: frozen, power, ir, clocks; not applicable: macros, antenna, rebuilt, faults, record
   SIGNOFF OPEN rxe_top_eco1-ring (not signed off): 25 passed; open: frozen, power, ir, clocks; not applicable: macros, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - part
     - wall time
     - result
   * - synthesis, engine, revisions, top, their GDS
     - 20:53 to about 21:56
     - built (the top twice: at 564d2dd's flow first, for the check's run
       on the fault, then at 3fcf934)
   * - engine runs, three side by side
     - 21:51 to 22:20
     - rxe_engine SIGNOFF PASS (28 passed); rxe_engine_eco1 and
       rxe_engine_eco2 SIGNOFF PASS (29 passed each; frozen 5 of 5 items;
       125 and 147 cells added, none moved). Setup at SS +49.2, +48.8 and
       +48.8 ps, hold at FF +7.0, +7.0 and +6.9 ps, shift setup +286.6,
       +278.9 and +273.4 ps; IR drop 0.24% on VDD and 0.23% on VSS; power
       46.56, 46.58 and 46.60 mW; coverage of lines and branches 99.8% and
       99.0%, 99.8% and 99.5%, 99.8% and 99.5%; mutants 100% and 95% in
       control; throughput 1,305 Mseg/s (ACK stream 1,334). The same
       figures as run H's
   * - base top, whole
     - 22:21 to 23:38
     - SIGNOFF OPEN: 25 passed; open only on its ``tool:`` rows: power, IR,
       clocks (port skew 0.17256 ns at SS). Routing, DRC (3 of 3 items, 533
       of 2,664 windows) and LVS pass, as do placement, grid, electrical,
       slack, crossings, equivalence and the RTL check (17,611 registers,
       424 outputs, 4,512 macro inputs). Setup +120.4 ps at SS
       (``cmd0_ready`` to ``command_port_a.skid_gate.icg_copy2/ENA``),
       outputs +134.3 ps (``scan_out[2]``), hold +2.6 ps at FF (functional,
       ``port_path[0].dispatch.entry[2].first[182]`` to
       ``entry[5].first[227]``'s scan input), shift setup +543.8 ps;
       coverage 99.86% of lines and 99.27% of branches; mutants 93.3% and
       90% in control; gatesim 20 of 20; 62,356 cells placed
   * - base top, block view
     - 22:21 to 22:46, beside it
     - PARTIAL as asked (power, IR, macros): power 381.5 mW; IR 1.282% on
       VDD and 1.322% on VSS (the VSS peak at ``clkbuf_3_0_0_clk_core``,
       x 179.334, y 373.14 um); macros open on the overlap row alone
       (854,010 overlaps, each a top cell in a notch)
   * - base, own checks
     - 22:46 to 23:56, beside it
     - 10 of 11 pass; ``check-short-edges`` fails (M3.S.2, 7,699 markers,
       above). Scan shift through every chain of both levels (engine chains
       283 to 940 flops, top 2,432 to 11,883); flat timing +40.1 ps setup
       at SS and +2.9 ps hold at FF (functional); utilization over the L
       49.38%; channels 9.720 to 9.828 um; SLVT 2.3% engine, 3.4% top,
       2.6% in all; engine clocks within 294 ps (latest register 200.3
       ps); top clocks (below); IR with the engine's 1.521% on VDD and
       1.553% on VSS; S4 decision path +277.0 ps at SS
   * - top of eco2, whole, and its block view
     - 23:39 to 00:52
     - SIGNOFF OPEN: 25 passed; open only on its ``tool:`` rows: frozen,
       power, IR, clocks (port skew). The base top's timing to the last
       digit; equivalence and the RTL check against eco2's RTL (17,611
       registers, 424 outputs); coverage 99.87% and 99.66%; mutants 93.3%
       and 90%; gatesim 24 of 24. Block view: power 381.8 mW, IR 1.283% on
       VDD and 1.322% on VSS, macros open on the overlap row alone
   * - eco2, own checks
     - 00:16 to 01:29, beside it
     - 10 of 11 pass; ``check-short-edges`` fails on M3.S.2 at 7,694
       places (1,070 in the eco2 engine, 6,624 in the top), with no M3.S.6
       marker. Scan shift (engine chains 283 to 960 flops, top 2,432 to
       12,043); flat timing +40.1 ps setup at SS and +2.9 ps hold at FF;
       utilization 49.46%; SLVT 2.3% engine, 3.4% top, 2.5% in all; engine
       clocks 205.8 ps (skew 31.3 ps); top clocks 556.8 and 541.2 ps,
       engines' registers 21.6 ps before the top's mean; IR with the
       engine's 1.523% and 1.553%
   * - top of eco1, whole, and its block view
     - 00:53 to 02:02
     - SIGNOFF OPEN: 25 passed; open only on its ``tool:`` rows: frozen,
       power, IR, clocks (port skew). The base top's timing to the last
       digit; equivalence and the RTL check against eco1's RTL (17,611
       registers, 424 outputs); coverage 99.86% and 99.65%; mutants 93.3%
       and 90%; gatesim 22 of 22. Block view (00:54 to 01:13): power 381.6
       mW, IR 1.282% on VDD and 1.322% on VSS, macros open on the overlap
       row alone
   * - eco1, own checks
     - 01:03 to 02:14, beside it
     - 10 of 11 pass; ``check-short-edges`` fails on M3.S.2 at 7,697
       places (1,073 in the eco1 engine, 6,624 in the top), with no M3.S.6
       marker. Scan shift (engine chains 283 to 949 flops, top 2,432 to
       11,955); flat timing +2.9 ps hold at FF; utilization 49.42%; SLVT
       2.3% engine, 3.4% top; engine clocks 200.7 ps; top clocks 556.8 and
       541.2 ps, engines' registers 21.8 ps before the top's mean; IR with
       the engine's 1.522% and 1.553%; S4 decision path +280.7 ps

``make check-clocks-top`` on the layout of record:

.. code-block:: text

   SS     clk_core  registers         17443   506.2   526.6   556.8   50.7
   SS     clk_core  block registers   30064   484.8   504.6   522.5   37.7
   SS     clk_core  all sinks         47571   483.3   512.7   556.8   73.6
   SS     clk_ring  registers           168   514.2   525.0   541.2   27.0
   SS     clk_ring  all sinks          2432   503.7   516.6   541.2   37.5
   SS     clk_core  blocks' registers against own: -22.0 ps
   SS     clk_ring  blocks' registers against own: -9.0 ps
   FF     clk_core  all sinks         47571   305.0   320.3   341.6   36.6
   FF     clk_ring  all sinks          2432   323.1   332.8   350.5   27.4
   clock tree report complete

Against run J's layout the latest ``clk_core`` register came 12.2 ps later
(544.6 ps there) and the top's own skew grew from 43.8 to 50.7 ps, both
within their limits (588 and 58.8 ps); the latest ``clk_ring`` register
came 7.5 ps earlier. Hold at FF fell from +4.9 to +2.6 ps in the sign-off
(from +4.4 to +2.9 ps in flat timing). Both moved with the new placement;
nothing in the fix touches the clock trees or the repair.

The hand-off
============

``make handoff`` in the main build at 3fcf934, at low priority beside the
base top's run, made the 72 files of the three revisions in some 10
minutes. The top's model gives ``clk_core`` an insertion of 429 to 517 ps
at SS and 274 to 319 ps at FF, and ``clk_ring`` 449 to 503 ps and 292 to
328 ps (the rising edge at the smallest input slew). Read back in OpenSTA:
the top's functional SDC on its netlist, SS parasitics and the engine's SS
model, +124.0 ps of setup and +10.7 ps of hold; the shift SDC leaves 21,871
endpoints unconstrained, as before. The top's LEF gives 364.932 x 719.820 um
and 993 pins (991 signal, 2 supply); the top's GDS holds one top cell with
eight instances of the engine, and is the main build's ``rxe_top.gds``
byte for byte.

CI
==

``.ci/run`` in a fresh clone of commit 9f8c9ce with an empty HOME, at low
priority beside the base top's sign-off: 13 of 13 steps passed in 1,360 s.
In a fresh clone of 54adda1 (run K's records) with an empty HOME, alone: 13
of 13 steps passed in 530 s.
