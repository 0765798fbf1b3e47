# Sheratan-RXE

Sheratan-RXE is the TCP receive segment engine array of a 2x400G full-offload
NIC, in ASAP7 at 850 MHz at the SS corner (0.63 V, 100 C). It takes segment
descriptors from the parser and connection lookup of both ports, checks each
segment against its connection control block (CCB) as RFC 9293 describes,
updates the CCB and sends one delivery or ACK command per segment to the DMA
and transmit side. Eight hardened L-shaped engines (`rxe_engine`, four CCB
banks of two SRAMs each) sit around a spine, and the top (`rxe_top`) holds the
dispatch windows, the command and event merges and the register ring in the
engines' notches.

![routed top](doc/images/rxe_top_routed.png)

## Status

The RTL is frozen at commit f994c14 (see the specification, section RTL
freeze). Both levels are routed to GDS by make from a clean checkout.

- **Engine: SIGNOFF PASS** (`signoff run signoff/rxe_engine.toml`, whole,
  on commit c85226b, 28 checks passed, the rest not applicable).
- **Top: not signed off.** Its whole sign-off run (`signoff run signoff/rxe_top.toml`,
  working tree of 3f379cd, 85 minutes) ends SIGNOFF FAIL. It passes bench,
  coverage, mutants, gate-level runs, crossings, slack, electrical, grid, LVS,
  routing and levels, and failed on one real miss, 84,337 markers of the V6
  spacing rule in the top's power-grid vias, and on items where the command
  cannot serve this design (below). The grid's M2-M7 via stacks now have the
  cut pitch that the rule needs; on the relaid top (SS setup +120.5 ps, FF hold
  +2.9 ps, 0 router markers in the flow) the DRC and grid checks pass, and the
  other figures in the table are still those of the whole run on the previous
  grid.
- The project's own checks (`make checks`) pass, each run on its own in this
  session on the layouts of 6b2f417, which are unchanged since.

Figures below name the run and commit that produced them; the run records are
in [runs/](runs/index.rst), with excerpts of the sign-off reports.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| throughput, both ports saturated | at least 1,190 Mseg/s | 1,305 Mseg/s (ACK stream 1,356) | bench run workload, engine sign-off, c85226b |
| clock, engine, routed | 1.176 ns at SS, hold at FF | setup +66.8 ps SS, hold +8.1 ps FF (func); shift +271.5 / +8.1 ps | engine sign-off, c85226b |
| clock, top, routed | 1.176 ns at SS, hold at FF | setup +111.2 ps SS, hold +2.7 ps FF, both modes | top sign-off slack, on the DEF of 2780e8a, unchanged since |
| clock, flat across both levels | 1.176 ns at SS, hold at FF | func setup +58.7 ps SS, hold +3.2 ps FF; shift setup +254.9 ps SS | `make check-flat-timing` on the routed databases of 6b2f417 |
| engine IR drop | 0.5% (the top 2.5%, 3% together) | 0.24% VDD, 0.23% VSS | engine sign-off, c85226b |
| top IR drop | 2.5% (3% with the engine's) | 1.28% VDD, 1.21% VSS; with the engine's, 1.52% and 1.44% (power 381.3 mW, each engine at its own run's 46.6 mW) | top power and IR with the engine's view as a block, `build/signoff/rxe_top_block_view`, and `make check-ir-split`, f241d43 |
| engine utilization over the L | 47% | 49.35% routed (47.8% placed) | `make check-utilization`, 6b2f417 |
| channels between engines | at most 12 um | 9.72 um, all ten | `make check-channels`, 6b2f417 |
| SLVT share | at most 25% of cells | 3.8% engine, 4.7% top, 4.0% in all | `make check-slvt`, 6b2f417 |
| clock skew within a level | 58.8 ps | engine 28.9 ps, top 43.5 ps (clk_core, SS) | `make check-clocks-engine`, `check-clocks-top`, 6b2f417 |
| clock insertion | engine 294 ps, top 588 ps at SS | engine 219 ps, top 582 ps; engines' registers 25.6 ps before the top's mean | same |
| scan chains | every chain shifts | 5 engine chains (283 to 942 flops), 5 top chains through all engines (2,432 to 11,896 flops) | `make check-scan-engine`, `check-scan-top`, 6b2f417 |
| coverage | 90% of lines and branches | top 99.86% / 99.26%, engine 99.8% / 99.0% | sign-off coverage, c85226b |
| mutants caught | 85% of 30, 70% of 20 in control | engine 100% / 95%, top 93.3% / 90% | sign-off mutants, c85226b |
| gate-level bench | passes on the synthesized and final netlists | 20 of 20 at each level, from three random starts and all ones | sign-off gatesim, c85226b |
| descriptor in to command out per engine | at most 9 cycles | 8, or 9 after the exactly-5 rule | bench run latency |
| cells, engine / top | estimate 24,000 / 16,000 | 15,939 / 31,276 synthesized; 22,369 / 62,589 routed | synthesis and layout, 6b2f417 |

Closed: specification, interface, review table, reference model, Murphi
models, RTL (frozen), testbench, constraints for both modes and levels,
synthesis, scan, clock trees, routing, GDS and hand-off views of the engine,
the top's routing and GDS, the engine's sign-off, coverage in CI, and the own
checks of scan, flat timing, utilization, channels, SLVT share and clock
trees.

Open, each listed in [signoff/pending](signoff/pending) with its stand-in:
- A whole sign-off run of the top on the new grid, which has had only the
  DRC and grid checks.
- The top's power and IR checks stop on the engine's view of class RING, which
  the top needs so that its cells fill the notch; they count only blocks as
  macros (`tool:` rows). A run with the same view as a block
  (`-D engine_lef=build/top/rxe_engine_block.lef --only power,ir`) stands in
  and passes: 381.3 mW, IR 1.28% VDD and 1.21% VSS.
- Equivalence and the RTL check at the top: the first engine's scan inputs
  are fed by the top's chains after layout, and the inserted-scan list takes
  only ports (`tool:` rows); the scan shift simulation shows those inputs.
- Port skew at the top: the check takes the last engine's clock pin, which
  drives the scan outputs, as the port register and leaves out the engine's
  own insertion (`tool:` rows); the own clock check finds the engines'
  registers within 30 ps of the top's mean.

Listed weaknesses: the crossing race C2 (ring reset as the core answers) is
tested but was never seen to fail, even without its fix; mutant survivors that
no test can kill (engine: the first port's turn after a core reset, which the
interface leaves free; top: a ring-settle bit that gives the same two hold
cycles, address bit 8 against 1024, the event merge's reset behind a ready
tied high, and a redundant return flag that needs metastability to matter);
`flow/common/outline.tcl` reads the die's polygon in a form that only the
layout tool returns, so the engine flow does not yet run in OpenROAD itself;
the top's first eight stages do not stamp the layout hook, so a change to it
alone does not rerun them.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants through sign-off, model self-test, six-engine test, four-state reset check, synthesis, engine flow through placement, equivalence, early sign-off of both levels, floorplan check (24 minutes in a clean clone) |
| `make signoff` | every level from its sources to GDS, the sign-off of each level into `build/signoff/`, then `make checks` |
| `make checks` | the own checks of the routed layouts: scan shift through every chain, flat timing, utilization, channels, SLVT share, clock trees, IR split |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make engine` | engine floorplan to detailed placement, one database and DEF per stage in `build/engine/` |
| `make engine-final` | engine clock trees, routing, GDS and hand-off views in `build/engine/views/` |
| `make top-place` | top floorplan to detailed placement in `build/top/` |
| `make top-final top-gds top-pictures` | top clock trees, routing, extraction, GDS with the engines merged, and its picture |
| `make handoff` | the hand-off views of both levels for each revision in `build/handoff/LEVEL/REVISION/` (`make handoff-base` for the base alone) |
| `make doc-pictures` | the routed pictures in `doc/images/` |
| `make equiv` | equivalence of the placed engine netlists and the top's netlist with the RTL |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |
| `make model-selftest`, `make test-six-engines` | the reference model's hand-worked cases, and the out-of-range engine drop with six engines |

A stage reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder; a clean checkout rebuilds everything from committed
files.

## Tools

The project needs the installed sign-off command `signoff` (its checks are
the sign-off; configurations in `signoff/`), a synthesis tool, a layout tool
that takes OpenROAD's commands, a simulator and an equivalence checker, all
named with their versions in [tools/README.rst](tools/README.rst), and
OpenROAD, OpenSTA, Verilator, Yosys, KLayout and ImageMagick (`make doc-pictures`). `make model` needs rumur.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its sizes and budgets.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and behaviour, enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan and what covers them.
- [doc/integration.rst](doc/integration.rst): the hand-off views, pins, clocks, budgets, power, scan and revisions for chip integration.
- [runs/](runs/index.rst): the table of runs and a record of each run that decided something.
