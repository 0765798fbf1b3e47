====================================================
Run I: the tops' sign-off in the main build, 1f20a28
====================================================

The top was laid out again at commit 1f20a28 in the main build (THREADS=8;
the top from its floorplan, the engine and its revisions unchanged). The
engine's and the revisions' databases, views and GDS there are byte for byte
those of run H's build (MD5 of the final DEF, ODB, LEF, GDS and Liberty of
each compared), so run H's engine reports stand for this layout and were
copied into the main build's sign-off folder for the IR split. The top's
runs were called as ``make signoff`` calls them (``signoff run
signoff/rxe_top.toml -j 10 --record``, the block-view run with ``-j 3``
beside it, then ``make checks`` with one timing session), by hand, one top
at a time.

Flow summary of the routed top: router markers 0, setup +113.4 ps at SS,
hold +5.1 ps at FF, 61,033 cells, SLVT 4.0% (at 5faeb18: +127.2 ps, +4.8
ps, 62,482 cells, 5.2%).

.. code-block:: text

   PASS  routing      6 of 6 items passed, 4248 s
   PASS  drc          3 of 3 items passed, 2411 s
   SIGNOFF OPEN rxe_top-ring (not signed off): 25 passed; open: power, ir, clocks
   SIGNOFF OPEN rxe_top_eco2-ring (not signed off): 25 passed; open: frozen, power, ir, clocks
   SIGNOFF OPEN rxe_top_eco1-ring (not signed off): 25 passed; open: frozen, power, ir, clocks

Parts and verdicts
==================

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - part
     - wall time
     - result
   * - base top, whole
     - 18:38 to 19:50
     - SIGNOFF OPEN: 25 passed; open only on its ``tool:`` rows: power, IR,
       clocks (port skew 0.16985 ns at SS). Routing and DRC pass (DRC 3 of
       3 items), as do LVS, placement, grid, electrical, slack, crossings,
       equivalence and the RTL check (17,611 registers, 424 outputs, 4,512
       macro inputs). Setup +106.4 ps at SS (``cmd0_ready`` to the command
       port's clock gate enable), hold +4.8 ps at FF (a shift path between
       two command buffer flops), shift setup +480.4 ps; coverage 99.86% of
       lines and 99.27% of branches; mutants 93.3% and 90% in control;
       gatesim 20 of 20; throughput 1,305 Mseg/s (ACK stream 1,334)
   * - base top, block view
     - beside it
     - PARTIAL as asked (power, IR, macros): power 380.9 mW; IR 1.28% on
       VDD and 1.33% on VSS; macros open on the overlap row alone (855,062
       overlaps, each a top cell in a notch)
   * - base, own checks
     - beside it, to 19:55
     - 9 of 10 pass; ``make check-clocks-top`` fails (below). Scan shift
       through every chain of both levels; flat timing +40.1 ps setup at SS
       and +5.1 ps hold at FF (functional); utilization over the L 49.38%;
       channels 9.720 to 9.828 um; SLVT 2.3% engine, 4.0% top, 2.7% in
       all; engine clocks within 294 ps (latest register 200.3 ps at SS);
       IR with the engine's 1.52% on VDD and 1.56% on VSS; S4 decision path
       +277.0 ps at SS
   * - top of eco2, whole, and its block view
     - 19:54 to 21:05
     - SIGNOFF OPEN: 25 passed; open only on its ``tool:`` rows: frozen,
       power, IR, clocks (port skew). The base top's timing to the last
       digit; equivalence with eco2's resynthesized top and the RTL check
       against its RTL (17,611 registers, 424 outputs); coverage 99.87%
       and 99.66%; mutants 93.3% and 90%; gatesim 24 of 24. Block view:
       power 381.2 mW, IR 1.28% on VDD and 1.33% on VSS, macros open on the
       overlap row alone. Its own checks were not run
   * - top of eco1, whole, and its block view
     - 21:10 to 22:20
     - SIGNOFF OPEN: 25 passed; open only on its ``tool:`` rows: frozen,
       power, IR, clocks (port skew). The base top's timing to the last
       digit; equivalence and the RTL check against eco1's RTL (17,611
       registers, 424 outputs); coverage 99.87% and 99.65%; mutants 93.3%
       and 90%; gatesim 22 of 22. Block view: power 381.0 mW, IR 1.28% on
       VDD and 1.33% on VSS, macros open on the overlap row alone. Its own
       checks were not run

A first routing-only call beside the base top's run (``--only routing``,
``-j 2``) was ended by the kernel's out-of-memory killer in one of its
tiles; the whole run's routing check then passed.

Clock insertion at the top
==========================

``make check-clocks-top`` on this layout:

.. code-block:: text

   FAIL: clk_core at SS: insertion 594.6 ps, over 588.0 ps
   FAIL: clk_ring at SS: insertion 591.8 ps, over 588.0 ps

The latest ``clk_core`` register is a dispatch flop of the top,
``port_path[1].dispatch.entry[5].first[167]``, and the latest ``clk_ring``
register ``ring_reset_sync.reset[4]``. Skew within each level and the
engines' registers against the top's mean (16.6 ps before it on the core
clock) are within their limits. The layout of commit 5faeb18, whose view
differed only in the obstructions near the pins' inner ends, gave 557.4 and
550.4 ps: the tree's insertion moved by some 40 ps with a small change of
placement. The tree builder reported ``clk_core`` latencies of 373 to 558
ps and the ring clock's rebuilt tree 433 to 609 ps.

A probe on a copy of this build (outside the project) set the 75 ps
transition aim before the core clock's tree as well: the builder's ring
latency fell to 359 to 542 ps and the core clock's stayed at 362 to 565 ps,
so the core clock's insertion is not mended that way. It was stopped at the
tree stage, for want of time to lay out and sign off its result.

CI
==

``.ci/run`` in a fresh clone of commit 93615e5 with an empty HOME, at low
priority beside run H: 12 of 12 steps passed in 1,243 s. That commit already
held the top's obstructions of the engine's edge wires; commit 1f20a28
changes which wires they take. In a fresh clone of dbb925a (run I's layout
and records) with an empty HOME, at low priority beside the eco2 top's
sign-off: 12 of 12 steps passed in 909 s.
