==========================================================
Run D: make signoff of all three revisions, commit 1666721
==========================================================

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
1666721 with an empty build folder and the sign-off's shared files beside
the clone, started at 05:29 in the background and alone on the machine.
``/usr/bin/time`` and a memory sample every 30 s were kept beside the call
(outside the project). The layouts are those of run C: the base top's
sign-off figures below are run C's to the last digit.

Parts and verdicts
==================

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - part
     - wall time
     - result
   * - synthesis, engine, top, both revisions, their top GDS
     - 05:29 to 05:53, 24 min
     - built
   * - engine runs, three side by side (5 cores each)
     - 05:54 to 06:18, 06:21 and 06:23
     - rxe_engine SIGNOFF PASS (28 passed); rxe_engine_eco1 and
       rxe_engine_eco2 SIGNOFF PASS (29 passed each; frozen 5 of 5)
   * - base top, whole (10 cores)
     - 06:23 to 08:04, 101 min
     - SIGNOFF OPEN: 25 passed; open only on their ``tool:`` rows: power,
       IR, clocks (port skew). Setup +96.2 ps at SS, hold +3.6 ps at FF
       (func), shift setup +511.5 ps; equivalence and the RTL check 424 of
       424 outputs and 17,611 of 17,611 registers each
   * - block-view runs of the three tops (4 cores, beside the top)
     - 06:23 to 07:40, 16 to 28 min each
     - power 381.0, 381.2 and 381.3 mW; IR 1.28% VDD in each (8.98 mV);
       macros open on the overlap row alone
   * - own checks, base (beside the top)
     - to 08:06
     - checks passed: 10, the same figures as run C
   * - top of eco1, whole (10 cores)
     - from 08:04
     - running when this record was written
   * - own checks, eco1 and eco2
     - from 08:06
     - running when this record was written
   * - top of eco2, whole (10 cores)
     - 
     - waiting for its turn when this record was written

The excerpts of each report are in ``runs/excerpts/`` (``make
signoff-excerpts``), one file for each configuration.
