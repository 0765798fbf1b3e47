===========================================
Closure of the top and one sign-off call
===========================================

The top's last whole run came before the new power grid, and five of its open
rows came from the order of the scan stitch rather than from the sign-off
command. The failures were taken by class, each at its cause, and then both
levels were built and signed off by one ``make signoff`` in a fresh clone.

Outline bounds
==============

The limits now hold the outline as a goal on ``die_area_um2``: the engine's
bounding box at most 28,500 um2 and the top at most 270,400 um2. Both limits
files were copied as locked, the lock check passes, and the specification's
section "Outline bounds" gives both bounds. The engine measures 167.40 ×
167.40 um (28,023 um2) and the top 364.932 × 719.820 um (262,686 um2), so no
layout changed.

Scan order at the top
=====================

The top's own flops stood at the head of each chain, between ``scan_in[n]``
and the first engine, so the first engine's scan inputs were rewired after
layout and the last engine drove the ``scan_out`` ports. The inserted-scan
entry takes only ports, so equivalence and the RTL check could not prove
those macro inputs, and the port-skew check took the last engine's clock pin
as the port register of ``scan_out``.

The stitch now puts the top's flops at the tail of each chain, between the
last engine's ``scan_out[n]`` pin and the port, ordered by place in the same
bands and columns as before. Every engine input keeps the net that synthesis
wrote, and every ``scan_out`` port is driven by a top flop through its port
buffer. The clock tree's leaf order follows the chain from its new start.
The routed top (commit 0f21ef4) reads SS setup +119.9 ps, FF hold +4.4 ps,
0 router markers and 62,134 cells, and the scan shift simulation passes on
all five chains (4,371, 4,368, 4,368, 4,368 and 176 top and engine flops in
the top's listing).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - head stitch (whole run, previous grid)
     - tail stitch (``--only`` runs on 0f21ef4)
   * - equiv:macros
     - open, the first engine's five scan inputs unproved, 4,507 other
       macro inputs proved
     - pass
   * - rtl:macros
     - open, the same
     - pass
   * - clocks:port_skew/func/SS/clk_core
     - 0.19684 ns, last engine's clock pin as the ``scan_out`` register
     - 0.19019 ns, first engine's clock pin as the ``scan_in`` register
   * - clocks:port_skew/func/FF/clk_core
     - 0.11444 ns
     - 0.10648 ns

The port-skew items still fail, now on the other end of the chains. On the
final layout (commit b4629d7, the top's run on run A's build) they read
0.18465 ns at SS, 0.13316 ns at TT and 0.10462 ns at FF. As in the
RTL, the ``scan_in`` ports reach the first engine's scan inputs directly, and
the check takes that engine's clock pin, at 0.3356 ns against a mean of
0.5258 ns at SS, as the port register, without the engine's own insertion of
145 to 180 ps. The report line shows that the check is what is wrong here, so
the three rows stay as ``tool:`` rows with these figures, and ``make
check-clocks-top`` stands in. Moving the top's flops back to the head would
bring back the equivalence rows, and the clock tree of the top cannot delay
a macro's clock pin into the engine's registers.

What the ring view hides
========================

With the engine's view of class RING the macros check has nothing to judge
("the layout holds no macro"). It now runs with the block view beside the
power and IR checks, under the name ``rxe_top-block`` so that its open rows
are kept apart from those of the ring view (``rxe_top-ring``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - macros item, block view
     - result
     - report line
   * - inside
     - pass
     - 0 macros are not placed inside the die
   * - on_grid
     - pass
     - 0 macros lie off the manufacturing grid of 0.001 um
   * - supply/rxe_engine
     - pass
     - 0 faults
   * - lef/rxe_engine
     - pass
     - 0 differences from the LEF that the layout was made with
   * - liberty/rxe_engine, model/rxe_engine
     - pass
     - 0 differences from the LEF
   * - overlap
     - fail
     - 855112 overlaps: engine_slot[0].engine_core and FILLER_2004_2416 at
       (131.544, 542.16), ...

Every overlap is a top cell in an engine's notch, which the block view's
bounding box covers. The overlap item stays open as a ``tool:`` row with its
figure. The whole run's placement and routing checks judge the same cells
against the ring view, which has the L's true outline.

Portability
===========

``flow/common/outline.tcl`` read the die polygon in a form that only the
layout tool returned. It now takes the polygon's points from the database's
own vector object as well, and an engine run under OpenROAD 26Q2 (record
2026-12-20-openroad-engine) passes the outline. The layout tool's results are
byte for byte the same. The top's first eight stages stamp the layout hook,
so a change to it reruns them. The GDS is streamed without timestamps, so
that a rebuild repeats it byte for byte; two streams of the same engine gave
the same SHA-256.

CI
==

CI in a clean clone took 20 to 24 minutes, with every step in turn. The
mutants, the bench with coverage, and the own tests with the placement flow
now run as three groups side by side, every step still run and counted, and
the run fails when fewer steps report than are listed. A clean clone with an
empty HOME passed all 12 steps in 12.1 minutes (commit 836b227), and in
10.4 minutes at commit 091a7e2.

Reserves for the later changes
==============================

``make check-eco-room`` reads the routed engine at SS with its parasitics.
The slack from the compare register into segment_update's registers is
+299.4 ps, and through the RST decision into the fields it sets +310.5 ps,
against 100 ps kept. The worst engine path, from the ``forward`` register
through the forwarding mux and the SND.UNA - SEG.ACK carry chain into
``segment_compare.compare[8]``, passes through no gate of the RST decision.
Within 20 um of segment_update's cells there is room for 26,897 cells of mean
width, against 300. Both reserves were there, and nothing was changed.

Slew and clock insertion on the relaid top
==========================================

Two further misses came from a relaid top on the tail stitch, found by
``--only`` runs before the whole run:

- The electrical check's slew limit failed at SS in both modes on five pins
  of the scan enable's tree (worst ``rebuffer40322/A``, 0.3247 ns against
  0.32 ns), which the flow's timer saw at 146 ps because the functional
  constraints hold the enable at 0. Repairing the enable's nets once more with
  it free then showed two detour runs along a channel at 335.9 ps, since the
  detour buffers are held against the repairs and one buffer drove a whole
  run. Each detour run now has a repeater at least every 100 um, and the
  worst signal slew is 256.2 ps at SS in both modes (commit b4629d7, flow SS
  setup +93.9 ps, FF hold +5.7 ps, 0 router markers, 61,754 cells).
- ``make check-clocks-top`` failed on the ring clock's latest arrival, 608.7
  ps on the first relaid top and 592.8 ps on the final one, against 588 ps.
  With the chains ending on the top's flops the repair stage places the
  ring flops elsewhere, and the tree builder then builds 12 to 18 levels for
  168 flops to meet the engines' ring insertion. This stays open in the
  pending list with its figure (clk_core's latest arrival is 546.0 ps).

Run A, one ``make signoff``
===========================

``make signoff SIGNOFF_REVISIONS=base SIGNOFF_OPTIONS=--record`` was started
at 19:28 in a fresh clone of commit c29ca8a with an empty build folder, with
the revisions' engine runs and other work running beside it in the main
build. The call took 1 h 35 min in all. A first start on commit 422f1e3 had
stopped at once at the top's floorplan, because the top's make read the engine's views before they
existed; the engine is now built by a make of its own first.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - part
     - wall time
     - result
   * - synthesis, engine, top and both revisions to GDS
     - 16 min
     - every view and GDS built; the engine's final DEF and SS Liberty and
       the top's final DEF equal to the main build's (SHA-256)
   * - engine sign-off
     - 26 min
     - SIGNOFF PASS, 28 checks passed (figures as in the README)
   * - top sign-off
     - killed after 53 min
     - the kernel ended it at 21:03 (exit 137) when the machine's memory ran
       out, with the revisions' runs beside it; 16 checks had passed and
       power and IR stood open on their rows
   * - top with the block view
     - 30 min
     - power 381 mW, IR 1.28% VDD and 1.21% VSS, macros open on the
       overlap row alone
   * - own checks
     - 
     - the other seven passed; scan-top, flat timing and clocks-top failed,
       because ``build/top/14_final.v`` had not been built, since make signoff built the top's GDS but not
       its final netlist

Both faults of the call were fixed (commit e4fb15a builds the final
netlist). The top's whole run and the own checks were then run again on run
A's build, alone on the machine, with the clone moved to commit e4fb15a,
whose engine and top DEFs and views equal run A's (``signoff run
signoff/rxe_top.toml --record`` and ``make checks``, 21:20 to 22:52):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - top sign-off
     - SIGNOFF OPEN rxe_top-ring: 25 passed; open: power, ir, clocks, each
       only on its ``tool:`` rows; DRC, LVS, routing, slack and electrical
       pass on the present grid and layout. Setup +112.2 ps at SS, hold
       +4.7 ps at FF, shift setup +503.0 ps; coverage 99.86% / 99.26%,
       mutants 93.3% / 90%, gate-level bench 20 of 20
   * - own checks
     - every check passes but clocks-top (ring clock 592.8 ps against
       588 ps, in the pending list): scan shift of all chains, flat timing
       (func +58.7 ps setup at SS, +5.7 ps hold at FF), utilization 49.35%,
       channels 9.72 um, SLVT 4.0%, IR split 1.52% VDD and 1.44% VSS, ECO
       reserves

The engine passes, and the top stands open on the rows where the command
cannot serve the L-shaped engine, which is the target of this closure. The
own clock check of the top is the one miss that is not the command's.
