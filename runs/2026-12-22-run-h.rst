============================================================
Run H: make signoff of all three revisions, commit 93615e5
============================================================

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
93615e5 (run G's design, with the top's view of the engine obstructing the
engine's own wires near its edges, commit 5faeb18) with an empty build
folder and the specification's locked limits beside it, started at 16:08. A
first start at 15:59 on commit e951ad6 was stopped after 9 minutes: its
revision step would have stopped on the byte comparison of the engines' edge
wires, which commit 93615e5 replaced (eco2 adds one wire at the notch, under
the obstruction, and the GDS lists shapes in another order).

The run was stopped at 18:12, after the eco1 top's verdict, since that
verdict showed a fault of the top's layout that the base and eco2 tops
share. Its results stand for the engines and for what they show of the top.

Parts and verdicts
==================

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - part
     - wall time
     - result
   * - synthesis, engine, revisions, top, their GDS
     - 16:08 to about 16:25
     - built
   * - engine runs, three side by side
     - to about 16:48
     - rxe_engine SIGNOFF PASS (28 passed); rxe_engine_eco1 and
       rxe_engine_eco2 SIGNOFF PASS (29 passed each; frozen 5 of 5 items;
       125 and 147 cells added, none moved). Setup at SS +49.2, +48.8 and
       +48.8 ps, hold at FF +7.0, +7.0 and +6.9 ps, shift setup +286.6,
       +278.9 and +273.4 ps; IR drop 0.24% on VDD and 0.23% on VSS; power
       46.56, 46.58 and 46.60 mW; coverage of lines and branches 99.8% and
       99.0%, 99.8% and 99.5%, 99.8% and 99.6%; mutants 100% and 95% in
       control; gatesim 20 of 20, 22 of 22 and 24 of 24; 4,041, 4,050 and
       4,061 registers proved equal to the RTL; throughput 1,305 Mseg/s
       (ACK stream 1,334)
   * - top of eco1, whole
     - about 16:48 to 18:05
     - SIGNOFF FAIL: 24 passed; failed ``routing``; open on its ``tool:``
       rows: frozen, power, IR, clocks (port skew 0.1896 ns at SS). DRC
       passed (3 of 3 items), as did LVS, placement, grid, slack,
       electrical, equivalence (17,611 registers, 424 outputs, 4,512 macro
       inputs) and the RTL check. Setup +133.7 ps at SS (output
       ``scan_out[2]``; register to register +140.1 ps), hold +2.6 ps at FF
       and +4.0 ps at SS (``top_node``'s return crossing synchronizer into
       a dispatch flop's scan input), shift setup +546.7 ps; coverage
       99.87% and 99.65%; mutants 93.3% and 90%; gatesim 22 of 22
   * - block-view runs of the three tops
     - beside the tops
     - power 380.9, 381.1 and 381.3 mW; IR 1.28% on VDD and 1.50% on VSS
       in each (the VSS peak at a clock buffer on the west edge of the
       die, x 8.748, y 172.26 um); macros open on the overlap row alone
       (854,204 overlaps)
   * - top of eco2
     - from 18:05
     - stopped in its DRC, after gatesim 24 of 24
   * - base top, own checks
     - not reached
     - stopped

Routing: end-of-line keep-out at the notch's pins
=================================================

From the eco1 top's log:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 4337 s
           fail rules/Lef58EolKeepOut/M4: 160 in build/signoff/rxe_top_eco1/routing/violations.txt:
           engine_0_desc0_data_160__buffer_net and inst:engine_slot[0].engine_core at 118.836 566.388 um, ...
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL rxe_top_eco1-ring (not signed off): 24 passed; failed: routing; open: frozen, power, ir, clocks

The routing check counted 160 ``Lef58EolKeepOut`` faults on M4, 20 in each
engine, each between a top net to a ``desc0_data`` or ``desc1_data`` pin on
the notch's west edge and the engine instance, at the pin's inner end
(engine x 108.468 um). These pins stand 0.096 um inside the notch's edge
and reach 0.288 um into the engine. Two of the engine's wires that the view
now obstructs lie there: one on the track beside the pin, and the end of
another 1 nm past the pin's inner end. In the abstract the pin ends at that
point, so the checker takes the pin's end, joined by the top's wire, as a
line end with those obstructions in its keep-out. In the layout the engine's
wire goes on from the pin, so no line ends there, and the DRC deck on the
merged GDS passed. The router had left no marker there.

No fault was counted beside a pin between the edge and its inner end, where
the engine's wires stand next to the top's wires to the pins all along the
west edges (the run G fault's wire among them).

Fix: the engine's wires within 0.05 um of a pin's inner end are left out of
the obstructions; those beside a pin, nearer the edge, stay. The top is laid
out again and signed off on its own.

Not run
=======

The base and eco2 tops' whole runs, the own checks of all three revisions
and the runs with the release bars (``--release``) were not made in this
run.
