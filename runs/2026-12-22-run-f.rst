==========================================================
Run F: make signoff of all three revisions, commit 9dee7f6
==========================================================

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
9dee7f6 (the ring node's mended RTL of 316a307 and its tests) with an empty
build folder and the specification's locked limits beside it, started at
03:17 in the background. Every layout was new: the engine, its two ECO
revisions on it, and the top. The folder of the main build, made at the same
commit with the same thread counts, held the same databases (the MD5 sums of
the final ODB, DEF and LEF of each level were compared).

The machine was replaced after the eco1 top's verdict and while the eco2 top
was in its last checks, and the build went with it. The figures below are
those read from the reports while the run went on. The eco2 top's verdict,
the last lines of the call, the sign-off table that ``--record`` renews and
the report excerpts were never taken from it, so ``runs/signoff.csv`` and
``runs/excerpts/`` were not renewed from this run.

Parts and verdicts
==================

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - part
     - wall time
     - result
   * - synthesis, engine, revisions, top, their GDS
     - 03:17 to 03:31
     - built
   * - engine runs, three side by side
     - 03:31 to about 03:55
     - rxe_engine SIGNOFF PASS (28 passed); rxe_engine_eco1 and
       rxe_engine_eco2 SIGNOFF PASS (29 passed each, frozen 5 of 5, 125 and
       147 cells added, none moved). Setup at SS +49.2, +48.8 and +48.8 ps,
       hold at FF +7.0, +7.0 and +6.9 ps, shift setup +286.6, +278.9 and
       +273.4 ps
   * - base top, whole
     - 03:55 to 05:09
     - SIGNOFF OPEN: 25 passed; open only on its ``tool:`` rows: power, IR,
       clocks (port skew). Setup +134.7 ps at SS, hold +3.5 ps at FF
       (func), shift setup +498.9 ps; 61,105 cells
   * - top of eco1, whole
     - about 05:09 to 06:30
     - SIGNOFF OPEN: 25 passed; open only on ``tool:`` rows: frozen, power,
       IR, clocks. The base's timing to the last digit; gatesim 22 of 22
   * - top of eco2, whole
     - from about 06:30
     - no verdict read. Crossings, gatesim (24 of 24), mutants, coverage,
       slack, DRC, LVS, grid and placement had passed when the machine was
       replaced
   * - block-view runs of the three tops
     - beside the tops
     - power 381.1, 381.3 and 381.5 mW; IR 1.28% on VDD and 1.21% on VSS in
       each; macros open on the overlap row alone
   * - own checks of base, eco1 and eco2
     - beside the tops
     - 9 of 10 pass in each; ``make check-clocks-top`` fails

Ring clock insertion
====================

The project's clock check on the flat top found the latest ``clk_ring``
register at 597.7 ps at SS against the specification's 588 ps, in each
revision (the top's ``top_node`` header-gate registers, with the engines'
ring registers at up to 596.7 ps). ``clk_core`` came at 585.1 ps.

.. code-block:: text

   clk_ring at SS: insertion 597.7 ps, over 588.0 ps

The tree reached the engines' ring pins at 386 to 426 ps, against 357 to
362 ps in run E, and the engine's own ring insertion in its SS model is 140
to 159 ps (122 to 146 in run E). All of the top's ring registers were
balanced to about 594 to 598 ps by stacked BUFx4 and BUFx8 cells on the
branch to the ring output. A probe on a copy of the main build (outside the
project) gave the two candidates below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - probe
     - result
   * - ``set_max_transition 75`` on ``clk_ring`` alone before the one tree
       build
     - no change: the builder keeps one transition aim for all clocks
   * - the ring clock's tree built again after the whole build, its gated
       nets first and then the port's net, with a 75 ps aim
     - ring latency 369.6 to 548.4 ps in the builder; flow summary setup
       +81.6 ps at SS, hold +5.4 ps at FF, 61,957 cells, SLVT 4.8%, no
       router marker; flat clock check ``clk_ring`` 544.1 ps and
       ``clk_core`` 586.6 ps, both within 588

The second went into the top's clock tree stage in commit c8cfa14, whose
run G signs the three revisions off again.

Hand-off views
==============

``make handoff`` in run F's build wrote every view in 8 min 25 s. An earlier
call in that build with another thread count reran synthesis and the engine's
stages 1 to 8 for 32 s before it was stopped. Their files came out byte for
byte the same and their stamps were put back, but the logs of those stages
are the stopped call's. The engine's sign-off run had read its netlist
before.

CI
==

``.ci/run`` in a fresh clone of commit 9dee7f6 with an empty HOME, at low
priority beside the base top: 12 of 12 steps passed in 621 s.

Not run
=======

The tops' runs with the release bars (``--release``) were not made.
