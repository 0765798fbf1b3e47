===============================================
Run L: make signoff in a fresh clone of 928495f
===============================================

Class: reproduction. Run K was made by hand calls in the main build. Run L
rebuilds the base from a fresh clone of commit 928495f with an empty build
folder, by the README's sign-off command for the base alone, with
THREADS=8:

.. code-block:: text

   make signoff SIGNOFF_REVISIONS=base SIGNOFF_OPTIONS=--record THREADS=8

The call took 2 h 16 min (the views 25 min, the engine's run 22 min, the
top's 78 min, the own checks beside it) and exited 1, since the own checks
fail on the short-edge check as in run K.

The layout
==========

Every result of the layout that was compared is the same byte for byte as
in run K's main build at 3fcf934: the engine's final DEF and GDS, the
eco1 and eco2 engines' GDS, the top's final DEF, SPEF and GDS, and the eco1
and eco2 tops' GDS. The commits between 3fcf934 and 928495f change no input
of a stage (a new check, its cases, a refactor of the edge-shape script
with the same outputs, and documents).

The verdicts
============

.. code-block:: text

   rxe_engine: SIGNOFF PASS rxe_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   rxe_top: SIGNOFF OPEN rxe_top-ring (not signed off): 24 passed; open: power, ir, clocks; not applicable: lock, frozen, macros, antenna, rebuilt, faults, record
   rxe_top_block_view: SIGNOFF PARTIAL rxe_top-block (not signed off): 2 passed; open: macros; not run: lock, ...
   checks-base: make[2]: *** [scripts/checks.mk:99: checks] Error 1

The own checks' log ends on the short-edge check:

.. code-block:: text

   M3.S.2         7699  rxe_engine 1075, rxe_top 6624; rxe_top: edge-pair: (186.928,414.737;186.928,414.703)/(186.948,414.703;186.948,414.737)
   FAIL: M3.S.2: 7699 markers
   checks failed: short-edges

The other ten own checks pass. The figures that the sign-off recorded
(``runs/signoff.csv`` in the clone) are those of run K to the last digit.

.. list-table::
   :header-rows: 1

   * - figure
     - run K (hand calls, main build)
     - run L (make signoff, fresh clone)
   * - engine setup / hold
     - +49.2 ps SS / +7.0 ps FF
     - +49.2 / +7.0
   * - top setup / hold
     - +120.4 ps SS / +2.6 ps FF
     - +120.4 / +2.6
   * - top power, IR (block view)
     - 381.5 mW, 1.282% VDD, 1.322% VSS
     - 381.5 mW, 1.282%, 1.322%
   * - flat hold at FF
     - +2.9 ps
     - +2.9 ps
   * - clock insertion, clk_core / clk_ring
     - 556.8 / 541.2 ps
     - 556.8 / 541.2 ps
   * - S4 decision path slack
     - +277.0 ps
     - +277.0 ps
   * - short-edge check, M3.S.2
     - 7,699
     - 7,699

What was not run
================

The clone stood outside the project's folder, where the specification's
locked limits are not found, so the lock check of both runs is "not
applicable" and compared nothing. In the main checkout at 928495f, whose
``signoff/`` is the clone's, ``signoff run --only lock`` passes for all
six configurations.

The revisions
=============

A second call in the same clone, once the first had ended, ran the
revisions on the views that the first had built (make found them up to
date):

.. code-block:: text

   make signoff "SIGNOFF_REVISIONS=eco1 eco2" SIGNOFF_OPTIONS=--record THREADS=8

.. code-block:: text

   rxe_engine_eco1: SIGNOFF PASS rxe_engine_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   rxe_engine_eco2: SIGNOFF PASS rxe_engine_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   rxe_top_eco1: SIGNOFF OPEN rxe_top_eco1-ring (not signed off): 24 passed; open: frozen, power, ir, clocks; not applicable: lock, macros, antenna, rebuilt, faults, record
   rxe_top_eco2: SIGNOFF OPEN rxe_top_eco2-ring (not signed off): 24 passed; open: frozen, power, ir, clocks; not applicable: lock, macros, antenna, rebuilt, faults, record

The block-view runs of both revision tops pass power (381.6 and 381.8 mW)
and IR and open on macros alone, as in run K. The own checks of eco2 pass
10 of 11, and the short-edge check fails on M3.S.2 at 7,694 places (1,070
in the engine), run K's figure; flat hold +2.9 ps at FF, clock insertion
556.8 and 541.2 ps. The figures that these runs recorded are run K's to the
last digit.

The own checks of eco1 had not ended when the session's runs were stopped,
three hours into the second call (they were in flat timing, the third of
eleven), so this run has no verdict for them. Run K's hand call of them on
the same GDS stands (10 of 11).
