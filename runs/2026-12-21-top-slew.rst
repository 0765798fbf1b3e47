=======================================
The top's data slew on the relaid layout
=======================================

Class: electrical limits at the top (slew at SS).

Report lines
============

The whole run of ``signoff/rxe_top.toml`` in run B (the top of commit
2f8d99b, with the ring clock's fix) failed the electrical check alone:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst spine_event_buffer.store[0].word[39]$_DFF_P_/D
              0.3248 ns (at most 0.32), spine_event_buffer.store[2].word[39]$_DFF_P_/D 0.3246 ns
         fail slew/shift/SS: 4 pins over; (the same four pins)

Diagnosis
=========

The four pins are the D inputs of ``word[39]`` in the four entries of
``spine_event_buffer``, on one net (``net41837``). A BUFx3 at (185.6, 396.6)
um drives it over 95 um of the spine to the four registers near (187, 490)
um. The flow's timer, on the flow's own extraction of the routed top
(``14_final.spef``), puts the slew at these pins at 0.2843 ns at SS, so no
repair of the flow saw a miss; the sign-off's timer puts it at 0.3248 ns,
14% higher. The relaid top of the ring clock's fix placed this net anew
(the repairs downstream of the tree are not the same as before), and on run
A's layout no data pin came within 60 ps of the limit.

The cause is that every repair of the flow works to the slew limit itself,
with no margin for the difference between the flow's timer and the
sign-off's on long routed nets.

Fix
===

A new stage of the top, ``13_repair_routed`` (``flow/top/13_repair_routed.tcl``),
runs between the detailed route and the final stage. On the routed layout
it extracts the wires, repairs slew and capacitance with 15% of each limit
kept in hand (``repair_design -slew_margin 15``, in both modes, with the
scan enable free for the second pass), legalizes, takes the wires off the
nets of every cell that the repair added, resized or moved, and routes those
nets alone with every other net held. The clock trees, the other cells and
all other wires stay as they are; the detailed route before it is byte for
byte the same as before (``13_detail_route.def``, SHA-256 588c63d3...).
The stage's own end checks leave out the clock checks that the layout tool
makes on extracted wires (the layout hook in ``tools/``).

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (2f8d99b)
     - after (c9cb583)
   * - slews within 15% of their limit, flow's timer at SS
     - 8 (7 in functional mode, 1 more with the scan enable free)
     - 0
   * - cells added, resized or moved by the stage
     -
     - 9 buffers added, 8 cells resized (17)
   * - nets routed again
     -
     - 25, 0 router markers
   * - flow setup at SS / hold at FF
     - +77.5 / +5.1 ps
     - +74.6 / +5.1 ps
   * - cells of the top
     - 62,199
     - 62,208
   * - sign-off slew at SS, worst pin (electrical)
     - 0.3248 ns, 4 pins over 0.32 ns
     - 0.3133 ns at ``_34479_/A``, 0 pins over
   * - sign-off setup at SS / hold at FF (slack)
     - +99.1 / +3.6 ps
     - +96.2 / +3.6 ps

The last two rows of the repaired top come from ``signoff run
signoff/rxe_top.toml --only electrical,slack`` in the main build at commit
c9cb583 (SIGNOFF PARTIAL, both checks pass: 13 of 13 electrical items, 36
of 36 slack items); the worst slews at TT and FF are 0.2844 and 0.2742 ns.
The whole run of this layout is run C (record 2026-12-21-signoff).
