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

Figures here are from run K, on commit 3fcf934 (the layout of record) in
the main build of a new machine, unless a row names another run. The
engines of all three revisions are SIGNOFF PASS. The tops are SIGNOFF OPEN
on this layout, open on their `tool:` rows alone (each with the project's
own check standing in), so they are not signed off in the sign-off's
sense. Of the eleven own checks, ten pass for each revision;
the short-edge spacing check fails on M3.S.2 (below, under Open).

The RTL of the base is frozen at commit 316a307 (specification, section RTL
freeze), which mends three faults of the register ring's node, the one
module in every engine and in the top: a read repeated after its done
answer was answered from the old snapshot, a repeat whose packet met a core
reset was answered done during the scrub, and the node's assertions fired
in scan shift. The bench tests each (commit 9dee7f6). Each revision is a
patch in `eco/` that make applies to a copy of the RTL. Releases 1.0
(e240c5a) and 1.1 (f9d8ac1) were laid out before that change and carry the
ring node's faults; there is no release since. The mend was taken by a new
layout of both levels, not by an ECO, so no ECO script or metal patch
belongs to it.

The layout of record is commit 3fcf934: the engine and its revisions as
since 9dee7f6, the top's ring clock tree built on its own (c8cfa14), the
top's large clock gates copied by slice before its trees are built
(564d2dd), and the top's view of the engine obstructing the engine's own
wires within 0.4 um of its edges except near the pins' inner ends (5faeb18,
1f20a28, 564d2dd) and the parts of the engine's shapes that lie outside its
L (3fcf934). The top was laid out again from its floorplan for the last.

- **Engines, base, eco1 and eco2: SIGNOFF PASS** (28, 29 and 29 checks),
  run K (`signoff run` of each in the main build at 3fcf934, side by side):
  setup +49.2, +48.8 and +48.8 ps at SS, hold +7.0, +7.0 and +6.9 ps at
  FF, the same figures as run H's on commit 93615e5.
- **Base top: SIGNOFF OPEN, with only `tool:` rows open** (25 passed;
  power, IR and port skew open on their rows; routing, DRC, LVS,
  electrical, slack, equivalence and the RTL check pass), run K. Setup
  +120.4 ps at SS (`cmd0_ready` to a command port's skid gate), hold +2.6
  ps at FF (a scan input between two dispatch flops), shift +543.8 ps;
  62,356 cells. Its block-view run passes power (381.5 mW) and IR (1.282%
  VDD, 1.322% VSS).
- **Own checks of the base: 10 of 11 pass** (run K). The top's latest
  register at SS comes at 556.8 ps on `clk_core` and 541.2 ps on
  `clk_ring`, against the specification's 588 ps; flat hold +2.9 ps at FF.
  `make check-short-edges` fails: M3.S.2 at 7,699 places (Open, below);
  M3.S.6 and the other 16 rules have no marker on the whole die.
- **eco2 top: SIGNOFF OPEN, with only `tool:` rows open** (25 passed;
  the base's three and the revision's frozen row), run K: the base's
  timing to the last digit, equivalence and the RTL check against eco2's
  RTL (17,611 registers, 424 outputs), gatesim 24 of 24; its block-view run
  passes power (381.8 mW) and IR (1.283% VDD, 1.322% VSS). Its own
  checks pass 10 of 11 (flat hold +2.9 ps at FF; clock insertion 556.8 and
  541.2 ps); the short-edge check fails on M3.S.2 at 7,694 places (1,070
  in its engine, 6,624 in the top), with no M3.S.6 marker.
- **eco1 top: SIGNOFF OPEN, with only `tool:` rows open** (25 passed),
  run K: the base's timing, equivalence and the RTL check against eco1's
  RTL, gatesim 22 of 22; block view 381.6 mW, 1.282% VDD, 1.322% VSS. Its
  own checks pass 10 of 11 (flat hold +2.9 ps at FF); the short-edge check
  fails on M3.S.2 at 7,697 places (1,073 in its engine, 6,624 in the top),
  with no M3.S.6 marker.
- CI: 13 of 13 steps in 545 s alone in a fresh clone of 928495f with an
  empty HOME, and in 1,360 s at 9f8c9ce at low priority beside the base
  top's sign-off.

The run records are in [runs/](runs/index.rst), with excerpts of the
reports in [runs/excerpts/](runs/excerpts/) from run K. `runs/signoff.csv`
holds run K's figures.

| target | specification | base | eco1 | eco2 | run |
| --- | --- | --- | --- | --- | --- |
| engine sign-off | SIGNOFF PASS | PASS | PASS | PASS | run K |
| top sign-off | SIGNOFF PASS | OPEN, `tool:` rows only | OPEN, `tool:` rows only (the base's and frozen) | OPEN, `tool:` rows only (the base's and frozen) | run K |
| design rules | DRC with no class of error beyond a stock block's; M1 to M3 spacing at short edges (design rule manual, section 3.12) with no marker over the whole die | sign-off DRC passes; M3.S.2 at 7,699 places | 7,697 | 7,694 | sign-off drc and `make check-short-edges`, run K |
| throughput, both ports saturated | at least 1,190 Mseg/s | 1,305 Mseg/s (ACK stream 1,334) | 1,305 (1,334) | 1,305 (1,334) | sign-off bench of each level, run K |
| engine clock, routed | 1.176 ns at SS, hold at FF | setup +49.2 ps SS, hold +7.0 ps FF; shift +286.6 ps | +48.8, +7.0; +278.9 | +48.8, +6.9; +273.4 | engine sign-off slack, run K |
| top clock, routed | 1.176 ns at SS, hold at FF | setup +120.4 ps SS (from the `cmd0_ready` input; outputs +134.3), hold +2.6 ps FF (func); shift +543.8 ps | same | same | top sign-off slack, run K |
| S4 decision path slack at SS | at least 100 ps kept for the ECOs | +277.0 ps | | | `make check-eco-room`, run K |
| ECO size against its start | at most 300 cells added or moved per engine | | 125 added, 0 moved | 147 added, 0 moved | goals and frozen checks, run K |
| engine frozen items | pins, outline, clock tree kept | | 0 changes (5 of 5 items) | 0 changes (5 of 5 items) | frozen check, run K |
| top frozen items | netlist, placement, pins, outline, clock tree kept | | the base's routed top, the engine's LEF the base's byte for byte | same | revision's make (LEF `cmp`, edge wires compared); the frozen check stops (`tool:` row) |
| equivalence | final netlist equal to the RTL | engine 4,041 registers, 856 macro inputs; top 17,611 registers, 424 outputs, 4,512 macro inputs | engine 4,050 registers; top as the base, against eco1's RTL | engine 4,061 registers; top as the base, against eco2's RTL | equiv and rtl checks, run K |
| engine IR drop | 0.5% (the top 2.5%, 3% together) | 0.24% VDD, 0.23% VSS | 0.24%, 0.23% | 0.24%, 0.23% | engine sign-off ir, run K |
| top IR drop | 2.5% (3% with the engine's) | 1.282% VDD, 1.322% VSS (381.5 mW); with the engine's, 1.521% and 1.553% | 1.282%, 1.322% (381.6 mW); 1.522% and 1.553% with the engine's | 1.283%, 1.322% (381.8 mW); 1.523% and 1.553% with the engine's | block-view runs and `make check-ir-split`, run K |
| engine utilization over the L | 47% | 49.38% routed | | | `make check-utilization`, run K |
| outline | engine box at most 28,500 um2, top at most 270,400 um2 | 28,014 and 262,685 um2 | same | same | goals checks, run K |
| channels between engines | at most 12 um | 9.720 to 9.828 um | same | same | `make check-channels`, run K |
| SLVT share | at most 25% of cells | 2.3% engine, 3.4% top, 2.6% in all | 2.3% engine, 3.4% top, 2.5% in all | 2.3% engine, 3.4% top, 2.5% in all | `make check-slvt`, run K |
| clock skew within a level | 58.8 ps | engine 26.2 ps; top 50.7 ps among its own registers (clk_core, SS) | engine 26.5 ps; top as the base | engine 31.3 ps; top as the base | `make check-clocks-engine`, `check-clocks-top`, run K |
| clock insertion | engine 294 ps, top 588 ps at SS | engine 200.3 ps; top clk_core 556.8 ps, clk_ring 541.2 ps; engines' registers 22.0 ps before the top's mean | engine 200.7 ps; top 556.8 ps and 541.2 ps; 21.8 ps before the mean | engine 205.8 ps; top 556.8 ps and 541.2 ps; 21.6 ps before the mean | same |
| scan chains | every chain shifts | 5 engine chains (283 to 940 flops), 5 top chains through all engines (2,432 to 11,883 flops) | engine 283 to 949 flops, top 2,432 to 11,955 | engine 283 to 960 flops, top 2,432 to 12,043 | `make check-scan-engine`, `check-scan-top`, run K |
| coverage | 90% of lines and branches | engine 99.8% / 99.0%, top 99.86% / 99.27% | engine 99.8% / 99.5%, top 99.86% / 99.65% | engine 99.8% / 99.6%, top 99.87% / 99.66% | sign-off coverage, run K |
| mutants caught | 85% of 30, 70% of 20 in control | engine 100% / 95%, top 93.3% / 90% | engine 100% / 95%, top 93.3% / 90% | engine 100% / 95%, top 93.3% / 90% | sign-off mutants, run K |
| gate-level bench | passes on the synthesized and final netlists | engine 20 of 20, top 20 of 20 | engine 22 of 22, top 22 of 22 | engine 24 of 24, top 24 of 24 | sign-off gatesim, run K |
| descriptor in to command out per engine | at most 9 cycles | 8, or 9 after the exactly-5 rule | same | same | bench run latency |
| cells, engine / top | estimate 24,000 / 16,000 | 16,002 / 31,299 synthesized; 22,503 / 62,356 routed | 22,586 routed | 22,667 routed | size and placement, run K |

Closed: specification, interface, review tables of the plan and of the
revisions, reference model, Murphi models, RTL (frozen at 316a307),
testbench with the tests of the ring node's three faults, constraints for
both modes and levels, synthesis, scan with the top's flops at the tail of
each chain, routing, GDS and hand-off views of both levels and all three
revisions (`make handoff` in the main build at 3fcf934: 72 files), the
engine's sign-off in every revision, the tops open on `tool:` rows alone,
the corner-to-corner spacing at the engines' edges (no M3.S.6 marker on
the whole die), the revisions as scripted ECOs with their patches, CI.

Open:
- M3.S.2 by the letter of the ASAP7 design rule manual (section 3.12: 25 nm
  between an edge of 36 nm or less and the side of a longer one), which
  `make check-short-edges` measures over the whole die and fails on (row
  `check-short-edges` in [signoff/pending](signoff/pending)). The
  base top's GDS breaks it at 6,624 places of the top's own and 1,075
  inside the engine's layout, at each of the eight engines (15,224 on the
  die, run K). Each is a power grid via stack's 34 nm M3 pad edge 20 or 21
  nm from a signal wire on the next track, or (88 of the top's) a signal
  via's 18 nm M3 end 20 nm from such a pad's side. The router takes its
  rules from the kit's technology LEF, whose end-of-line rule covers only
  edges under 25 nm with a parallel edge near, so it allows both, and the
  sign-off's DRC passes. Clearing it needs keep-outs on M3 beside the grid's
  via pads in the layout of both levels, so a new route and sign-off of the
  engine and its revisions as well as of the tops.
- `tool:` rows, each in [signoff/pending](signoff/pending) with its
  figure: power and IR stop on the engine's ring view and run with the
  block view instead (381.5 mW, 1.282% and 1.322%); with the block view the
  macros check counts the top's notch cells as overlaps (854,010, run K),
  while its other items pass; port skew takes the first engine's clock pin,
  which the `scan_in` ports feed as the RTL does, as a port register
  without the engine's insertion, and `make check-clocks-top` stands in for
  the engines' registers against the top's mean (22.0 ps, within 30); the
  frozen check stops on a revision's top, whose start is the final layout
  itself, and the revision's make stands in (the engine LEF's byte
  comparison and the edge-shape comparison). These rows were tried again
  with signoff 1.6d in runs J and K and stop as before.
- The runs with the release bars (`--release`), not made on these layouts;
  they allow no open row, so each top's run would fail while its `tool:`
  rows stand.
- Run K is hand calls of the same commands in the main build. For the
  base, run L (`make signoff SIGNOFF_REVISIONS=base` in a fresh clone of
  928495f, 2 h 16 min) rebuilt the layout of record byte for byte and gave
  run K's verdicts and figures; its lock check compared nothing, since the
  clone stood outside the project's folder. A second `make signoff` for
  eco1 and eco2 in that clone gave run K's verdicts and figures for their
  engines and tops and for eco2's own checks; eco1's own checks had not
  ended when the runs were stopped.

Listed weaknesses: the top's hold at FF is +2.6 ps in the base top's
sign-off and +2.9 ps in flat timing across both levels; the clock tree's
insertion moves by some 10 to 40 ps between layouts with small placement
changes (556.8 ps on `clk_core` now, 31 ps within the limit, and the top's
own skew 50.7 ps against 58.8); the crossing race C2 (ring reset as the
core answers) is tested but was never seen to fail, even without its fix;
mutant survivors that no test kills (engine: the first port's turn after a
core reset, which the interface leaves free; top: a ring-settle bit that
gives the same two hold cycles, address bit 8 against 1024, the event
merge's reset behind a ready tied high, and the ring node's
`awaiting_return` set, a redundant return flag that needs metastability to
matter); the mutant draw puts few mutants in the revisions' new logic; the
engine flow under OpenROAD itself stops at its second global route on
congestion beside the descriptor pins; the DRC deck samples windows (58 of
289 on the engine and 533 of 2,664 on the top, run K) and takes the
short-edge rules in looser forms, so rules other than the eighteen that
`make check-short-edges` measures over the whole die are judged only in the
windows it draws; the engine's hand-off LEF obstructs the L up to its
outline, while its rails and via stacks reach 23 nm beyond the south and
north edges (the top's own view obstructs them); the frozen check cannot
judge a revision's top, whose keeping of the base's top rests on its
construction and on the make's comparisons.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants through sign-off, model self-test, six-engine test, the short-edge deck's drawn cases, four-state reset check, synthesis, engine flow through placement, equivalence, early sign-off of both levels, floorplan check, in three groups side by side (13 of 13 passed in 9.1 minutes alone in a fresh clone of 928495f with an empty HOME, and in 22.7 minutes at 9f8c9ce at low priority beside a top's sign-off) |
| `make signoff` | every level and revision from its sources to GDS, the sign-off of the six configurations into `build/signoff/` (the engines side by side, then the tops one at a time, with the block-view runs of each top and the own checks of each revision beside them), and every verdict at the end; about 2 h 20 min for the base alone (`SIGNOFF_REVISIONS=base`) and 5 h 59 min and 5 h 46 min for all three revisions in runs D and E (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`); the own checks now take one timing session at a time, about an hour each beside the tops in run E, which by run E's times ends the second lane about when the last top ends |
| `make signoff-excerpts` | after `make signoff`, short excerpts of every configuration's report (timing, IR, power, equivalence, frozen items, goals; the block-view runs' power, IR and macros) into `runs/excerpts/` (`EXCERPT_RUN` names the run in each file's header) |
| `make checks` | the own checks of the routed layouts: scan shift through every chain, flat timing, utilization, channels, SLVT share, clock trees, IR split, the reserves for the ECOs, and M1 to M3 spacing at short edges over the whole top GDS (`make check-short-edges`, some 23 minutes and 8 GB) |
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
| `make test-short-edges` | the short-edge deck (`rules/short_edges.drc`) on drawn cases, each rule of M1 to M3 just inside its distance and at it |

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
