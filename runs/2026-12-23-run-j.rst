=========================================================================
Run J: the top's clock gates copied by slice, and the tops again, 564d2dd
=========================================================================

Class: clock insertion at the top (the project's own clock check), and the
engine's edge wires that the top's view shows to the router.

Report lines before the fix
===========================

``make check-clocks-top`` on the layout of 1f20a28 (run I):

.. code-block:: text

   SS     clk_core  registers         17443   543.7   565.9   594.6   50.9
   SS     clk_core  block registers   30064   533.7   549.3   565.2   31.6
   SS     clk_ring  registers           168   568.1   581.0   591.8   23.7
   FAIL: clk_core at SS: insertion 594.6 ps, over 588.0 ps
   FAIL: clk_ring at SS: insertion 591.8 ps, over 588.0 ps

Diagnosis
=========

A timing session on that layout listed every register of the top with its
clock arrival at SS and its leaf driver. The latest ``clk_core`` registers
were all behind clock gates of the dispatch windows (``_197xx_`` nets, each
the output of a gate), from 585 to 594.6 ps, while the free registers ended
at 580 ps. The capture path of the latest one,
``port_path[1].dispatch.entry[5].first[167]``, in the flow's own timing
(early, at SS):

.. code-block:: text

   336.0 1512.0 ^ clkbuf_leaf_9_clk_core/Y (BUFx12f_ASAP7_75t_L)
    28.4 1540.4 ^ port_path[1].dispatch.entry[5].first_gate.icg/GCLK (ICGx1_ASAP7_75t_L)
    28.1 1568.4 ^ clkbuf_0__19784_/Y (BUFx12f_ASAP7_75t_L)
    39.7 1608.1 ^ clkbuf_2_0_0__19784_/Y (BUFx6f_ASAP7_75t_L)
    40.4 1648.5 ^ clkbuf_3_0__f__19784_/Y (BUFx6f_ASAP7_75t_L)
    44.0 1692.5 ^ clkbuf_leaf_0__19784_/Y (BUFx4_ASAP7_75t_L)

(the first line sums the eleven buffers from the port). A free register of
the same window, ``port_path[1].dispatch.port_data[167]``, was launched
through seventeen buffers, six of them after a leaf buffer, so that it came
as late as the gated ones. The tree builder reported ``clk_core`` reaching a
clock gate 182.6 ps before its last register.

A walk of each gate's fan-out on the routed database gave the cause: the
dispatch windows' gates each hold an entry's 160 to 264 registers, which
placement lays bit by bit along the datapath, over some 170 um by 90 um.
Behind one gate such a group takes four levels of the tree (about 150 ps at
SS), where a free register takes one leaf, and the tree delays the whole
clock to match that branch, the engines' clock pins included.

Probes
======

Each on a clone of commit c8786bd with copies of the main build's synthesis
and engine, from the top's floorplan, at THREADS=8, with ``make
check-clocks-top`` on the result (latest register at SS):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - change
     - clk_core
     - clk_ring
   * - none (the flow of 1f20a28 again)
     - the main build's DEF byte for byte
     -
   * - the view's edge band at 0.4 um instead of 0.3
     - 574.9 ps
     - 529.3 ps
   * - the same, and the tree builder's own option to copy clock gates
     - the same DEF byte for byte: it copied none
     -
   * - the 0.4 um band, and each gate with more than 64 registers copied
       once for each slice of at most 64 registers along the longer side of
       their spread, each copy beside its slice, before the trees are built
     - 544.6 ps
     - 548.7 ps

The 0.4 um band alone passed by 13 ps, but only by a change of placement,
which had moved the insertion by some 40 ps between earlier layouts. With
the gate copies (200 copies of 103 gates) the builder reached ``clk_core``'s
gates 161.7 ps before its last register, and its latencies fell from 351 to
551 ps to 318 to 518 ps. The ring clock's tree, built after the core clock's
on the placement that the copies changed, came 19 ps later than with the
band alone and stays 39 ps within the limit.

Fix
===

Commit 564d2dd: ``flow/top/10_cts.tcl`` copies each clock gate with more
than 64 registers before the trees are built, one copy for each slice of at
most 64 registers along the longer side of their spread, placed beside its
slice; the copies share the gate's clock, enable and test enable. The edge
band of the top's view of the engine is 0.4 um (``ENGINE_EDGE_DEPTH`` in
``flow/top/top.mk``), past the 0.338 um pin strips at the notch and the M4
end-of-line reach of 0.04 um beyond them. The eco1 and eco2 engines' edge
wires were compared against the new band by their make, with no wire within
0.1 um of an opening.

Flow summary of the routed top: router markers 0, setup +116.3 ps at SS,
hold +4.7 ps at FF, 62,619 cells, SLVT 3.9% (at 1f20a28: +113.4 ps, +5.1
ps, 61,033 cells, 4.0%).

The sign-off
============

In the main build at 564d2dd (THREADS=8): the top from its floorplan, then
``make eco1 eco2`` and the revisions' top GDS, ``make handoff``, and the
tops' runs called as ``make signoff`` calls them (``signoff run
signoff/NAME.toml -j 10 --record``, the block-view run with ``-j 3`` and
the revision's own checks beside it), by hand, one top at a time. The
engines' and revisions' databases, views and GDS were made again by that
make and are byte for byte the inputs of run H's engine runs (the SHA-256
of each of their 38, 39 and 39 inputs, from each report, compared), so run
H's engine reports stand and are the ones in the main build's sign-off
folder.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 4256 s
   PASS  drc          3 of 3 items passed, 2576 s
   SIGNOFF OPEN rxe_top-ring (not signed off): 25 passed; open: power, ir, clocks
   SIGNOFF OPEN rxe_top_eco2-ring (not signed off): 25 passed; open: frozen, power, ir, clocks
   SIGNOFF OPEN rxe_top_eco1-ring (not signed off): 25 passed; open: frozen, power, ir, clocks

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - part
     - wall time
     - result
   * - base top, whole
     - 23:45 to 01:04
     - SIGNOFF OPEN: 25 passed; open only on its ``tool:`` rows: power, IR,
       clocks (port skew 0.17974 ns at SS). Routing, DRC (3 of 3 items) and
       LVS pass, as do placement, grid, electrical, slack, crossings,
       equivalence and the RTL check (17,611 registers, 424 outputs, 4,512
       macro inputs: the gate copies are proved as enables). Setup +130.1
       ps at SS (``scan_out[3]`` from a dispatch flop; +159.7 ps between
       registers, ``cmd1_ready`` to the command port's skid gate), hold
       +4.9 ps at FF (a shift path between two dispatch flops), shift setup
       +547.1 ps; coverage 99.86% of lines and 99.27% of branches; mutants
       93.3% and 90% in control; gatesim 20 of 20; throughput 1,305 Mseg/s
       (ACK stream 1,334); 62,619 cells placed
   * - base top, block view
     - 23:52 to 00:12, beside it
     - PARTIAL as asked (power, IR, macros): power 381.7 mW; IR 1.282% on
       VDD and 1.247% on VSS; macros open on the overlap row alone (853,994
       overlaps, each a top cell in a notch)
   * - base, own checks
     - 00:18 to 01:05, beside it
     - 10 of 10 pass. Scan shift through every chain of both levels; flat
       timing +40.1 ps setup at SS and +4.4 ps hold at FF (functional);
       utilization over the L 49.38%; channels 9.720 to 9.828 um; SLVT 2.3%
       engine, 3.9% top, 2.7% in all; engine clocks within 294 ps (latest
       register 200.3 ps); top clocks (below); IR with the engine's 1.522%
       on VDD and 1.479% on VSS; S4 decision path +277.0 ps at SS
   * - top of eco2, whole, and its block view
     - 01:04 to 02:21
     - SIGNOFF OPEN: 25 passed; open only on its ``tool:`` rows: frozen,
       power, IR, clocks (port skew). The base top's timing to the last
       digit; equivalence with eco2's resynthesized top and the RTL check
       against its RTL (17,611 registers, 424 outputs); coverage 99.87%
       and 99.66%; mutants 93.3% and 90%; gatesim 24 of 24. Block view:
       power 382.1 mW, IR 1.283% on VDD and 1.248% on VSS, macros open on
       the overlap row alone
   * - eco2, own checks
     - 01:31 to 02:21, beside it
     - 10 of 10 pass: scan shift (engine chains 283 to 960 flops, top 2,432
       to 12,043); flat timing +40.1 ps setup at SS and +4.6 ps hold at FF;
       utilization 49.46%; SLVT 2.3% engine, 3.9% top; engine clocks
       205.8 ps; top clocks 544.6 and 548.7 ps, engines' registers 20.5 ps
       before the top's mean; IR with the engine's 1.523% and 1.479%; S4
       decision path +276.8 ps
   * - top of eco1, whole, and its block view
     - 02:21 to 03:40
     - SIGNOFF OPEN: 25 passed; open only on its ``tool:`` rows: frozen,
       power, IR, clocks (port skew). The base top's timing to the last
       digit; equivalence and the RTL check against eco1's RTL (17,611
       registers, 424 outputs); coverage 99.86% and 99.65%; mutants 93.3%
       and 90%; gatesim 22 of 22. Block view: power 381.9 mW, IR 1.283% on
       VDD and 1.248% on VSS, macros open on the overlap row alone
   * - eco1, own checks
     - 02:40 to 03:28, beside it
     - 10 of 10 pass: scan shift (engine chains 283 to 949 flops, top 2,432
       to 11,955); flat timing +40.1 ps setup at SS and +4.5 ps hold at FF;
       utilization 49.42%; SLVT 2.3% engine, 3.9% top; engine clocks
       200.7 ps; top clocks 544.6 and 548.7 ps, engines' registers 20.7 ps
       before the top's mean; IR with the engine's 1.522% and 1.479%; S4
       decision path +280.7 ps

``make check-clocks-top`` on the layout of record:

.. code-block:: text

   SS     clk_core  registers         17443   500.8   519.7   544.6   43.8
   SS     clk_core  block registers   30064   474.7   498.9   521.8   47.1
   SS     clk_core  all sinks         47571   473.2   506.5   544.6   71.4
   SS     clk_ring  registers           168   531.4   538.4   548.7   17.3
   SS     clk_ring  all sinks          2432   518.2   533.2   548.7   30.5
   SS     clk_core  blocks' registers against own: -20.8 ps
   SS     clk_ring  blocks' registers against own: -5.6 ps
   FF     clk_core  all sinks         47571   294.4   314.0   337.5   43.1
   FF     clk_ring  all sinks          2432   333.1   342.1   358.6   25.5
   clock tree report complete

The hand-off
============

``make handoff`` in the main build at 564d2dd, at low priority beside the
base top's run, brought the 72 files of the three revisions up to date in 8
minutes (57 written again; the engines' netlists, parasitics and chains
were unchanged). The top's model gives ``clk_core`` an insertion of 422 to
506 ps at SS and 265 to 315 ps at FF, and ``clk_ring`` 463 to 510 ps and 301
to 335 ps (the rising edge at the smallest input slew). Read back: both LEF
files (``rxe_top`` 364.932 x 719.820 um with 991 signal and 2 supply pins),
and the top's functional SDC on its netlist, SS parasitics and the engine's
model, +148.5 ps of setup and +13.4 ps of hold; the shift SDC leaves 21,871
endpoints unconstrained, as before.

CI
==

``.ci/run`` in a fresh clone of commit 564d2dd with an empty HOME, at low
priority beside the eco2 top's sign-off: 12 of 12 steps passed in 1,025 s.
In a fresh clone of 9d34830 (run J's records) with an empty HOME, alone: 12
of 12 steps passed in 556 s.
