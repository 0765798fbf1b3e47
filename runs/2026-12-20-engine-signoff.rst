===============================
First whole sign-off, engine
===============================

The engine was taken from detailed placement through clock trees, repair at
SS and FF, global and detailed routing, fill and extraction
(``make engine-final``, commit 2a3ac2c, 6 threads, about 3 minutes), and the
sign-off was run whole on it (``signoff run signoff/rxe_engine.toml -j 8``,
26 minutes).

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - placed, ideal clocks
     - +80.3
     -
     -
     -
   * - after clock trees
     - +60.7
     - -29.8
     - +361
     - -20.4
   * - after repair
     - +61.0
     - +17.9
     - +361
     - +6.2
   * - after global route
     - +42.6
     - +20.3
     - +367
     - +8.0
   * - routed, extracted
     - +58.7
     - +24.2
     - +377
     - +8.7
   * - sign-off, func mode
     - +66.8
     - +24.1
     - +486
     - +8.1

Global routing ended with no overflow and detailed routing with no
violation. Hold repair added about 3,500 buffers, mostly on port registers
whose minimum input delay is 0 and on scan-in paths. The SRAM clock pins
stayed on the register tree as leaves of their own (180 to 205 ps against a
register mean of 191 ps); hanging them on after the tree put them 65 ps late
and made hold worse (-48.6 against -28.7 ps before repair).

From the report::

   PASS  placement, routing, drc, lvs, grid, ir, power, clocks, electrical, sdc, equiv
   FAIL  structure  unread_input: desc0_data[255], desc1_data[255]
   FAIL  slack      setup/shift/SS: -3.1459 ns, engine_id[0] to ring_engine_index[0]
   FAIL  crossings  unlisted/func: 15571 crossings with no [[crossing]] entry
   FAIL  gatesim    synth/test=workload: BENCH FAIL 1.8 ns: command on cmd0 with no descriptor outstanding
   FAIL  mutants    all: 83.333 % (at least 85), 25 of 30 caught
   clock_skew_ns 0.02377  clock_slew_ps 39.72  ir_drop_pct 0.2397  power_mw 46.6

The failures are listed in signoff/pending. Bit 255 of a beat is the
extension flag, which the engine takes from the first beat's option length
instead. ``engine_id`` is static but is timed as a core input, and in shift
mode its 4 ns budget meets the 1.176 ns bound toward the ring clock. The
crossings need their entries. The gate-level runs start from random and
all-ones states and the bench judged the command port before the reset had
reached the output registers. Not run yet: the record of the figures, flat
timing with the top, and DRC beyond the 58 of 289 windows that sign-off
samples.
