====
Runs
====

One row for each run of the flow or the sign-off that decided something.
Slacks are at SS with 5% OCV and 35 ps setup uncertainty; placement figures
use ideal clocks and estimated wires. Hold is the worse of SS and FF. The
records beside this file give the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 9 9 9 9 8 10 18

   * - date, commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 2026-12-19 e1fb262
     - engine
     - synthesis
     - met
     -
     -
     -
     -
     - 2,511 cells
     - first synthesis and engine count
   * - 2026-12-19 e1fb262
     - top
     - synthesis
     - met
     -
     -
     -
     -
     - 6,655 cells
     - first synthesis and engine count
   * - 2026-12-19 304749b
     - engine
     - detailed placement
     - +55
     - 0
     -
     -
     -
     - 24,109 L
     - first synthesis and engine count
   * - 2026-12-19 304749b
     - top
     - detailed placement
     - -2,706
     - -21.4e6
     -
     -
     -
     - 264,600 die
     - top placement
   * - 2026-12-19 a589dcf
     - top
     - detailed placement
     - +143
     - 0
     -
     -
     -
     - 264,600 die
     - top placement
   * - 2026-12-20 f43e784
     - engine
     - detailed placement
     - +80
     - 0
     -
     -
     -
     - 24,100 L
     - S4 margin in the model-checking record
   * - 2026-12-20 2a3ac2c
     - engine
     - routed, sign-off
     - +66.8
     - 0
     - +8.1
     - 0
     - 0
     - 3,356 cells
     - first whole sign-off, engine
   * - 2026-12-20 6b2f417
     - engine
     - routed, sign-off
     - +66.8
     - 0
     - +8.1
     - 0
     - 0
     - 3,356 cells
     - sign-off of both levels
   * - 2026-12-20 2780e8a
     - top
     - routed, extracted
     - +86.9
     - 0
     - +3.7
     - 0
     - 0
     - 10,627 cells
     - top routing
   * - 2026-12-20 3f379cd
     - top
     - routed, sign-off
     - +111.2
     - 0
     - +2.7
     - 0
     - 84,337 (V6)
     - 10,627 cells
     - sign-off of both levels
   * - 2026-12-20 105e36d
     - engine
     - repair after the tree (OpenROAD)
     - -191.2
     - -77,566
     - -31.9
     - 3 edges
     -
     - 3,665 cells
     - engine flow under OpenROAD
   * - 2026-12-20 c29ca8a
     - engine
     - routed, sign-off (run A, fresh clone)
     - +66.8
     - 0
     - +8.1
     - 0
     - 0
     - 22,369 cells
     - closure of the top and one sign-off call
   * - 2026-12-20 c29ca8a
     - top
     - routed, sign-off (run A's build)
     - +112.2
     - 0
     - +4.7
     - 0
     - 0
     - 61,754 cells
     - closure of the top and one sign-off call
   * - 2026-12-20 3bebd4e
     - engine eco1
     - ECO routed, sign-off
     - +64.8
     - 0
     - +8.1
     - 0
     - 0
     - 22,462 cells
     - revisions eco1 and eco2
   * - 2026-12-20 3bebd4e
     - engine eco2
     - ECO routed, sign-off
     - +67.8
     - 0
     - +8.1
     - 0
     - 0
     - 22,546 cells
     - revisions eco1 and eco2
   * - 2026-12-20 e1f4f6a
     - top eco1
     - timing only (``--only timing``)
     - +112.2
     - 0
     - +4.7
     - 
     - 
     - 61,754 cells
     - revisions eco1 and eco2
   * - 2026-12-21 3066eae
     - top
     - routed (flow reports, own checks)
     - +77.5
     - 0
     - +5.1
     - 0
     - 0
     - 62,199 cells
     - the top's ring clock
   * - 2026-12-21 2f8d99b
     - top
     - routed, sign-off (run B)
     - +99.1
     - 0
     - +3.6
     - 0
     - 0
     - 62,199 cells
     - the top's data slew (electrical fails on 4 pins)
   * - 2026-12-21 c9cb583
     - top
     - routed repair, ``--only electrical,slack``
     - +96.2
     - 0
     - +3.6
     - 0
     - 0
     - 62,208 cells
     - the top's data slew
   * - 2026-12-21 c9cb583
     - engine and top
     - make signoff (run C)
     - +96.2
     - 0
     - +3.6
     - 0
     - 0
     - 62,208 cells
     - runs B and C (engine PASS, top OPEN on ``tool:`` rows)
   * - 2026-12-21 1666721
     - engine, eco1, eco2
     - make signoff of all revisions (run D)
     - +64.8
     - 0
     - +8.1
     - 0
     - 0
     - 22,369 to 22,546 cells
     - run D (three engines PASS)
   * - 2026-12-21 1666721
     - top, eco1, eco2
     - make signoff of all revisions (run D)
     - +96.2
     - 0
     - +3.6
     - 0
     - 0
     - 62,208 cells
     - run D (base OPEN on ``tool:`` rows; revisions FAIL on frozen alone, now a ``tool:`` row)
   * - 2026-12-21 72fd9a6
     - engine, eco1, eco2
     - make signoff of all revisions on a new machine (run E)
     - +64.8
     - 0
     - +8.1
     - 0
     - 0
     - 22,369 to 22,546 cells
     - run E (three engines PASS, run D's figures)
   * - 2026-12-21 72fd9a6
     - top, eco1, eco2
     - make signoff of all revisions on a new machine (run E)
     - +96.2
     - 0
     - +3.6
     - 0
     - 0
     - 62,208 cells
     - run E (all three tops OPEN on ``tool:`` rows alone)
   * - 2026-12-22 9dee7f6
     - engine, eco1, eco2
     - make signoff of all revisions, every layout new (run F)
     - +48.8
     - 0
     - +6.9
     - 0
     - 0
     - 22,503 to 22,667 cells
     - run F (three engines PASS)
   * - 2026-12-22 9dee7f6
     - top, eco1, eco2
     - make signoff of all revisions, every layout new (run F)
     - +134.7
     - 0
     - +3.5
     - 0
     - 0
     - 61,105 cells
     - run F (tops OPEN on ``tool:`` rows; the own clock check fails on ``clk_ring`` insertion, 597.7 ps)
   * - 2026-12-22 9dee7f6
     - top
     - probe: ring clock tree built again, flow summary
     - +81.6
     - 0
     - +5.4
     - 0
     - 0
     - 61,957 cells
     - probe beside run F, outside the project (``clk_ring`` 544.1 ps, ``clk_core`` 586.6 ps)
   * - 2026-12-22 c8cfa14
     - top
     - the probe's ring clock tree in the top's clock tree stage, main build
     - +81.6
     - 0
     - +5.4
     - 0
     - 0
     - 61,957 cells
     - main build, flow summary (``make check-clocks-top`` passes: ``clk_ring`` 544.1 ps, ``clk_core`` 586.6 ps at SS)
   * - 2026-12-22 c8cfa14
     - engine, eco1, eco2
     - make signoff of all revisions, every layout new (run G)
     - +48.8
     - 0
     - +6.9
     - 0
     - 0
     - 22,503 to 22,667 cells
     - run G (three engines PASS)
   * - 2026-12-22 c8cfa14
     - top, eco1
     - make signoff of all revisions, every layout new (run G)
     - +125.8
     - 0
     - +4.9
     - 0
     - 2
     - 61,957 cells
     - run G (tops FAIL on ``drc``: M4.S.2 at engine 0's west edge; own checks 10 of 10, ``clk_ring`` 544.1 ps)
   * - 2026-12-22 93615e5
     - engine, eco1, eco2
     - make signoff of all revisions, fresh clone (run H)
     - +48.8
     - 0
     - +6.9
     - 0
     - 0
     - 22,503 to 22,667 cells
     - run H (three engines PASS)
   * - 2026-12-22 93615e5
     - top of eco1
     - make signoff of all revisions, fresh clone (run H), stopped after this top
     - +133.7
     - 0
     - +2.6
     - 0
     - 160
     - 62,482 cells
     - run H (FAIL on routing: end-of-line keep-out at the notch pins' inner ends; DRC passes)
   * - 2026-12-22 1f20a28
     - top
     - sign-off of the base top in the main build (run I)
     - +106.4
     - 0
     - +4.8
     - 0
     - 0
     - 61,033 cells
     - run I (OPEN on ``tool:`` rows alone; own clock check fails on insertion, 594.6 and 591.8 ps)
   * - 2026-12-22 1f20a28
     - top of eco2
     - sign-off of the eco2 top in the main build (run I)
     - +106.4
     - 0
     - +4.8
     - 0
     - 0
     - 61,033 cells
     - run I (OPEN on ``tool:`` rows alone, frozen among them)
   * - 2026-12-22 1f20a28
     - top of eco1
     - sign-off of the eco1 top in the main build (run I)
     - +106.4
     - 0
     - +4.8
     - 0
     - 0
     - 61,033 cells
     - run I (OPEN on ``tool:`` rows alone, frozen among them)
   * - 2026-12-22 c8786bd
     - top
     - probes on a copy of the build: the view's edge band at 0.4 um; the tree builder's gate copying; copies of the large clock gates by slice (run J)
     - +135.8 / +116.3
     - 0
     - +5.3 / +4.7
     - 0
     - 0
     - 62,739 / 62,619 cells
     - run J (the band alone: latest register 574.9 ps; with the gate copies 544.6 ps on clk_core and 548.7 ps on clk_ring)
   * - 2026-12-23 564d2dd
     - top
     - sign-off of the base top in the main build (run J)
     - +130.1
     - 0
     - +4.9
     - 0
     - 0
     - 62,619 cells
     - run J (OPEN on ``tool:`` rows alone; own checks 10 of 10)
   * - 2026-12-23 564d2dd
     - top of eco2
     - sign-off of the eco2 top in the main build (run J)
     - +130.1
     - 0
     - +4.9
     - 0
     - 0
     - 62,619 cells
     - run J (OPEN on ``tool:`` rows alone, frozen among them; own checks 10 of 10)
   * - 2026-12-23 564d2dd
     - top of eco1
     - sign-off of the eco1 top in the main build (run J)
     - +130.1
     - 0
     - +4.9
     - 0
     - 0
     - 62,619 cells
     - run J (OPEN on ``tool:`` rows alone, frozen among them; own checks 10 of 10)
   * - 2026-12-23 564d2dd
     - top, all three
     - the whole GDS with the short-edge deck (run K)
     -
     -
     -
     -
     - M3.S.6 1, M3.S.2 7,559
     - 62,619 cells
     - run K (the M3.S.6 place at an engine's south edge, which the sign-off's DRC did not show)
   * - 2026-12-23 3fcf934
     - engine, eco1, eco2
     - sign-off of each in the main build, side by side (run K)
     - +48.8
     - 0
     - +6.9
     - 0
     - 0
     - 22,503 to 22,667 cells
     - run K (three engines PASS, run H's figures)
   * - 2026-12-23 3fcf934
     - top
     - sign-off of the base top in the main build (run K)
     - +120.4
     - 0
     - +2.6
     - 0
     - 0
     - 62,356 cells
     - run K (OPEN on ``tool:`` rows alone; own checks 10 of 11: the short-edge check fails on M3.S.2)
   * - 2026-12-23 3fcf934
     - top of eco2
     - sign-off of the eco2 top in the main build (run K)
     - +120.4
     - 0
     - +2.6
     - 0
     - 0
     - 62,356 cells
     - run K (OPEN on ``tool:`` rows alone, frozen among them; own checks 10 of 11: the short-edge check fails on M3.S.2)
   * - 2026-12-23 3fcf934
     - top of eco1
     - sign-off of the eco1 top in the main build (run K)
     - +120.4
     - 0
     - +2.6
     - 0
     - 0
     - 62,356 cells
     - run K (OPEN on ``tool:`` rows alone, frozen among them; own checks 10 of 11: the short-edge check fails on M3.S.2)
   * - 2026-12-24 928495f
     - engine and top
     - ``make signoff SIGNOFF_REVISIONS=base`` in a fresh clone (run L)
     - +49.2 / +120.4
     - 0
     - +7.0 / +2.6
     - 0
     - 0
     - 22,503 / 62,356 cells
     - run L (the layout of record byte for byte; engine PASS, top OPEN on ``tool:`` rows alone; own checks 10 of 11)
   * - 2026-12-24 928495f
     - eco1 and eco2, engines and tops
     - ``make signoff SIGNOFF_REVISIONS="eco1 eco2"`` in the same clone (run L)
     - +48.8 / +120.4
     - 0
     - +6.9 / +2.6
     - 0
     - 0
     - 22,586 and 22,667 / 62,356 cells
     - run L (engines PASS, tops OPEN on ``tool:`` rows alone, frozen among them; eco2's own checks 10 of 11; eco1's not ended)
