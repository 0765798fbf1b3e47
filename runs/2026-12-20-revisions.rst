============================================
Revisions eco1 and eco2 on the routed engine
============================================

Both functional changes were taken on the frozen engine as ECOs. eco1 (the
challenge ACK of RFC 5961) starts from the routed base engine and eco2 (the
timestamp rule of RFC 7323) from the routed eco1 engine. Each is a patch in
``eco/`` that make applies to a copy of the RTL, reference model and
testbench, and a scripted stage on the routed database (``make eco1 eco2``).
The base's RTL and scripts are unchanged. After the revisions were added, a
rebuild of the base engine gave the same SHA-256 for every stage's DEF and
database and for every view.

The stage
=========

Synthesis of the patched RTL uses the base's script. The netlist patch
matches the nets of the revised netlist to those of the start by random
simulation over the registers, ports and SRAM outputs that both share, checks
each match that it uses with a SAT solver, and copies only the gates of the
registers whose function changed, back to nets that the start already has.
The stage places the new cells in free sites next to their loads with every
start cell locked, puts each new flop on the nearest clock leaf of its own
clock and gate and into the nearest scan chain, repairs hold with new cells
only, and reroutes the changed nets. The S4 decision logic of the start is
kept, so the resynthesized structure of the comparators never reaches the
engine (design review, fault 19).

A first eco2 patch took two nets as unchanged whose simulation signatures
were equal by chance: the read mux of the new registers, which no random
vector addressed, and three internal nets. Equivalence checking found it
(undecided points), and each match is now proved before it is used.

Results
=======

Figures from the sign-off runs ``signoff run signoff/rxe_engine_eco1.toml``
and ``rxe_engine_eco2.toml``, whole, in the main build at commit 3bebd4e
(whose RTL and layouts the later commits do not change); the S4 figures from
``make check-eco-room`` on each final database.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - base
     - eco1
     - eco2
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - start
     - 
     - routed base
     - routed eco1
   * - cells added / moved / removed
     - 
     - 133 / 0 / 40
     - 154 / 0 / 70
   * - new flops
     - 
     - 9
     - 11
   * - nets rerouted
     - 
     - 323
     - 430
   * - setup, func, SS (ps)
     - +66.8
     - +64.8
     - +67.8
   * - hold, func, FF (ps)
     - +8.1
     - +8.1
     - +8.1
   * - setup, shift, SS (ps)
     - +271.5
     - +262.0
     - +255.2
   * - S4: compare register to segment_update (ps)
     - +299.4
     - +285.2
     - +298.9
   * - S4: RST decision to the fields it sets (ps)
     - +310.5
     - +303.9
     - +237.4
   * - IR drop VDD / VSS
     - 0.24% / 0.23%
     - 0.24% / 0.23%
     - 0.24% / 0.23%
   * - power on the workload (mW)
     - 46.6
     - 46.6
     - 46.6
   * - coverage, lines / branches
     - 99.8% / 99.0%
     - 99.8% / 99.5%
     - 99.8% / 99.5%
   * - mutants caught, all / control
     - 100% / 95%
     - 100% / 95%
     - 100% / 95%
   * - router markers, DRC
     - 0, 0
     - 0, 0
     - 0, 0
   * - workload throughput (Mseg/s)
     - 1,305
     - 1,305
     - 1,305

The S4 reserve of 100 ps holds in both revisions with room left, the least
being +237.4 ps through the RST decision in eco2. Each revision adds far
fewer than the 300 cells allowed against its start, and moves none. The
engine's LEF is byte for byte the base's in both, so the top was not laid
out again.

Report lines
============

Equivalence of the final netlist with the resynthesized RTL (eco1, then
eco2)::

   equiv:registers  4050 of 4050 registers' next states proved equal to the synthesised netlist
   equiv:macros     856 of 856 macro inputs proved equal to the synthesised netlist
   equiv:outputs    263 of 263 outputs proved equal to the synthesised netlist
   equiv:registers  4061 of 4061 registers' next states proved equal to the synthesised netlist
   equiv:macros     856 of 856 macro inputs proved equal to the synthesised netlist

Against the RTL::

   rtl:registers    4050 of 4050 registers' next states proved equal to the RTL
   rtl:registers    4061 of 4061 registers' next states proved equal to the RTL

Timing::

   setup/func/SS  0.064754 ns, forward$_DFFE_PP_/QN to segment_compare.compare[8]$_DFF_P_/D   (eco1)
   setup/func/SS  0.067834 ns, forward$_DFFE_PP_/QN to segment_compare.compare[8]$_DFF_P_/D   (eco2)
   hold/func/FF   0.008108 ns, port1_buffer.gen_entry[0].entry[218]$_DFF_P_/QN to port0_buffer.gen_entry[1].entry[96]$_DFF_P_/SI   (both)

IR drop, identical in both::

   drop/VDD  0.23971 % (at most 0.5), 1.68 mV at ccb_store.gen_bank[2].low_word.macro (75.32, 63.648)
   drop/VSS  0.23114 % (at most 0.5), 1.62 mV at ccb_store.gen_bank[2].low_word.macro (75.32, 63.264)

Frozen items against the start::

   frozen:pins 0 changes, pin_order 0 changes, outline 0 changes, clock_tree 0 changes
   note: clock_tree: frozen.except allows 9 changes   (eco1; 11 in eco2, the new flops)
   goals:eco_cells  133 (at most 300)   (eco1; 154 in eco2)

Bench
=====

The bench of each revision, written from the interface, adds the directed
runs ``challenge`` (eco1 and eco2) and ``timestamp`` (eco2) to the base's ten.
A first version followed an earlier text of the interface, which gave SND.NXT
in the challenge's ``peer_ack`` and challenged an RST that starts left of the
window. The interface was changed while the RTL was written, to fill the
challenge as an ACK (``peer_ack`` SND.UNA, the transmit side sending its own
SND.NXT) and to follow RFC 5961's wording for the RST, and the bench was
brought to it, with each case kept and its expected outcome changed. On the revisions' RTL every run passes.

Not run
=======

The tops of eco1 and eco2 had no whole sign-off run in this session, since
each top run needs most of the machine's memory and the base's own top run
came first. ``rxe_top_eco1`` was run with ``--only timing,levels,goals``
(figures in the README). The mutant draw put no mutant in the challenge logic
of eco1 and one in the timestamp logic of eco2, which was caught.
