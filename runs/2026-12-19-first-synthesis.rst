=================================
First synthesis and engine count
=================================

Both levels were synthesized at the SS corner with the clock at 1.176 ns,
LVT with SLVT allowed, flops mapped to plain D flops for the later scan swap
(``make synth``, commit e1fb262). The engine was synthesized alone with its
eight SRAMs, and the top with the engine as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - registers
     - cell area (um2)
     - SLVT
     - plan
   * - ``rxe_engine``
     - 16,547
     - 3,974
     - 2,511
     - 8.4%
     - 24,000
   * - ``rxe_top``, own cells
     - 31,486
     - 17,735
     - 6,655
     - 0.2%
     - 16,000

The engine is a third smaller than planned. The option parser takes about a
third of it, and the ten comparators and the decision about a sixth. The
top is twice its estimate, since its registers are mostly the dispatch
windows with room for extension beats (2 ports x 8 entries x 455 bits) and
the command and event buffers of the eight engines. Nothing was padded or
cut.

The engine count stays at 8. The dispatch model gives 1,233 Mseg/s on runs
of three segments with 8 engines and under 1,190 with 7 or 6, and nearness
to 208,000 cells would also choose 8:

.. list-table::
   :header-rows: 1

   * - engines
     - cells (engines x 16,547 + 31,486)
     - distance from 208,000
   * - 8
     - 163,862
     - 44,138
   * - 7
     - 147,315
     - 60,685
   * - 6
     - 130,768
     - 77,232

The engine outline was sized from the synthesized area with scan flops
counted at their scan size (2,800 um2) and 8,427 um2 of SRAMs at 47%
utilization: 167.454 x 167.940 um with a notch of 58.590 x 66.960 um. The
SRAM row needs 163 x 160 um, so area sets the size.
