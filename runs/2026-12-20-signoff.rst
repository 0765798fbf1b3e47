==========================
Sign-off of both levels
==========================

Both levels were rebuilt from a clean build folder (synthesis, engine to GDS
and views, top to GDS, about 8 minutes in all) and the sign-off was run whole
on each, one level at a time. The first whole run of the top was stopped by
the machine's memory limit during its DRC step, while the engine's run and CI
ran beside it; the runs below ran with the top alone.

Engine
======

``signoff run signoff/rxe_engine.toml --out build/signoff/rxe_engine``,
commit c85226b with the pending list of 3f379cd, 14 minutes:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 29 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 35 s
   PASS  placement    4 of 4 items passed, 39 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  crossings    8 of 8 items passed, 77 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  macros       11 of 11 items passed, 133 s
   PASS  parasitics   3 of 3 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 140 s
   PASS  corners      11 of 11 items passed, 143 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  rtl          6 of 6 items passed, 154 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  routing      6 of 6 items passed, 280 s
   PASS  bench        14 of 14 items passed, 465 s
   PASS  coverage     3 of 3 items passed, 475 s
   PASS  clocks       16 of 16 items passed, 513 s
   PASS  constrained  19 of 19 items passed, 514 s
   PASS  exceptions   3 of 3 items passed, 514 s
   PASS  sdc          21 of 21 items passed, 515 s
   PASS  gatesim      20 of 20 items passed, 549 s
   PASS  drc          3 of 3 items passed, 567 s
   PASS  power        4 of 4 items passed, 597 s
   PASS  mutants      2 of 2 items passed, 632 s
   PASS  ir           2 of 2 items passed, 826 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Item lines from its report:

::

   slack setup/func/SS    0.066807 ns, forward to segment_compare.compare[8]
   slack hold/func/FF     0.008108 ns, port1_buffer entry[218] to port0_buffer entry[96] SI
   slack setup/shift/SS   0.2715 ns, ring_node.held_address[2] to desc[219]
   clocks slew/func/TT    39.721 ps (at most 60)
   ir drop/VDD            0.23971 % (at most 0.5), at ccb_store.gen_bank[2].low_word.macro
   ir drop/VSS            0.23114 % (at most 0.5)
   power total            46.6 mW on the run test=workload, mode func, corner TT
   coverage lines         99.8 %, branches 98.969 %
   mutants all            100 %, 30 of 30; control 95 %, 19 of 20

The earlier whole runs of this session (``so_engine_1`` and ``so_engine_2``)
failed only on pending rows that the new tests, the crossing entries and the
shift-mode constraint of ``engine_id`` had made stale. Before them, the shift
mode missed by 3.146 ns on ``engine_id`` and 20 gate-level runs failed at
1.8 ns, when outputs were judged before reset had reached them.

Top
===

``signoff run signoff/rxe_top.toml --out build/signoff/rxe_top --record``,
working tree of 3f379cd (the DEF and GDS of 2780e8a, rebuilt byte for byte
since), on the engine's passing run. The run took 85 minutes:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 112 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  bench        14 of 14 items passed, 212 s
   PASS  placement    4 of 4 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  gatesim      20 of 20 items passed, 551 s
   PASS  mutants      2 of 2 items passed, 984 s
   FAIL  drc          3 of 4 items passed, 2224 s
   ERROR clocks       0 of 1 items passed, 2249 s
   PASS  parasitics   3 of 3 items passed, 2254 s
   PASS  electrical   13 of 13 items passed, 2254 s
   PASS  slack        36 of 36 items passed, 2257 s
   PASS  corners      11 of 11 items passed, 2257 s
   PASS  grid         7 of 7 items passed, 2409 s
   ERROR ir           0 of 1 items passed, 3287 s
   PASS  lvs          7 of 7 items passed, 3611 s
   PASS  constrained  19 of 19 items passed, 4303 s
   PASS  exceptions   3 of 3 items passed, 4303 s
   PASS  sdc          21 of 21 items passed, 4304 s
   PASS  crossings    8 of 8 items passed, 4369 s
   PASS  routing      6 of 6 items passed, 5085 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rxe_top (not signed off): 22 passed; failed: ir, drc, clocks; open: equiv, rtl, power; not applicable: frozen, macros, antenna, rebuilt, faults, record

Failing items:

::

   fail rule/V6.S.1-2-3: 84337 of 'Min. spacing between V6 : 45nm' at (127.35, 534.87) in rxe_top
   error run: [[timing.offset]] engine_slot[*].engine_core/clk_core matches no register
   error run: power.macro_mw: rxe_engine must be a macro of the layout, with a power above zero

The V6 markers lie in the top's power grid, in the via arrays between M6 and
M7, which were made without the cut pitch that the engine's grid uses. This
is a real miss and the next run. The clocks error came from an offset entry
that named the engines' clock pins; an offset can name only registers, and
the entry is removed. Without it, the earlier run of slack, clocks and
electrical on the same DEF (``build/signoff_top_backend``) failed three
items, one per corner:

::

   fail port_skew/func/SS/clk_core: 0.19684 ns (at most 0.0588), engine_slot[1].engine_core/clk_core at 0.3305, mean 0.5274
   fail port_skew/func/TT/clk_core: 0.14406 ns (at most 0.0588), engine_slot[1].engine_core/clk_core at 0.2583, mean 0.4024
   fail port_skew/func/FF/clk_core: 0.11444 ns (at most 0.0588), engine_slot[1].engine_core/clk_core at 0.2166, mean 0.331

The pin is that of the last engine, which drives the scan outputs, and the
check leaves out the 145 to 180 ps of insertion inside the engine. The
project's clock check reads the engines' registers 25.6 ps before the top's
mean at SS and 11.6 ps at FF. The first whole top run of the session also
failed equiv and rtl on the first engine's scan inputs, which the top's
chains feed after layout. These, power and IR are listed as ``tool:`` rows
in the pending list, each with its stand-in. The run read the pending list
as it stood at its start, before the IR, DRC and port-skew rows were added,
so its verdict is FAIL; equiv, rtl and power matched their rows and stand
open.

The stand-in for power and IR ran after it, with the engine's view as a
block (``--only power,ir -D engine_lef=build/top/rxe_engine_block.lef``,
24 minutes), and passed:

::

   power total   381.3 mW on the run test=workload, mode func, corner TT
                 (each rxe_engine counts with the 46.6 mW of its own run)
   ir drop/VDD   1.2823 % (at most 2.5), 8.98 mV at engine_slot[1].engine_core
   ir drop/VSS   1.2089 % (at most 2.5), 8.46 mV at engine_slot[6].engine_core

With the engine's own drop the levels add to 1.52% on VDD and 1.44% on VSS,
under the 3% of the requirements (``make check-ir-split``).

V6 spacing in the top's grid
============================

The markers lay in the via stacks from M2 to the M7 straps, which the grid
generator had cut without a pitch, so their V6 cuts stood closer than 45 nm.
The stacks now get a cut pitch of 0.078 um, as the engine's M6-M7 vias do.
The top was laid out again from its power grid (the engine unchanged):

.. list-table::
   :header-rows: 1

   * - figure
     - previous grid
     - new grid
   * - SS setup (ps)
     - +86.9
     - +120.5
   * - FF hold (ps)
     - +3.7
     - +2.9
   * - router markers
     - 0
     - 0
   * - cells
     - 62,589
     - 61,605
   * - sign-off DRC, V6.S.1-2-3
     - 84,337
     - 0 (drc passes)

``signoff run signoff/rxe_top.toml --only drc`` and ``--only grid`` pass on
the new layout. The other checks have not been run on it yet.
