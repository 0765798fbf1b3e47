==========================================================
Run G: make signoff of all three revisions, commit c8cfa14
==========================================================

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
c8cfa14 (run F's design, with the top's ring clock tree built again on its
own) with an empty build folder and the specification's locked limits
beside it, started at 07:49 in the background.

The machine was replaced while the eco2 top was in its mutant runs and the
eco1 top's own checks were in flat timing, and the build went with it. The
figures below are those read from the reports while the run went on. The
eco2 top's verdict, the last lines of the call, the sign-off table that
``--record`` renews and the report excerpts were never taken from it, so
``runs/signoff.csv`` and ``runs/excerpts/`` were not renewed from this run.

Parts and verdicts
==================

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - part
     - wall time
     - result
   * - synthesis, engine, revisions, top, their GDS
     - 07:49 to about 08:00
     - built
   * - engine runs, three side by side
     - to 08:21
     - rxe_engine SIGNOFF PASS (28 passed); rxe_engine_eco1 and
       rxe_engine_eco2 SIGNOFF PASS (29 passed each). The engine's figures
       are run F's: setup +49.2 ps at SS, hold +7.0 ps at FF, shift setup
       +286.6 ps, IR drop 0.24% on VDD and 0.23% on VSS, 46.56 mW
   * - top of eco1, whole
     - 08:21 to 09:31
     - SIGNOFF FAIL: 24 passed; failed ``drc``; open on its ``tool:``
       rows: frozen, power, IR, clocks (port skew)
   * - base top, whole
     - 09:31 to about 11:25
     - SIGNOFF FAIL: 24 passed; failed ``drc``; open on its ``tool:`` rows:
       power, IR, clocks (port skew). Setup +125.8 ps at SS (output
       ``desc0_ready``; register to register +148.5 ps), hold +4.9 ps at
       FF, shift setup +503.2 ps; 17,611 registers and 424 outputs matched
       in the RTL check; synthesis 31,299 cells
   * - top of eco2, whole
     - from about 11:25
     - no verdict read; in its mutant runs when the machine was replaced
   * - block-view runs of the three tops
     - beside the tops
     - base: power 381.2 mW, IR 1.28% on VDD and 1.21% on VSS; macros open
       on the overlap row alone. eco1 and eco2: the same rows
   * - own checks of base and eco2
     - beside the tops
     - 10 of 10 pass in each, ``make check-clocks-top`` among them:
       ``clk_core`` latest register 586.6 ps and ``clk_ring`` 544.1 ps at
       SS, within 588 ps. The eco1 checks were in flat timing when the
       machine was replaced

The tops' ``tool:`` rows are those that ``signoff/pending`` lists; the
``drc`` failure is the layout's own, below.

DRC: M4 end-of-line spacing at an engine's edge
===============================================

The DRC deck judged one class of rule on the top, and found two markers of
M4.S.2 (end-of-line spacing, 40 nm) at x 10.369 to 10.405 um, y 578.448 to
578.472 um, in each top (the revisions' top is the base's layout). Its run
covered 533 of 2,664 windows, so other faults of the same kind can stand in
windows it did not sample. Run F's layout, routed before the ring clock
change, had passed the same check.

The marker lies between a wire end of the top and a wire end of engine 0.
The top's net to the engine's ``ring_in_data[28]`` pin turns on M4 at y
578.460 um, and the router's patch on that turn ends at x 10.369 um, 1 nm
inside the engine's west edge (x 10.368 um). The engine's own M4 wire on the
same track starts at x 10.405 um (0.037 um inside its edge, engine y 131.10
um), 36 nm away.

The top's view of the engine left M4 open in a strip along each edge that
carries pins, over the whole row of pins and 0.242 um deep, so that the
top's wires could reach them. The engine's wires inside that strip are not in
its abstract, so the top's router saw free metal where the engine had a wire
end. A scan of the routed top's M4 shapes that lay inside such a strip and
touched no pin found 27 of them, on 13 nets, along engine 0's west edge and
the east column's edges; any of them can stand as near to an engine wire as
the marked one. Of the engine's M4 shapes within 40 nm of its edge that are
neither pins nor supply, the one at y 131.10 um is the only one.

Fix: the top's view opens M4, M5 and M6 only around each pin, one spacing of
its layer to either side of the pin and 0.05 um past its inner end, and
obstructs the rest of the L on M1 to M6. The top's router then keeps its
spacing from every engine wire that is not a pin. The top is laid out again
and signed off in the next run.

Not run
=======

The tops' runs with the release bars (``--release``) were not made. CI was
not run at commit c8cfa14.
