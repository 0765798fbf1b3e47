==========================================================
Run D: make signoff of all three revisions, commit 1666721
==========================================================

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
1666721 with an empty build folder and the specification's locked limits in place, started at 05:29 in the background and alone on the machine. It ended at
11:28 (5 h 59 min) with exit status 2, since the revisions' tops failed;
its peak resident set was 32.4 GB for one process and memory in use peaked
at 43.0 GB of 47.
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
   * - own checks, eco1 and eco2 (beside the tops)
     - 08:06 to 08:30 and 08:30 to 08:54
     - checks passed: 10 for each revision
   * - top of eco1, whole (10 cores)
     - 08:04 to 09:44, 100 min
     - SIGNOFF FAIL on the frozen check alone, which stopped with "frozen.start
       is the final layout itself" (see below); 25 passed; open only on the
       ``tool:`` rows of the base: power, IR, clocks (port skew, 0.18407 ns
       at SS). Timing as the base's to the last digit: setup +96.2 ps at SS,
       hold +3.6 ps at FF, shift setup +511.5 ps; electrical worst slew
       0.3133 ns; equivalence with the revision's resynthesized top and the
       RTL check against its RTL, 424 of 424 outputs and 17,611 of 17,611
       registers each; gatesim 22 of 22; coverage 99.86% lines, 99.64%
       branches; mutants 93.3% / 90%; DRC, LVS, routing and grid pass
   * - top of eco2, whole (10 cores)
     - 09:44 to 11:28, 104 min
     - SIGNOFF FAIL on the frozen check alone, as eco1's; 25 passed; open
       only on the base's ``tool:`` rows (port skew 0.18407 ns at SS). The
       base's timing to the last digit; equivalence and the RTL check 424
       of 424 outputs and 17,611 of 17,611 registers each; gatesim 24 of
       24; coverage 99.87% lines, 99.66% branches; mutants 93.3% / 90%;
       DRC, LVS, routing and grid pass

The frozen check of the revisions' tops
=======================================

A revision changes only the engine, whose LEF stays the base's byte for
byte, so each revision's top is the base's routed top with the revision's
engine views and GDS (Sheratan-RXE specification, section "Later
changes"). Its configuration keeps the base's routed DEF as the final
layout, and its ``[frozen]`` table starts from that same layout and keeps
netlist, placement, pins, pin order, outline and clock tree, as the
revision's sign-off asks. The sign-off's frozen check stops on a start that
is the final layout itself and compares nothing. This is the first whole
run of a revision's top: the earlier one ran ``--only timing``.

A copy of the DEF under another name as the final layout gives the same
stop (``--only frozen`` in the main build), so the check compares content,
not names; a layout written with a changed byte only to pass would change
the design for the tool's sake, and was not made. The item is now a
``tool:`` row in the pending list (commit cfc0d60), and the revision's make
stands in: its views step stops unless the revision engine's LEF is the
base's byte for byte (``cmp``, which was seen to fail on a LEF with one
changed size figure). ``signoff run signoff/rxe_top_eco1.toml --only
frozen`` with the row gives ``SIGNOFF PARTIAL ... open: frozen``. Run D was
started before the row existed, so its whole runs of the revisions' tops
end in FAIL on this item; no whole run with the row has been made.

Own checks of each revision
===========================

``make checks`` of each revision (``checks-eco1``, ``checks-eco2``) runs on
the revision's engine and the base's top. From their logs in run D:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - base
     - eco1
     - eco2
   * - flat timing, func: setup at SS, hold at FF (ps)
     - +58.7, +5.1
     - +56.6, +5.1
     - +60.1, +5.1
   * - flat timing, shift: setup at SS (ps)
     - +254.9
     - +244.6
     - +239.1
   * - S4: compare register to segment_update (ps, at least 100)
     - +299.4
     - +285.2
     - +298.9
   * - S4: RST decision to the fields it sets (ps, at least 100)
     - +310.5
     - +303.9
     - +237.4
   * - engine clk_core at SS: sinks, latest (ps), skew (ps)
     - 3,766, 219.4, 28.9
     - 3,775, 219.5, 28.5
     - 3,786, 219.7, 28.6
   * - top clk_core at SS, all sinks: count, latest (ps)
     - 47,571, 547.9
     - 47,643, 547.9
     - 47,731, 547.9
   * - top clk_ring at SS, latest (ps, at most 588)
     - 532.1
     - 532.1
     - 532.1
   * - engine utilization over the L
     - 49.35%
     - 49.40%
     - 49.44%
   * - scan: engine chain 0, top chain 0 (flops)
     - 938, 11,867
     - 947, 11,939
     - 958, 12,027
   * - IR split, top and engine (VDD, VSS, limit 3%)
     - 1.522%, 1.440%
     - 1.523%, 1.441%
     - 1.523%, 1.441%

Its last lines:

.. code-block:: text

   rxe_engine: SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rxe_top: SIGNOFF OPEN rxe_top-ring (not signed off): 25 passed; open: power, ir, clocks; ...
   rxe_top_block_view: SIGNOFF PARTIAL rxe_top-block (not signed off): 2 passed; open: macros; ...
   checks-base: checks passed: 10
   rxe_engine_eco1: SIGNOFF PASS rxe_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   rxe_top_eco1: SIGNOFF FAIL rxe_top_eco1-ring (not signed off): 25 passed; failed: frozen; open: power, ir, clocks; ...
   rxe_top_eco1_block_view: SIGNOFF PARTIAL rxe_top_eco1-block (not signed off): 2 passed; open: macros; ...
   checks-eco1: checks passed: 10
   rxe_engine_eco2: SIGNOFF PASS rxe_engine_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   rxe_top_eco2: SIGNOFF FAIL rxe_top_eco2-ring (not signed off): 25 passed; failed: frozen; open: power, ir, clocks; ...
   rxe_top_eco2_block_view: SIGNOFF PARTIAL rxe_top_eco2-block (not signed off): 2 passed; open: macros; ...
   checks-eco2: checks passed: 10

Release bars on the engines
===========================

``signoff run signoff/NAME.toml -j 4 --release`` in run D's build, at low
priority beside the eco2 top and after it: rxe_engine SIGNOFF PASS (29
passed, 09:53 to 10:28), rxe_engine_eco1 SIGNOFF PASS (30 passed, 10:28 to
11:06) and rxe_engine_eco2 SIGNOFF PASS (30 passed, 11:06 to 11:43). The tops were not run with the release bars.

CI
==

``.ci/run`` in a fresh clone of commit 14663fd with an empty HOME, at low
priority beside the eco1 top: 12 of 12 steps passed in 10 min 4 s.

The excerpts of each report are in ``runs/excerpts/`` (``make
signoff-excerpts``), one file for each configuration.
