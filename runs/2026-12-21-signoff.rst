=====================================
Runs B and C: make signoff, two calls
=====================================

Both calls were made in a fresh clone with an empty build folder, with the specification's locked limits in place, each in the background and alone
on the machine apart from the runs named below. ``/usr/bin/time`` and a
memory sample every 30 s were kept beside each call (outside the project).

Run B: all three revisions, commit 2f8d99b
==========================================

``make signoff SIGNOFF_OPTIONS=--record``, started 23:47, stopped by hand at
02:24 (2 h 36 min) once the base top's run had failed, since the tops of the
two revisions share its layout and would have failed on the same pins.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - part
     - wall time
     - result
   * - synthesis, engine, top, both revisions, their top GDS
     - 27 min
     - built
   * - engine runs, three side by side (5 cores each)
     - 23 to 26 min
     - rxe_engine SIGNOFF PASS (28 passed); rxe_engine_eco1 and
       rxe_engine_eco2 SIGNOFF PASS (29 passed each)
   * - base top, whole (10 cores)
     - 96 min
     - SIGNOFF FAIL: 24 passed; failed: electrical (slew at SS on four
       pins, 0.3248 ns against 0.32); open on their ``tool:`` rows: power,
       IR, clocks (port skew). Setup +99.1 ps at SS, hold +3.6 ps at FF,
       shift setup +510.7 ps; DRC, LVS, routing, grid, equivalence and the
       RTL check pass
   * - block-view runs of the three tops (4 cores, beside the top)
     - 24 to 28 min each
     - power 381.0, 381.2 and 381.3 mW; IR 1.28% VDD and 1.21% VSS in
       each; macros open on the overlap row alone (855,303 overlaps; 855,299 in run C after the repair)
   * - tops of eco1 and eco2, own checks
     - 
     - not run: stopped with the call

The three engine runs together took 28.5 GB at their peak. The call's
Makefile (commit 9a2fb92) let a top start as soon as its own engine's run
ended, beside the other engines' runs; a lock was taken by hand from 00:17
so that the base top waited for all three (it started at 00:47, about three
minutes later than it could have, because the first try at the lock was
held by a stray loop). The Makefile now makes the tops wait for every engine
run (commit 081d3d6).

The release bars were run on the revisions' engines in run B's build, one
after the other beside the base top (``signoff run
signoff/rxe_engine_eco1.toml --release`` and the same for eco2): SIGNOFF
PASS, 30 checks each.

The failure is recorded with its cause and fix in 2026-12-21-top-slew.

Run C: the base, commit c9cb583
===============================

``make signoff SIGNOFF_REVISIONS=base SIGNOFF_OPTIONS=--record``, started
02:24, ended 04:44 (2 h 20 min), exit 0. Its last lines:

.. code-block:: text

   rxe_engine: SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rxe_top: SIGNOFF OPEN rxe_top-ring (not signed off): 25 passed; open: power, ir, clocks; not applicable: frozen, macros, antenna, rebuilt, faults, record
   rxe_top_block_view: SIGNOFF PARTIAL rxe_top-block (not signed off): 2 passed; open: macros; not run: ...
   checks-base: checks passed: 10

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - part
     - wall time
     - result
   * - synthesis, engine, top, both revisions, their top GDS
     - 22 min
     - built
   * - engine run (5 cores)
     - 21 min
     - SIGNOFF PASS, 28 checks passed, the rest not applicable
   * - top, whole (10 cores)
     - 97 min
     - SIGNOFF OPEN: 25 passed; open only on their ``tool:`` rows: power,
       IR, clocks (port skew, 0.18406 ns at SS on the first engine's clock
       pin). Setup +96.2 ps at SS and hold +3.6 ps at FF (func), shift setup
       +511.5 ps; electrical passes (worst slew 0.3133 ns at SS); DRC, LVS,
       routing (0 of 65,194 nets open), grid, equivalence and the RTL check
       (424 of 424 outputs each), gatesim 20 of 20, coverage 99.86% /
       99.26%, mutants 93.3% / 90%
   * - top with the block view (4 cores, beside the top)
     - 24 min
     - power 381.0 mW; IR 1.28% VDD and 1.21% VSS; macros open on the
       overlap row alone
   * - own checks (beside the top, after the block view)
     - 21 min
     - checks passed: 10 (scan shift of every chain of both levels, flat
       timing, utilization, channels, SLVT, both clock trees, IR split,
       the reserves for the ECOs)

A later commit folded the top stages' repeated scan-enable repair,
extraction read and router loop into procedures (commit 8cdebcb); the
top rebuilt from its tree stage in the main build gives every stage's DEF, the
SPEF and the netlist byte for byte as in run C.

Memory peaked at 43.9 GB, when the own checks' flat timing ran beside the
top's timing checks.

Own checks in run C
-------------------

.. code-block:: text

   SS  clk_core  all sinks   47571   479.0   505.7   547.9   68.9
   SS  clk_ring  all sinks    2432   496.1   512.6   532.1   36.0
   SS  clk_core  blocks' registers against own: -19.8 ps
   SS  clk_ring  blocks' registers against own: -15.1 ps
   flat timing: func SS setup +58.7 ps, FF hold +5.1 ps; shift SS setup +254.9 ps
   utilization over the L 49.35%; channels 9.720 um; SLVT 3.8% engine, 4.9% top, 4.0% in all
   IR split: VDD 1.522%, VSS 1.440% (limit 3%)
   S4 compare to update +299.4 ps, RST decision to fields +310.5 ps, room for 26,897 cells
