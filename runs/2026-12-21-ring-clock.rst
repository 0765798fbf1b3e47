==========================================
The top's ring clock: insertion at 592.8 ps
==========================================

Class: clock insertion at the top (the project's own clock check). The
specification holds every sink of the top, flat across both levels, to 588 ps
at SS (50% of the core period).

Report lines before the fix
===========================

``make check-clocks-top`` on run A's build (the top of commit b4629d7):

.. code-block:: text

   corner clock     sinks             count     min    mean     max   skew
   SS     clk_ring  registers           168   569.7   582.1   592.8   23.1
   SS     clk_ring  block registers    2264   543.1   563.0   590.0   46.8
   SS     clk_ring  all sinks          2432   543.1   564.3   592.8   49.7
   FAIL: clk_ring at SS: insertion 592.8 ps, over 588.0 ps

The engines' own ring registers (590.0 ps) were over the limit too, so no
re-balancing of the top's flops alone could have met it.

Diagnosis
=========

The clock tree stage (``build/top/10_cts.log``) built the ring tree with a
latency of 410.6 to 570.0 ps at SS for 176 sinks, 12 to 18 levels deep, and
reached the engines' ring pins at 431 to 435 ps. Each engine adds its own
ring insertion behind the pin (145.8 to 193.3 ps at SS in its Liberty, by input slew and edge), so
the engines' registers lie near 580 ps.

A walk from sinks back to the port through the tree, on the stage's
database, showed where the time went:

- the branch to the sixth engine's ring pin had two buffers stacked at one
  spot (8.6, 183.9 um and 8.7, 182.5 um) and the branch to
  ``ring_reset_sync`` seven BUFx4 stacked at 356, 224 um: delay added on
  purpose, so these sinks were balanced to a later one;
- the latest sink, ``top_node.packet_id_read``, hangs behind
  ``top_node.header_gate.icg``, whose eight registers were split: six beside
  the gate at x = 120 um and two (``packet_id_read``, ``packet_words[2]``) at
  x = 7.9 um, next to the first engine's ring pins, which their data come
  from. The branch behind the gate ran 112 um west through six buffers and
  reached the latest register at 595 ps (timer, late derate), and every
  other ring sink was delayed to match it.

So the ring clock's latency was set by one small gated group that placement
had pulled apart, not by the distance to the engines.

Probes on the tree stage alone (the same placed database, each run of
``clock_tree_synthesis`` read out at once), to tell the cause from the
tree builder's settings:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - ring mean and latest at SS (clk_core mean)
   * - none (the flow as it was)
     - 559.7 / 570.0 ps (491.0 ps)
   * - tighter skew limit (20 ps), no tree balance, full non-default rules,
       longer buffer distance (150 um), copies of clock gates allowed
     - unchanged
   * - larger buffers in the tree (x16, x24)
     - 561.8 / 572.7 ps (527.5 ps)
   * - shorter buffer distance (60 um)
     - 544.7 / 555.5 ps (619.0 ps)
   * - slew aim 55 ps instead of the constraints' 46.2 ps
     - 517.5 / 527.2 ps (585.7 ps)
   * - the two far registers of the header gate moved beside the other six
     - 512.3 / 527.6 ps (491.0 ps)

Only the last one takes the ring clock down without moving clk_core.

Fix
===

``flow/top/10_cts.tcl`` now, before the tree is built, takes every clock
gate with at most 32 registers and moves each of its registers that lies
more than 20 um (Manhattan) from the median of the gate's registers to that
median; detailed placement then legalizes them. On this top it moves the
two registers above (117.3 and 112.4 um) and nothing else; the large gated
banks of clk_core (160 registers each) are left as placement put them. The
two registers' data paths run on the ring clock, whose period is 8 ns.

Figures after the fix
=====================

Top rebuilt from its tree stage in the main build at commit 3066eae (the
layout of 2f8d99b):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (b4629d7)
     - after (3066eae)
   * - ring tree at the tree stage, SS
     - 410.6 to 570.0 ps
     - 361.6 to 527.6 ps
   * - engines' ring pins at the tree stage, SS
     - 431 to 435 ps
     - about 383 ps
   * - ``check-clocks-top``: ring registers of the top, SS
     - 569.7 / 582.1 / 592.8 ps
     - 519.0 / 526.4 / 531.8 ps
   * - ``check-clocks-top``: engines' ring registers, SS
     - 543.1 / 563.0 / 590.0 ps
     - 495.2 / 511.0 / 527.4 ps
   * - ``check-clocks-top``: all ring sinks, skew at SS
     - 49.7 ps
     - 36.6 ps
   * - ``check-clocks-top``: clk_core latest at SS
     - 546.0 ps
     - 548.0 ps
   * - flow setup at SS / hold at FF (``14_final.summary``)
     - +93.9 / +5.7 ps
     - +77.5 / +5.1 ps
   * - cells of the top; SLVT share of the top
     - 61,754; 4.0%
     - 62,199; 4.9%
   * - router markers
     - 0
     - 0

``make check-clocks-top`` passes (all sinks within 588 ps at SS, skew within
58.8 ps, engines' registers 15.4 ps before the top's mean on the ring clock,
limit 30), ``make check-scan-top`` passes on every chain of the relaid top,
and ``make check-flat-timing`` passes across both levels (func +58.7 ps setup
at SS and +5.1 ps hold at FF, shift +254.9 ps setup at SS; the worst setup
path is inside the first engine, as before). The worst setup path at the flow's SS corner is now the tail of scan
chain 2 into ``scan_out[2]`` (+77.5 ps): the scan reorder of the tree stage
follows the new leaves. The sign-off figures of this layout come from the
``make signoff`` run recorded in the same folder.
