==========================================================
Run E: make signoff of all three revisions, commit 72fd9a6
==========================================================

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
72fd9a6 with an empty build folder, on a machine that held no earlier
build of the project, started at 13:20 in the background. It ended at
19:06 (5 h 46 min) with exit status 2, since the own checks of the base
and of eco1 failed (see Memory below); every sign-off run gave its verdict. This is the first whole run of the
revisions' tops with the frozen check's ``tool:`` row (commit cfc0d60),
and the first rebuild of every layout on this machine.

``/usr/bin/time`` and a memory sample every 30 s were kept beside the call
(outside the project); its peak resident set was 33.7 GB for one process, and memory in use
peaked at 48,281 of 48,330 MB (15:58).

The specification's locked limits were not beside the clone when the call
started, so the lock check of the three engine runs and of the eco1 top
reads "not applicable" in their reports. They were put in place at 14:23,
before the base and eco2 tops started, whose lock check passes. The lock
check of the four other configurations was then run on its own in the same
build (``signoff run signoff/NAME.toml --only lock``, one ``--out`` each):
PASS for rxe_engine (2 of 2 items), rxe_engine_eco1, rxe_engine_eco2 and
rxe_top_eco1 (1 of 1 each). Every other check of those runs reads the same
files as with the limits in place; their counts below are one lower than
run D's for that reason alone.

Parts and verdicts
==================

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - part
     - wall time
     - result
   * - synthesis, engine, top, both revisions, their top GDS
     - 13:20 to 13:45, 25 min
     - built
   * - engine runs, three side by side (5 cores each)
     - 13:45 to 14:12, 14:14 and 14:18
     - rxe_engine SIGNOFF PASS (27 passed, lock not applicable);
       rxe_engine_eco1 and rxe_engine_eco2 SIGNOFF PASS (28 passed each,
       lock not applicable; frozen 5 of 5)
   * - hand-off views (``make THREADS=8 handoff`` in the same build, at low
       priority beside the engine runs)
     - 14:07 to 14:17, 9 min 53 s
     - all 12 files for each level and revision (72), exit status 0
   * - top of eco1, whole (10 cores)
     - 14:18 to 16:01, 103 min
     - SIGNOFF OPEN: 24 passed; open only on ``tool:`` rows: frozen (the
       revision's row), power, IR, clocks (port skew); lock not applicable.
       Setup +96.2 ps at SS, hold +3.6 ps at FF (func), shift setup +511.5
       ps; equivalence with the revision's resynthesized top and the RTL
       check against its RTL pass; gatesim 22 of 22; DRC, LVS, routing,
       grid and electrical pass
   * - base top, whole (10 cores)
     - 16:01 to 17:36, 95 min
     - SIGNOFF OPEN: 25 passed; open only on its ``tool:`` rows: power, IR,
       clocks (port skew). The figures of runs C and D to the last digit
   * - top of eco2, whole (10 cores)
     - 17:36 to 19:06, 90 min
     - SIGNOFF OPEN: 25 passed; open only on ``tool:`` rows: frozen (the
       revision's row), power, IR, clocks (port skew). The base's timing to
       the last digit; equivalence and the RTL check pass; gatesim 24 of 24
   * - block-view runs of the three tops (4 cores, beside the tops)
     - 14:12 to 15:44, 29 to 33 min each
     - power 381.0, 381.2 and 381.3 mW; IR 1.28% VDD in each; macros open on
       the overlap row alone
   * - own checks of base, eco1 and eco2 (beside the tops, four timing
       sessions at once)
     - 15:44 to 16:09, 16:09 to 16:29 and 16:29 to 16:51
     - base and eco1: checks failed: flat-timing, the session of shift at
       FF ended by the kernel's out-of-memory killer (exit -9), the nine
       other checks passed; eco2: checks passed: 10
   * - own checks of base and eco1 again, in the same build, one timing
       session at a time (``make checks CHECK_THREADS=1``, in the second
       lane beside the base and eco2 tops)
     - 16:32 to 17:52 and 17:52 to 18:53
     - checks passed: 10 for each, run D's figures

Memory
======

The kernel's log holds two out-of-memory kills in the call, at 15:58 and
16:21, each of one ``sta`` session of the flat top (5.7 GB resident, with
the ``choom`` score of the second lane). Each came when four flat-timing
sessions of the own checks (some 22 GB) ran beside a top's run: the base's
beside the eco1 top 95 minutes into it (memory in use 48,281 of 48,330 MB at
15:58 by the 30 s samples, which count the page cache out), and eco1's
beside the base top 20 minutes into it. The own checks of eco2, the same
four sessions beside the same base top from 16:29 to 16:51, passed. In run
D the tops ran in another order and the block-view runs took 16 to 28
minutes instead of 29 to 33 (in run E the hand-off views and CI ran
beside them at low priority), so the second lane met the tops at other
steps. ``make signoff`` now runs the own checks with one session at a time
(``SIGNOFF_CHECK_THREADS``, commit d1913b1), some 5.6 GB beside a top's 32
GB at most; their flat timing then takes about an hour instead of a
quarter.

Against run D
=============

``make signoff-excerpts`` of this build gives the files of
``runs/excerpts/`` line for line as run D's, but for the verdict of the two
revisions' tops (FAIL in run D, OPEN here) and each file's header: every
slack with its path, the IR and power figures, the equivalence and RTL
items, the frozen items and the goals. ``runs/signoff.csv`` from the
recording runs is byte for byte the committed one, written by run D. The
layouts, built anew on this machine, give the figures of runs C and D in
every check excerpted; the databases themselves were not compared with run
D's, whose build is gone with the earlier machine. The README's figures from
run D stand for run E.

Its last lines:

.. code-block:: text

   rxe_engine: SIGNOFF PASS rxe_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   rxe_top: SIGNOFF OPEN rxe_top-ring (not signed off): 25 passed; open: power, ir, clocks; ...
   rxe_top_block_view: SIGNOFF PARTIAL rxe_top-block (not signed off): 2 passed; open: macros; ...
   checks-base: make[2]: *** [scripts/checks.mk:89: checks] Error 1
   rxe_engine_eco1: SIGNOFF PASS rxe_engine_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   rxe_top_eco1: SIGNOFF OPEN rxe_top_eco1-ring (not signed off): 24 passed; open: frozen, power, ir, clocks; ...
   rxe_top_eco1_block_view: SIGNOFF PARTIAL rxe_top_eco1-block (not signed off): 2 passed; open: macros; ...
   checks-eco1: make[2]: *** [scripts/checks.mk:89: checks] Error 1
   rxe_engine_eco2: SIGNOFF PASS rxe_engine_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   rxe_top_eco2: SIGNOFF OPEN rxe_top_eco2-ring (not signed off): 25 passed; open: frozen, power, ir, clocks; ...
   rxe_top_eco2_block_view: SIGNOFF PARTIAL rxe_top_eco2-block (not signed off): 2 passed; open: macros; ...
   checks-eco2: checks passed: 10

CI
==

``.ci/run`` in a fresh clone of commit 72fd9a6 with an empty HOME, on this
machine, at low priority beside the eco1 top: 12 of 12 steps passed in
13 min 40 s (maximum resident set 3.9 GB).

Not run
=======

The tops' runs with the release bars (``--release``, about 100 min each and
never two tops at once) were not made: they did not fit beside this run in
the session's time. With any pending row open they fail by the command's
rule.
