# Sheratan-RXE

Sheratan-RXE is the TCP receive segment engine array of a 2x400G full-offload
NIC, in ASAP7 at 850 MHz at the SS corner (0.63 V, 100 C). It takes segment
descriptors from the parser and connection lookup of both ports, checks each
segment against its connection control block (CCB) as RFC 9293 describes,
updates the CCB and sends one delivery or ACK command per segment to the DMA
and transmit side. Eight hardened L-shaped engines (`rxe_engine`, four CCB
banks of two SRAMs each) sit around a spine, and the top (`rxe_top`) holds the
dispatch windows, the command and event merges and the register ring in the
engines' notches. Two revisions follow the frozen base as ECOs on the routed
engine: eco1 adds the challenge ACK of RFC 5961, and eco2 adds the timestamp
rule of RFC 7323 to eco1.

![routed top](doc/images/rxe_top_routed.png)

## Status

The RTL of the base is frozen at commit 316a307 (specification, section RTL
freeze), which mends three faults of the register ring's node, the one
module in every engine and in the top: a read repeated after its done
answer was answered from the old snapshot, a repeat whose packet met a core
reset was answered done during the scrub, and the node's assertions fired
in scan shift. The bench tests each (commit 9dee7f6). Each revision is a
patch in `eco/` that make applies to a copy of the RTL. Releases 1.0
(e240c5a) and 1.1 (f9d8ac1) were laid out before that change and carry the
ring node's faults; there is no release since.

Every layout has been built anew from the mended RTL. The layout of record
is that of commit 5faeb18: the engine and its revisions as since 9dee7f6, the
top's ring clock tree built on its own (c8cfa14), and the top's view of the
engine obstructing the engine's own wires near its edges (5faeb18). Its
sign-off, run H (`make signoff SIGNOFF_OPTIONS=--record` in a fresh clone of
commit e951ad6 with an empty build folder, started 15:59), is running; until
its verdicts are here, nothing of this layout is signed off.

- Run G (c8cfa14, record 2026-12-22-run-g): **engines, base, eco1 and eco2:
  SIGNOFF PASS** (28, 29, 29 checks); **tops of the base and eco1: SIGNOFF
  FAIL** on `drc` alone besides their `tool:` rows: two M4 end-of-line
  markers (M4.S.2) between a top wire end and an engine wire end at engine
  0's west edge, which the top's view of the engine did not show. The eco2
  top had no verdict when the machine was replaced. The own checks passed
  10 of 10 for the base and eco2, the top's clock insertion among them.
- Run F (9dee7f6, record 2026-12-22-run-f): engines PASS; the base and eco1
  tops OPEN on their `tool:` rows alone; the own clock check failed on the
  ring clock's insertion at the top (597.7 ps against 588), which c8cfa14
  mends.
- Main build at 5faeb18 (flow summary of the routed top): router markers 0,
  setup +127.2 ps at SS, hold +4.8 ps at FF, 62,482 cells; `make
  check-clocks-top` passes (latest `clk_core` register 557.4 ps and
  `clk_ring` 550.4 ps at SS against 588; the engines' registers 26.0 ps
  before the top's mean against 30).

The table below is from run D (commit 1666721), before the ring node's
mend; its rows are renewed from run H when it ends.

Figures below name the run that produced them. "Run E" is `make signoff` of all three revisions in a fresh clone of commit 72fd9a6 (record 2026-12-21-run-e), with run D's figures to the last digit. "Run D"
is `make signoff SIGNOFF_OPTIONS=--record` in a fresh clone of commit
1666721 (5 h 59 min, record 2026-12-21-run-d), whose figures run E gives
again to the last digit; its tops of eco1 and eco2 failed on the frozen
check, whose `tool:` row came after it started. "Run C" is `make signoff
SIGNOFF_REVISIONS=base SIGNOFF_OPTIONS=--record` in a fresh clone of commit
c9cb583 (2 h 20 min, record 2026-12-21-signoff), with the same layouts and
figures as run D's base. The run records are in [runs/](runs/index.rst),
with excerpts of every configuration's report from run E in
[runs/excerpts/](runs/excerpts/).

| target | specification | base | eco1 | eco2 | run |
| --- | --- | --- | --- | --- | --- |
| engine sign-off | SIGNOFF PASS | PASS | PASS | PASS | runs D and E |
| engine sign-off, release bars | SIGNOFF PASS | PASS | PASS | PASS | run D's build, 1666721 |
| top sign-off | SIGNOFF PASS, or OPEN on `tool:` rows | OPEN, `tool:` rows only | OPEN, `tool:` rows only (the base's and frozen) | OPEN, `tool:` rows only (the base's and frozen) | run E |
| throughput, both ports saturated | at least 1,190 Mseg/s | 1,305 Mseg/s (ACK stream 1,356) | 1,305 (1,356) | 1,305 (1,356) | bench run workload, run D |
| engine clock, routed | 1.176 ns at SS, hold at FF | setup +66.8 ps SS, hold +8.1 ps FF; shift +271.5 ps | +64.8, +8.1; +262.0 | +67.8, +8.1; +255.2 | engine sign-off slack, run D |
| top clock, routed | 1.176 ns at SS, hold at FF | setup +96.2 ps SS, hold +3.6 ps FF (func); shift +511.5 ps | same | same | top sign-off slack, run D |
| S4 decision path slack at SS | at least 100 ps kept for the ECOs | +299.4 ps (RST decision +310.5) | +285.2 (+303.9) | +298.9 (+237.4) | `make check-eco-room` on each final engine, run D |
| ECO size against its start | at most 300 cells added or moved per engine | | 133 added, 0 moved | 154 added, 0 moved | frozen and goals checks, run D |
| engine frozen items | pins, outline, clock tree kept | | 0 changes, new flops on existing leaves | 0 changes, new flops on existing leaves | frozen check, run D |
| top frozen items | netlist, placement, pins, outline, clock tree kept | | the base's routed top, the engine's LEF the base's byte for byte | same | revision's make (LEF `cmp`); the frozen check stops (`tool:` row) |
| equivalence | final netlist equal to the RTL | engine and top proved, every engine input of the top included | engine 4,050 registers, 856 macro inputs; top 17,611 registers, 424 outputs | engine 4,061 registers, 856 macro inputs; top as eco1 | equiv and rtl checks, run D |
| engine IR drop | 0.5% (the top 2.5%, 3% together) | 0.24% VDD, 0.23% VSS | 0.24%, 0.23% | 0.24%, 0.23% | engine sign-off ir, run D |
| top IR drop | 2.5% (3% with the engine's) | 1.28% VDD, 1.21% VSS (381.0 mW); with the engine's, 1.52% and 1.44% | 1.28%, 1.21% (381.2 mW); 1.52%, 1.44% | 1.28%, 1.21% (381.3 mW); 1.52%, 1.44% | block-view runs and `make check-ir-split`, run D |
| engine utilization over the L | 47% | 49.35% routed | 49.40% | 49.44% | `make check-utilization`, run D |
| outline | engine box at most 28,500 um2, top at most 270,400 um2 | 28,023 and 262,686 um2 | same | same | goals check, run D |
| channels between engines | at most 12 um | 9.72 um | same | same | `make check-channels`, run D |
| SLVT share | at most 25% of cells | 3.8% engine, 4.9% top, 4.0% in all | 3.8%, 4.9%, 4.0% | 3.8%, 4.9%, 4.0% | `make check-slvt`, run D |
| clock skew within a level | 58.8 ps | engine 28.9 ps, top 49.7 ps (clk_core, SS) | engine 28.5 ps, top 49.7 ps | engine 28.6 ps, top 49.7 ps | `make check-clocks-engine`, `check-clocks-top`, run D |
| clock insertion | engine 294 ps, top 588 ps at SS | engine 219.4 ps; top clk_core 547.9 ps, clk_ring 532.1 ps; engines' registers 19.8 ps (core) and 15.1 ps (ring) before the top's mean | engine 219.5 ps; top 547.9, 532.1 ps | engine 219.7 ps; top 547.9, 532.1 ps | same |
| scan chains | every chain shifts | 5 engine chains (283 to 942 flops), 5 top chains through all engines (2,432 to 11,896 flops) | engine chain 0 947 flops, top chain 0 11,939 | engine chain 0 958 flops, top chain 0 12,027 | `make check-scan-engine`, `check-scan-top`, run D |
| coverage | 90% of lines and branches | engine 99.8% / 99.0%, top 99.86% / 99.26% | engine 99.8% / 99.5%, top 99.86% / 99.64% | engine 99.8% / 99.5%, top 99.87% / 99.66% | sign-off coverage, run D |
| mutants caught | 85% of 30, 70% of 20 in control | engine 100% / 95%, top 93.3% / 90% | engine 100% / 95%, top 93.3% / 90% | engine 100% / 95%, top 93.3% / 90% | sign-off mutants, run D |
| gate-level bench | passes on the synthesized and final netlists | engine 20 of 20, top 20 of 20 | engine 22 of 22, top 22 of 22 | engine 24 of 24, top 24 of 24 | sign-off gatesim, run D |
| descriptor in to command out per engine | at most 9 cycles | 8, or 9 after the exactly-5 rule | same | same | bench run latency |
| cells, engine / top | estimate 24,000 / 16,000 | 15,939 / 31,276 synthesized; 22,369 / 62,208 routed | 22,462 routed; top as base | 22,546 routed; top as base | synthesis and layout, run D |

The lists that follow describe run E's layout (commit 72fd9a6), before the
ring node's mend, and are renewed from run H.

Closed: specification, interface, review tables of the plan and of the
revisions, reference model, Murphi models, RTL (frozen), testbench,
constraints for both modes and levels, synthesis, scan with the top's flops at
the tail of each chain, clock trees (the top's ring clock within its
insertion since commit 3066eae), routing with a repair on the routed top for
slew, GDS and hand-off views of both levels and all three revisions (`make
handoff` in the main build at 640c0ee and in run E's build at 72fd9a6: 12
files for each level and revision), the engine's sign-off in every
revision with and without the release bars, the revisions' tops open on
`tool:` rows alone, the revisions as scripted ECOs with their patches, CI, and all ten own checks
of each revision.

Open, each in [signoff/pending](signoff/pending) with its figure:
- `tool:` rows of the top, where the sign-off command cannot serve the
  L-shaped engine: power and IR stop on the engine's ring view and run with
  the block view instead (381.0 mW, 1.28% and 1.21%); with the block view the
  macros check counts the top's notch cells as overlaps (855,299, run C), while its
  other items pass; port skew takes the first engine's clock pin, which the
  `scan_in` ports feed as the RTL does, as a port register without the
  engine's insertion, and `make check-clocks-top` stands in (engines'
  registers 19.8 ps before the top's mean). The top checks that rest on the
  block view are power, IR, the IR split and the macros items; the whole
  run's placement and routing checks and `make check-floorplan` judge the
  notch cells against the L.
- `tool:` row of the revisions' tops: the frozen check stops on a start
  that is the final layout itself, which a revision's top is by the
  specification; the make step that compares the revision's engine LEF with
  the base's stands in.
- The tops' runs with the release bars (about 100 min each, one at a time),
  which fail by the command's rule while a row is open.
- A whole `make signoff` at commit d1913b1 or later: in run E the own
  checks of the base and eco1 passed with one timing session at a time only
  when run again by hand in the same build, after the out-of-memory kills.
Listed weaknesses: the crossing race C2 (ring reset as the core answers) is
tested but was never seen to fail, even without its fix; mutant survivors that
no test can kill (engine: the first port's turn after a core reset, which the
interface leaves free; top: a ring-settle bit that gives the same two hold
cycles, address bit 8 against 1024, the event merge's reset behind a ready
tied high, and a redundant return flag that needs metastability to matter);
the mutant draw puts few mutants in the revisions' new logic (none in eco1's,
one in eco2's, caught); the engine flow under OpenROAD itself stops at its
second global route on congestion beside the descriptor pins, with setup
missed by 191 ps at that point; the sign-off's timer reads slews on long
routed nets of the top up to some 15% above the flow's, and the routed
repair keeps 15% in hand, so the worst data slew at SS is 0.3133 ns against
0.32 ns (runs C and D); the top's hold at FF is +3.6 ps; the frozen
check cannot judge a revision's top, whose keeping of the base's top rests
on its construction (the base's routed DEF and netlist in its
configuration) and on the engine LEF's byte comparison.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants through sign-off, model self-test, six-engine test, four-state reset check, synthesis, engine flow through placement, equivalence, early sign-off of both levels, floorplan check, in three groups side by side (12 of 12 passed in 13.7 minutes in a clean clone with an empty HOME at commit 72fd9a6 on the machine of run E, at low priority beside a sign-off run; 10.8 minutes alone at f9d8ac1) |
| `make signoff` | every level and revision from its sources to GDS, the sign-off of the six configurations into `build/signoff/` (the engines side by side, then the tops one at a time, with the block-view runs of each top and the own checks of each revision beside them), and every verdict at the end; about 2 h 20 min for the base alone (`SIGNOFF_REVISIONS=base`) and 5 h 59 min and 5 h 46 min for all three revisions in runs D and E (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`); the own checks now take one timing session at a time, about an hour each beside the tops in run E, which by run E's times ends the second lane about when the last top ends |
| `make signoff-excerpts` | after `make signoff`, short excerpts of every configuration's report (timing, IR, power, equivalence, frozen items, goals; the block-view runs' power, IR and macros) into `runs/excerpts/` (`EXCERPT_RUN` names the run in each file's header) |
| `make checks` | the own checks of the routed layouts: scan shift through every chain, flat timing, utilization, channels, SLVT share, clock trees, IR split, the reserves for the ECOs |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make engine` | engine floorplan to detailed placement, one database and DEF per stage in `build/engine/` |
| `make engine-final` | engine clock trees, routing, GDS and views in `build/engine/views/` |
| `make top-place` | top floorplan to detailed placement in `build/top/` (run after `make engine-final`, whose views the top reads when its make starts) |
| `make top-final top-gds top-pictures` | top clock trees, routing, extraction, GDS with the engines merged, and its picture |
| `make eco1 eco2` | the revisions: patched sources, their synthesis, the ECO stages on the routed engine and the revision's views in `build/ecoN/engine/` |
| `make handoff` | the hand-off views of both levels for each revision in `build/handoff/LEVEL/REVISION/` (`make handoff-base` for the base alone) |
| `make doc-pictures` | the routed pictures in `doc/images/` |
| `make equiv` | equivalence of the placed engine netlists and the top's netlist with the RTL |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |
| `make model-selftest`, `make test-six-engines` | the reference model's hand-worked cases, and the out-of-range engine drop with six engines |

A stage reruns only when the content of its inputs changes, and a rebuild
repeats every database, DEF, view and GDS byte for byte at the same thread
count. `build/` may be a link to a cache folder; a clean checkout rebuilds
everything from committed files.

## Tools

The project needs the installed sign-off command `signoff` (its checks are
the sign-off; configurations in `signoff/`), a synthesis tool, a layout tool
that takes OpenROAD's commands, a simulator and an equivalence checker, all
named with their versions in [tools/README.rst](tools/README.rst), and
OpenROAD, OpenSTA, Verilator, Yosys, KLayout, the Z3 solver (the ECOs' netlist
patch, Debian package `z3`) and ImageMagick (`make doc-pictures`). `make
model` needs rumur. The engine flow also runs under OpenROAD itself as far as
its second global route (record 2026-12-20-openroad-engine).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its sizes and budgets, and the revisions.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and behaviour of every revision, enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan and in the revisions, and what covers them.
- [doc/integration.rst](doc/integration.rst): the hand-off views, pins, clocks, budgets, power, scan and revisions for chip integration.
- [runs/](runs/index.rst): the table of runs and a record of each run that decided something.
