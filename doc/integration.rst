=========================
Sheratan-RXE integration
=========================

Sheratan-RXE is placed on the chip as one hard block, ``rxe_top``, of
364.932 × 719.820 um in ASAP7. It holds eight placed copies of the hardened
L-shaped engine ``rxe_engine`` in two columns around a vertical spine, and the
top's own logic in the pockets that the engines' notches form. Signals are
routed on M1 to M7 and the supply mesh lies on M8 and M9. The core clock runs
at 850 MHz at the SS corner (0.63 V, 100 C), and the register ring has its own
clock at 125 MHz, asynchronous to the core. The ports, formats, registers and
behaviour are given in the Sheratan-RXE interface, and the design and its
budgets in the Sheratan-RXE specification. This document gives what the chip
needs to place, power, time and test the block.

The block is delivered in three revisions, which differ only inside the
engine. The top's own layout is the same in all of them.

Views
=====

``make handoff`` writes the views of both levels for every revision, one
folder for each level and revision: ``build/handoff/rxe_top/REVISION/`` and
``build/handoff/rxe_engine/REVISION/``. The chip places ``rxe_top`` from its
own views. The engine's views of the same revision complete them wherever
the chip's flow looks inside the block, for flat timing, LVS or a GDS merge
of its own. ``make handoff-base`` writes the base alone.

.. list-table::
   :header-rows: 1
   :widths: 24 38 22 16

   * - file
     - content
     - written by
     - size, base (MB)
   * - ``rxe_top.gds``
     - the routed top with the engine's layout in each of its instances and
       the SRAMs as empty cells
     - GDS stream of the top's DEF with the cells' and the engine's GDS
     - 298.7
   * - ``rxe_top.lef``
     - abstract of the whole top, CLASS BLOCK, M1 to M9 blocked over the die
     - ``write_abstract_lef``
     - 0.16
   * - ``rxe_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the whole top at each corner, with the engines'
       models inside
     - ``write_timing_model``
     - 2.7 each
   * - ``rxe_top.v``
     - routed netlist of the top, with the engines as instances of
       ``rxe_engine``
     - ``write_verilog``
     - 8.8
   * - ``rxe_top_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the top's own wires
     - ``extract_parasitics``
     - 181.1 each
   * - ``rxe_top_func.sdc``, ``rxe_top_shift.sdc``
     - constraints of each mode on the routed top
     - OpenSTA ``write_sdc``
     - 0.47, 0.45
   * - ``rxe_top.chains``
     - scan chains in shift order, one flop or engine a line
     - chain trace of the final stage
     - 0.99
   * - ``rxe_engine.gds``
     - the routed engine, SRAMs as empty cells
     - GDS stream of the engine's DEF
     - 63.0
   * - ``rxe_engine.lef``
     - abstract of the L, CLASS BLOCK
     - ``write_abstract_lef``, with the obstructions redrawn over the L
     - 0.23
   * - ``rxe_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the engine at each corner
     - ``write_timing_model``
     - 2.2 each
   * - ``rxe_engine.v``
     - routed netlist of the engine
     - ``write_verilog``
     - 2.8
   * - ``rxe_engine_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the engine
     - ``extract_parasitics``
     - 33.0 each
   * - ``rxe_engine_func.sdc``, ``rxe_engine_shift.sdc``
     - constraints of each mode on the routed engine
     - OpenSTA ``write_sdc``
     - 0.39, 0.36
   * - ``rxe_engine.chains``
     - scan chains in shift order
     - chain trace of the final stage
     - 0.18

The sizes are those of ``make handoff`` in the main build at commit
3fcf934 (the layout of run K), which made all 72 files of the three
revisions in some 10 minutes at low priority beside run K's base top. The kit has one set of extraction rules, so
the three SPEF files of a level hold the same extraction and differ only in
name. Each timing model was written in a session with its corner alone,
since a second corner would lend the model its clock-to-output times. The models were written from the functional
constraints without the ports' driving cells, which a model would count into
every arc, and with ``scan_en`` free, so that they keep the scan paths. The
SRAMs have only a typical-corner view, which serves every corner with a 10%
derate, so figures that rest on them are estimates. A timing model leaves out
the bounds between ``clk_core`` and ``clk_ring``. Of the top's ports only
``scan_en`` crosses them, toward the ring chain's flops.

The netlist of the top names the engine as the module ``rxe_engine``, whose
netlist is the engine's view of the same revision. The SDC files name
registers inside their level and apply to its netlist with its SPEF, not to
the timing model.

Each view of the base was read back from the main build: the engine's at
commit 1f20a28, whose engine sources and flow are those of 3fcf934, and
the top's at 3fcf934. Both LEF files read in OpenROAD (``rxe_top`` 364.932 × 719.820 um
with 991 signal and 2 supply pins, ``rxe_engine`` 167.346 × 167.400 um with
832 and 2), and the six Liberty files in OpenSTA. Each SDC was read in
OpenSTA on its level's netlist and SS parasitics and gave the same setup and
hold slack as the source constraints of that mode, for example +40.1 ps of
setup and +24.0 ps of hold in the engine's functional mode. The top's
functional SDC, read in OpenSTA at 3fcf934 on its netlist and SS
parasitics with the engine's SS model, gives +124.0 ps of setup and +10.7
ps of hold, near the sign-off's +120.4 and +11.3 ps at SS (that read-back
was not repeated with the source constraints). Both GDS files read in KLayout with one top cell,
and the top's holds eight instances of the engine.

Pins
====

Every top port is registered next to its pin. Signal pins are 0.024 um wide
and 0.192 um deep, one on every second track (0.096 um), on M4 along the west
and east edges and on M5 along the north edge. The south edge has no pins.
Positions are the pins' centres in the block's frame, with the origin at its
south-west corner, as laid out at commit 3fcf934 (run K), in the same places
as at 564d2dd and 1f20a28.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - ports
     - edge
     - layer
     - position (um)
   * - ``desc0_valid``, ``desc0_ready``, ``desc0_data[255:0]``
     - west
     - M4
     - y 524.940 to 549.612, at the channel of pocket A
   * - ``desc1_valid``, ``desc1_ready``, ``desc1_data[255:0]``
     - west
     - M4
     - y 170.700 to 195.372, at the channel of pocket B
   * - ``cmd0_valid``, ``cmd0_ready``, ``cmd0_data[159:0]``
     - east
     - M4
     - y 529.548 to 545.004
   * - ``cmd1_valid``, ``cmd1_ready``, ``cmd1_data[159:0]``
     - east
     - M4
     - y 175.308 to 190.764
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_last``,
       ``ring_in_data[31:0]``
     - north
     - M5
     - x 92.364 to 95.628, over the west column
   * - ``scan_in[4:0]``, ``clk_ring``, ``rst_ring_n``, ``clk_core``,
       ``rst_core_n``, ``scan_en``
     - north
     - M5
     - x 177.996 to 178.860, at the spine
   * - ``evt_valid``, ``evt_ready``, ``evt_data[63:0]``
     - north
     - M5
     - x 179.340 to 185.580
   * - ``scan_out[4:0]``
     - north
     - M5
     - x 186.060 to 186.444
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_last``,
       ``ring_out_data[31:0]``
     - north
     - M5
     - x 269.580 to 272.844, over the east column
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - straps 1.6 um wide from y 1.071 to 718.749, every 10.8 um, VSS from
       x 2.28 and VDD from x 7.68 (34 and 33 straps)

The abstract blocks every layer over the whole die. The chip's router reaches
a signal pin from the die edge on the pin's own layer, and the supply from
above the M9 straps.

The engine's pins, which matter only where the chip's flow opens the block,
lie on three edges of the L (Sheratan-RXE specification, section "Engine
pins"). Descriptors and descriptor credits are on the notch's vertical edge
on M4. ``clk_core``, ``core_reset``, ``engine_id``, commands, events and
their credits are on the notch's horizontal edge on M5. The ring, its clock
and reset, ``scan_en`` and the five scan chains are on the west edge on M4.
The supply pins are the engine's M6 straps.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - port
     - functional mode
     - shift mode
     - timing
   * - ``clk_core``
     - 1.176 ns (850 MHz)
     - 10.0 ns (100 MHz)
     - Uncertainty 35 ps for setup and 8 ps for hold. Insertion in the
       top's model 429 to 517 ps at SS and 274 to 319 ps at FF.
   * - ``clk_ring``
     - 8.0 ns (125 MHz), asynchronous to ``clk_core``
     - 10.0 ns (100 MHz)
     - Uncertainty 35 ps for setup and 8 ps for hold. Insertion in the
       top's model 449 to 503 ps at SS and 292 to 328 ps at FF.

The insertion figures are the models' minimum and maximum clock tree paths
of the rising edge, on which every register is clocked, at their smallest
input slew (``make handoff`` in the main build at commit 3fcf934). The
latest register clock in the whole block, the engines' registers included,
is 556.8 ps on ``clk_core`` and 541.2 ps on ``clk_ring`` at SS, within the
specification's 588 ps. The engines' registers are 22.0 ps (core) and 9.0
ps (ring) before the top's mean, within the 30 ps allowed (``make
check-clocks-top``, run K). In shift mode both clock
ports run at 10 ns and no path joins the two domains, since no scan chain
mixes them.

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low, and each
must be held low for at least 24 ns. Each enters a two-stage synchronizer of
its own domain, and the ports follow a reset from the third rising edge of
their clock after the input falls, or the fourth when the fall is too close
to an edge. The constraints bound each reset input by one period of its
clock (1.176 ns and 8.0 ns) without clock latency and give it no hold
relation. What a reset of one domain alone does at the ports is given in the
Sheratan-RXE interface, section "Resets".

Constraints and port budgets
============================

The constraints are kept by mode. In functional mode ``scan_en`` is held at
0, and in shift mode at 1 with both clocks at 10 ns. Both modes apply 5%
on-chip variation early and late to cells and nets, drive every input with a
``BUFx2_ASAP7_75t_L`` and load every output with 5 fF. The minimum external
delay is 0 on every port.

A port budget counts from the mean clock arrival at the level's registers.
Each input and output delay in the hand-off SDC therefore names, as its
reference pin, the register nearest that mean, which OpenSTA chose on the
routed layout at SS. The budgets below are the external delays, and the rest
of the period, less the setup uncertainty, is left inside the top.

.. list-table::
   :header-rows: 1
   :widths: 36 12 18 16 18

   * - ports
     - clock
     - functional, in and out
     - left inside
     - shift, in and out
   * - ``desc0_*``, ``desc1_*``
     - core
     - 530 ps
     - 611 ps
     - 4.0 ns
   * - ``cmd0_*``, ``cmd1_*``
     - core
     - 590 ps
     - 551 ps
     - 4.0 ns
   * - ``evt_*``
     - core
     - 470 ps
     - 671 ps
     - 4.0 ns
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - core
     - 470 ps
     - 671 ps
     - 4.0 ns
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[4]``, ``scan_out[4]``
     - ring
     - 3.2 ns
     - 4.765 ns
     - 4.0 ns

Paths between ``clk_core`` and ``clk_ring`` are bounded by one core period
(1.176 ns) without clock latency and have no hold check. The held data of a
crossing is taken on a toggle that passes a two-stage synchronizer, and the
bound lets it settle before the toggle can be seen.

OpenSTA passes no rising clock edge through a clock gate whose test enable
is held at 1. In shift mode it therefore leaves the paths launched by
registers behind clock gates unconstrained, most of them shift paths into
the next flop's scan input (4,612 endpoints in the engine and 21,871 in the
top, read back in the main build, the engine at commit 1f20a28 and the top
at 3fcf934), and the sign-off's
timing check times them. The engine passes shift mode at +286.6 ps setup at
SS (engine sign-off, runs H and K).

Within the block the engine's ports take 40% of each period as external
delay (470 ps on the core and 3.2 ns on the ring, 4.0 ns in shift mode), as
the specification derives in section "Engine boundary". Flat timing across
both levels gives +40.1 ps setup at SS and +2.9 ps hold at FF in functional
mode (``make check-flat-timing``, run K).

Power grid, bumps and IR drop
=============================

M8 and M9 carry only power. The block's supply pins are its M9 straps, and
the chip's bumps land on them.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 14 44

   * - level
     - layer
     - direction
     - width, pitch (um)
     - use
   * - top
     - M9
     - vertical
     - 1.6, 10.8
     - supply pins under the bumps
   * - top
     - M8
     - horizontal
     - 1.6, 10.8
     - mesh
   * - top
     - M7
     - vertical
     - 0.544, 10.8
     - down to the top's rows and onto the engines' M6 straps
   * - top, engine
     - M1, M2
     - along the rows
     - 0.018
     - cell rails
   * - engine
     - M6
     - horizontal
     - 0.288, 5.4
     - the engine's supply pins
   * - engine
     - M5
     - vertical
     - 0.12, 5.4
     - down to the rails and onto the SRAMs' M4 supply pins

The drop analysis feeds each rail from bumps on a 50 um grid, VDD from
(25, 25) um and VSS from (50, 50) um in the block's frame, so the two grids
are 25 um apart in both directions. That gives 98 bumps for each rail in 7
columns and 14 rows. Each bump is modelled as three points on each M9 strap
of its rail under its 16 um pad. The figures below hold for these
positions, and a placement that moves the chip's bump grid against the
block must be analysed again.

The static drop limit is 3% of the supply on each rail. A cell in an engine
sees the drop of the top's grid at the engine's straps and that of the
engine's own grid, so the limit is shared out as 2.5% for the top and 0.5%
for the engine. For the analysis each ``fakeram_256x128`` draws 4.0 mW and
each ``fakeram_256x64`` 2.5 mW, and the logic's power comes from the
testbench's sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - share
     - limit
     - VDD
     - VSS
     - run, commit
   * - engine grid
     - 0.5%
     - 0.24%
     - 0.23%
     - engine sign-off, run K (3fcf934)
   * - top grid, engines as blocks
     - 2.5%
     - 1.282%
     - 1.322%
     - top power and IR with the engine's view as a block, run K (3fcf934)
   * - both levels
     - 3%
     - 1.521%
     - 1.553%
     - ``make check-ir-split``, run K

The top's power in that run is 381.5 mW at TT on the workload, each engine
counted at the 46.6 mW of its own sign-off run. The eco2 top's block-view
run gave 381.8 mW and the eco1 top's 381.6 mW, with the same drop to
0.001% (run K).

The engine's L-shaped view
==========================

The engine is an L of 167.346 × 167.400 um less its notch of 58.590 ×
66.960 um, which lies at the north-east corner in the engine's own frame and
belongs to the top. The eight engines are placed as below (run K), and the
notches of rows 0 and 1 and of rows 2 and 3 face each other across the
channel between the rows, forming pocket A (group A, engines 0 to 3) and
pocket B (group B, engines 4 to 7). The channels between engines are 9.720 um wide between the rows and 9.828 um
across the spine (``make check-channels``, run K).

.. list-table::
   :header-rows: 1
   :widths: 30 24 16 30

   * - instance
     - south-west corner (um)
     - orientation
     - notch
   * - ``engine_slot[0].engine_core``
     - 10.368, 542.160
     - MX
     - south-east
   * - ``engine_slot[1].engine_core``
     - 187.542, 542.160
     - R180
     - south-west
   * - ``engine_slot[2].engine_core``
     - 10.368, 365.040
     - R0
     - north-east
   * - ``engine_slot[3].engine_core``
     - 187.542, 365.040
     - MY
     - north-west
   * - ``engine_slot[4].engine_core``
     - 10.368, 187.920
     - MX
     - south-east
   * - ``engine_slot[5].engine_core``
     - 187.542, 187.920
     - R180
     - south-west
   * - ``engine_slot[6].engine_core``
     - 10.368, 10.800
     - R0
     - north-east
   * - ``engine_slot[7].engine_core``
     - 187.542, 10.800
     - MY
     - north-west

The engine has three LEF views with the same outline, pins and SYMMETRY X Y.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - view
     - class
     - use
   * - ``rxe_engine.lef``, hand-off
     - BLOCK
     - obstructions over the L on M1 to M6, with a corridor from each
       notch-edge pin to the edge on the pin's layer; they end at the L's
       outline, and do not show the rails and via stacks that reach up to
       23 nm beyond its south and north edges, so a router that places the
       engine alone must keep that much more from those edges
   * - ``build/top/rxe_engine_view.lef``
     - RING
     - the top's layout, its routing and every check of the top's sign-off
       other than power, IR and macros
   * - ``build/top/rxe_engine_block.lef``
     - BLOCK
     - the top's power, IR and macros checks

The placers and the placement check of the layout tool take the whole
bounding box of a CLASS BLOCK macro as occupied, notch included. The top is
therefore laid out with the CLASS RING view, whose obstructions cover the L
on M1 to M6 and leave the notch and M7 to M9 to the top, so that the top's
cells are placed in the notch and its wires cross the engines on M7. Along
each edge that carries pins the view leaves the pins' layer open to just
past the pins, and obstructs there the engine's own wires within 0.4 um of
the edge, taken from its GDS, except within 0.05 um of a pin's inner end. It
also obstructs the parts of the engine's shapes that lie outside the L, on
M1 to M6 and the vias between them: the power rails on the engine's south
and north edges lie half outside the L, and the via stacks on them reach up
to 23 nm beyond it. A revision's make stops if its engine adds a wire near
such an opening or outside the L. The
grid generator joins only block macros, so the top's power stage turns the
engine into a block while it builds the grid and back into a ring after.

The top's power, IR and macros checks of the sign-off count only CLASS
BLOCK instances as macros. With the ring view the power check stops, and the
IR and macros checks have no macro to judge. The three run again on the same
layout with the same view declared as a block (``signoff run
signoff/rxe_top.toml --only power,ir,macros -D view=block -D
engine_lef=build/top/rxe_engine_block.lef``, as ``make signoff`` does), under
the name ``rxe_top-block``. The top's power, its static drop and the split of
the drop between the levels rest on that run, and so do the engines' places
in the die and on the grid, their supply pins and the agreement of the
engine's LEF, Liberty and model. That run's overlap item counts the top's
notch cells as overlaps, because a block has no notch. The whole run's
placement and routing checks, made with the ring view, and the floorplan
check (``make check-floorplan``) judge the notch cells against the L.

Scan chains
===========

Every flop is a scan flop, and the block has five chains that run from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 3 are clocked by ``clk_core``
and chain 4 by ``clk_ring``, so no chain mixes the clocks and none needs a
lockup latch. ``scan_en`` high selects shift in every flop and opens every
clock gate. Top chain i runs from ``scan_in[i]`` through chain i of each
engine, in the ring order 0, 2, 4, 6, 7, 5, 3, 1 so that each hop between
engines is short, and then through the top's own flops of its clock, which
end at ``scan_out[i]``. Every engine scan input therefore carries the net of
the RTL, and every ``scan_out`` port is driven by a top flop. The scan flop of the kit has only an
inverting output, so the data are inverted once at every flop.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 22 18

   * - chain
     - clock
     - top's flops
     - flops in each engine
     - flops in all
   * - 0
     - core
     - 4,363
     - 940
     - 11,883
   * - 1
     - core
     - 4,360
     - 940
     - 11,880
   * - 2
     - core
     - 4,360
     - 939
     - 11,872
   * - 3
     - core
     - 4,360
     - 939
     - 11,872
   * - 4
     - ring
     - 168
     - 283
     - 2,432

The counts are those of ``rxe_top.chains`` and ``rxe_engine.chains`` of the
base at commit 3fcf934 (the same as at 564d2dd and 1f20a28). In eco1 engine chain 0 takes the revision's 9 new flops
(949), and in eco2 its 11 more (960), so top chain 0 grows by 72 and 160
flops. Each line of ``rxe_top.chains`` gives the chain and a top flop, or an engine instance where the chain passes
through that engine, in shift order from ``scan_in``. ``rxe_engine.chains``
gives each engine chain's flops in the same way. A shift through every chain was simulated on the final netlists of both
levels (``make check-scan-engine`` and ``check-scan-top``: for each revision
in run K, its engines inside the top).

Revisions
=========

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - revision
     - engine
     - state
   * - base
     - without the RFC 5961 mitigations
     - engine SIGNOFF PASS (run K); top SIGNOFF OPEN on its ``tool:`` rows
       alone (run K)
   * - eco1
     - challenge ACK of RFC 5961, with CHALLENGE_BUDGET
     - engine SIGNOFF PASS (125 cells added, none moved, run K); top
       SIGNOFF OPEN on its ``tool:`` rows alone (run K)
   * - eco2
     - eco1 and the timestamp rule of RFC 7323, with TS_CONTROL and
       TS_DROP_COUNT
     - engine SIGNOFF PASS (147 cells added on eco1, none moved, run K);
       top SIGNOFF OPEN on its ``tool:`` rows alone (run K)

A revision is chosen by taking both folders of its name,
``build/handoff/rxe_top/REVISION/`` and ``build/handoff/rxe_engine/REVISION/``,
and never mixing folders of two revisions. eco1 is an ECO on the routed
base engine and eco2 one on the routed eco1 engine. Each keeps the engine's
outline, pins and LEF, its clock tree and its SRAMs, and the top is the
base's routed top in all three. The top's LEF,
netlist, SPEF and chains are therefore the same in every revision. Its GDS
carries the revision's engine layout, its Liberty the revision's engine
models, and its SDC the reference registers chosen with those models. The
behaviour of each revision at the ports and registers is given in the
Sheratan-RXE interface, sections "Synchronized states in eco1 and eco2" and
"Challenge budget and timestamp registers".

Firmware can tell the revisions apart from the engine registers. After a
core reset CHALLENGE_BUDGET (engine address 0x00020) reads 255 in eco1 and
eco2 and 0 in the base, where the address is reserved. A write of 1 to
TS_CONTROL (0x00030) reads back as 1 in eco2 alone.

Open items
==========

The items below are open in the sign-off's pending list, but for the
last two: the runs with the release bars, which have not been run, and the
spacing at short edges, which the project's own check measures. Those marked ``tool:`` are places where the
sign-off command cannot serve this design, each with a check of the project
that stands in for it.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - item
     - state
   * - ``rxe_top*-ring:power:run``, ``rxe_top*-ring:ir:run``
     - ``tool:`` The power check counts only CLASS BLOCK instances as macros
       and stops on the engine's ring view, and the IR check takes its power
       from it. The run with the engine's view as a block stands in and
       passes (381.5 mW, 1.282% on VDD and 1.322% on VSS, run K).
   * - ``rxe_top*-block:macros:overlap``
     - ``tool:`` With the block view the macros check judges each engine by
       its bounding box, which holds the top's cells in the notch (854,010
       overlaps, every one a top cell in a notch, run K). Its other items
       pass: placement inside the die and on the grid, the engine's supply
       pins, and the agreement of its LEF, Liberty and model.
   * - ``rxe_top*-ring:clocks:port_skew/func/SS/clk_core``, and the same at
       TT and FF
     - ``tool:`` The ``scan_in`` ports feed the first engine's scan inputs as
       the RTL does, and the port-skew check takes that engine's clock pin as
       their port register, without the engine's own insertion of 137 to 170
       ps at SS (0.17256 ns against 0.0588 ns at SS, run K). The project's
       clock check finds the engines' registers 22.0 ps before the top's mean
       at SS, within the 30 ps allowed.
   * - ``rxe_top_eco*-ring:frozen:run``
     - ``tool:`` A revision's top is the base's routed top, which is also the
       start of its ``[frozen]`` table, and the frozen check stops on a
       start that is the final layout itself (run H). The revision's make
       stops unless its engine's LEF is the base's byte for byte and the
       wires it adds near the engine's edges lie well inside the top's
       obstructions, and the revision's configuration reads the base's
       routed DEF and netlist, so the top's netlist, placement, pins,
       outline and clock tree are the base's.
   * - runs with the release bars (``--release``)
     - Not run on these layouts. The release bars allow no open row, so a
       top's run fails while its ``tool:`` rows stand.
   * - spacing at short edges, ``make check-short-edges``
     - Open, and the check fails. By the letter of the ASAP7 design rule
       manual (section 3.12), M3.S.2 asks 25 nm between an edge of 36 nm or
       less and the side of a longer one. The base top's GDS breaks it at
       6,624 places of the top's own and at 1,075 inside the engine's
       layout, at each of the eight engines, 15,224 on the die (run K),
       each a power grid via stack's 34 nm M3 pad edge 20 or 21 nm from a
       signal wire's side, or in 88 a signal via's 18 nm M3 end 20 nm from
       such a pad's side. The router's rules from the kit's technology LEF
       allow these. The sign-off's DRC passes, and the other 17 rules of
       the check have no marker on the whole die, corner-to-corner spacing
       (M3.S.6) among them.
