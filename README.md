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

![routed engine](doc/images/rxe_engine_routed.png)

## Status

The design is **not signed off**. Both levels are synthesized at eight
engines and placed on their floorplans; the engine is also routed to GDS and
has had one whole sign-off run, which fails on the items listed in
[signoff/pending](signoff/pending). The top is being routed. Figures below name
the commit and run that produced them; the run records are in
[runs/](runs/index.rst).

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| throughput, both ports saturated | at least 1,190 Mseg/s | 1,305 Mseg/s (ACK stream 1,356) | bench run workload through sign-off, CI at 628aa2c |
| mutants caught by the bench | 85% of 30, 70% of 20 in control | 86.7%, 90% | sign-off mutants at the top, CI at 628aa2c |
| clock at SS, engine, placed | 1.176 ns, WNS about -60 ps or better | +80.3 ps, TNS 0 | engine flow to detailed placement, CI at 2a3ac2c |
| clock at SS, engine, routed | 1.176 ns | setup +66.8 ps SS, hold +8.1 ps FF (func) | engine sign-off, 2a3ac2c |
| clock at SS, top, placed | 1.176 ns, WNS about -60 ps or better | +143 ps, TNS 0 (ideal clocks) | top flow to detailed placement, a589dcf |
| S4 decision slack for the later changes | at least 100 ps | 118.9 ps at placement | engine flow, f43e784 |
| engine utilization over the L | 47% | 47.8% placed, 49.4% routed | engine flow, 2a3ac2c |
| channels between engines | at most 12 um | 9.72 to 10.8 um | top floorplan, a589dcf |
| engine outline | L, notch 35% x 40%, whole row pairs | 167.40 um square, notch 58.59 x 66.96 um | engine floorplan, f43e784 |
| engine IR drop | 0.5% | 0.24% VDD, 0.23% VSS | engine sign-off, 2a3ac2c |
| SLVT share | at most 25% of cells | 4.7% engine, 0.2% top (synthesis) | synthesis, f43e784 |
| cells, engine / top | estimate 24,000 / 16,000 | 15,910 / 31,274 logic cells | synthesis, f43e784 |
| descriptor in to command out per engine | at most 9 cycles | 8, or 9 after the exactly-5 rule | bench run latency |

Closed: specification, interface, review table, reference model, Murphi
models (all three pass), RTL, testbench (all ten runs pass, mutants above the
bars), constraints for
both modes and levels, synthesis, both floorplans through placement,
equivalence of the placed engine and the top's netlist, the engine's routing,
GDS and views.

Open: the engine's sign-off failures in [signoff/pending](signoff/pending)
(crossing entries, shift-mode slack on `engine_id`, gate
simulation that judges outputs before reset acts, and mutants at 83.3% in that
run, before the bench's latest tests); the top's
clock trees, routing, GDS and sign-off; coverage in CI; the scan shift
simulation, flat timing across the hierarchy and the IR split scripts; RTL
freeze.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench through sign-off, model self-test, synthesis, engine flow through placement, equivalence, early sign-off of both levels, floorplan check (about 20 minutes) |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make engine` | engine floorplan to detailed placement, one database and DEF per stage in `build/engine/` |
| `make engine-final` | engine clock trees, routing, GDS and hand-off views in `build/engine/views/` |
| `make top-place` | top floorplan to detailed placement in `build/top/` |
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
OpenROAD, Verilator, Yosys and KLayout. `make model` needs rumur.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its sizes and budgets.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and behaviour, enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan and what covers them.
- [runs/](runs/index.rst): the table of runs and a record of each run that decided something.
