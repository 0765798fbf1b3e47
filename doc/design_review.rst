============================
Sheratan-RXE design review
============================

The plan was reviewed before design work by working concrete cases through it
step by step and recomputing its budgets. Faults 1 to 12 were found in the
plan, and faults 13 to 17 in a second review of the architecture after the
first fixes. Each fault was shown with a failing case, and each fix is part of
the Sheratan-RXE specification and the Sheratan-RXE interface.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - fault
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A lone descriptor at an idle engine waited for phase 0 of a
       free-running 4-cycle counter. Descriptor in to command out took 8 to 11
       cycles against the 9 allowed.
     - high
     - Admission at least 4 cycles after the previous one and never 5 cycles
       after it. Bank slots follow admission, and the ring takes the free bank
       cycles.
     - bench run latency, at each arrival phase after the last admission
   * - 2
     - A Linux SYN-ACK carries 20 option bytes with window scale in bytes 17
       to 19, beyond the 15 carried, and a scaled peer was read as unscaled.
       A TCP-MD5 segment has its timestamp in bytes 22 to 31, which the
       timestamp rule of the second later change would have taken as missing.
     - high
     - An extension beat carries option bytes 15 to 39 for a segment with
       more than 15, and the parser sees the whole option area.
     - bench run options (Linux SYN-ACK layout, MD5 with timestamps), and the
       bench case of the second later change
   * - 3
     - SND.NXT and RCV.WND could change only by a whole-CCB install. With
       SND.NXT installed as 5,000, an ACK of 6,448 failed the ACK range for
       good, and after 45 full segments RCV.WND reached 0. An install used as
       a field write rewound RCV.NXT over segments admitted meanwhile.
     - high
     - Field updates from the ring are admitted as operations and pass the
       same read, forwarding and write-back as segments.
     - bench run ring (SND.NXT advance followed by its ACK, window
       reopening, update between two segments of its connection)
   * - 4
     - With runs of 2 or 3 segments of one connection, a dispatch window of 4
       with 3 credits fell as low as 943 Mseg/s, below the 1,190 needed.
     - medium
     - A window of 8 with 4 credits per port and engine, which sustains at
       least 1,233 Mseg/s on runs of three in the dispatch model.
     - dispatch model, and the throughput figure of bench run workload with
       connection runs
   * - 5
     - The count rule could pick 6 or 7 engines, which reach less than 1,190
       Mseg/s in the dispatch model, while the floorplan, groups and ports
       were written for 8 only.
     - high
     - Groups, pockets, port channels and ring order are derived from
       ``NUM_ENGINES``, and a smaller count keeps all functions. The count
       itself is settled by fault 17.
     - floorplan check script at the chosen count of 8
   * - 6
     - A descriptor for engine 6 when ``NUM_ENGINES`` is 6 never got a credit
       and blocked its port's window for good.
     - high
     - The port register drops it with its extension beat, counts it and
       sends a BAD_ENGINE event. At 8 engines all 3-bit indices are in range
       and the case cannot arise.
     - not testable at 8 engines; the drop path is built for 6 and 7
   * - 7
     - A ring write arriving while the core side was in reset, or an install
       during the 256-cycle scrub, was taken and lost, and the ring has no
       back-pressure.
     - high
     - Each packet carries a done or retry status. A node collects a whole
       packet before anything crosses and answers retry while busy, in reset
       or scrubbing. Register STATUS shows when the core side is ready.
     - bench run ring (installs during the scrub, retries), bench run resets
       (core reset during an install)
   * - 8
     - A 4 ns core reset pulse was caught by the core's synchronizer and
       missed by the ring's. The core side saw a toggle change and repeated an
       old install.
     - medium
     - On leaving reset each crossing end loads its reference toggle from the
       synchronized far toggle. Reset inputs are held for at least 24 ns.
     - bench run resets (minimum pulses on each domain in mid-traffic)
   * - 9
     - Macros with pins on one long edge, placed R0 or MY along the L's outer
       edges, gave 252 um of edge facing the compare region against 504 um
       needed. Three 256x128 macros could not face it.
     - high
     - The macros stand in facing pairs, pin edge to pin edge across shared
       channels that open toward the compare region, with room for hold
       buffers.
     - floorplan check script (macro orientation), congestion map of the
       placed engine
   * - 10
     - With 208 mW of macros on 0.268 mm2, checkerboard bumps gave each rail
       one source per 5,000 um2 and an estimated drop of 2.6 to 4.1%, above
       the 2.0% then allotted to the top.
     - high
     - Each rail's bumps on a 50 um grid, modelled as points under a 16 um
       pad. The 3% limit is split 2.5% for the top and 0.5% for the engine.
     - first IR analysis after routing, at both levels
   * - 11
     - Without SND.WL1 and SND.WL2, a segment with SEQ 1,100 and WND 8,000
       arriving before one with SEQ 1,000 and WND 0 left SND.WND at 0.
     - medium
     - No change to the result, which would need the two fields that the CCB
       cannot hold. SND.WND moves only on a new ACK or an in-order segment,
       the deviation from RFC 9293 is stated, and the transmit side's window
       probe recovers.
     - bench run window (the reordered pair)
   * - 12
     - An engine 168 um tall is 311.1 row pairs, and a mirrored copy put its
       rails off the top's rows.
     - low
     - Engine and notch heights are whole numbers of row pairs of 0.54 um
       (312 and 125 in the first estimate).
     - floorplan check script
   * - 13
     - A core reset of minimum width created a false ring request. The ring
       end's toggle was cleared after the core end had left reset and loaded
       its reference.
     - high
     - Each crossing end is held while it sees the far domain's logic in
       reset. A held end copies the far toggle instead of clearing its own.
     - bench run resets, Murphi crossing model
   * - 14
     - The 64-bit CCB word could not hold both windows in bytes, and a
       RCV.WND kept in scaled units moved the right edge as it was rounded.
     - high
     - RCV.WND 30 bits in bytes, SND.WND 16 bits in the peer's scaled units,
       two 4-bit scales, and 10 bits for state, epoch and flags.
     - bench runs sequence and ring (window reopening)
   * - 15
     - Extension beats made a descriptor port slower than a 400G line for
       ACKs with timestamps and SACK blocks.
     - medium
     - The parser removes NOP and SACK options. The streams that still take
       two beats are stated with their rates.
     - bench run ack_stream (ACKs with timestamps and SACK blocks at
       saturation)
   * - 16
     - The SND.WND rule contradicted itself for an out-of-order segment with a
       new ACK.
     - medium
     - Such a segment moves SND.WND.
     - bench run window
   * - 17
     - The count rule, the count nearest 208,000 cells, could choose an engine
       count that misses the throughput target.
     - high
     - 8 engines are kept, because only 8 reach 1,190 Mseg/s in the dispatch
       model.
     - dispatch model, throughput figure of bench run workload

Revisions eco1 and eco2
=======================

The two later changes were reviewed in the same way, from the requirements,
the specification, the interface and the RTL of each revision. Cases were
worked cycle by cycle through the forwarding loop, the budget and the drop
count at their limits, both resets and register writes that meet a segment,
and then run in a directed simulation of the engine of each revision. No
fault was found in the decision, forwarding, budget or counter logic. The
faults below concern how the change is delivered and what the documents say.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - fault
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 18
     - The revisions were written as edits of the frozen RTL. Landed as
       they were, make would build the base from the eco2 RTL, and the base
       database would no longer be the one released.
     - medium
     - The RTL stays as released. Each revision is a patch in ``eco/``, eco1
       alone and eco2 on top of it, which make applies to a copy.
     - the base's routed database rebuilt byte for byte after the revisions
       were added, and the rtl check of each revision against its patched
       copy
   * - 19
     - Synthesis of eco1 gave 127 ps less slack from the compare register into
       the state field than the base (804 to 677 ps), more than the 100 ps kept
       for the changes, because that netlist drives the punt bit through one
       inverter with 34 loads. The RTL makes the path no deeper.
     - medium
     - The ECO keeps the base's routed drivers of the compare bits and adds
       only the changed decision terms, so the resynthesized structure never
       reaches the routed engine. The routed slack of the S4 decision paths
       is reported for the base and each revision.
     - ``make check-eco-room`` on the base, and the timing of each
       revision's sign-off with its S4 slack beside the base's
   * - 20
     - The set of registers whose logic changes was estimated by random
       simulation, which missed the eco2 state field and event bits. An ECO
       built from that set alone would send a STATE event for a timestamp
       drop of a segment that acknowledges our FIN in FIN-WAIT-1.
     - low
     - The estimate only sizes the change. Each ECO netlist is proved equal to
       its revision's resynthesized RTL and checked against its RTL.
     - equivalence and rtl checks of each revision's sign-off
   * - 21
     - The cell figures were counted against the previous revision, while the
       specification applied both ECOs to the routed base, so eco2 would
       carry about 215 cells of both changes.
     - low
     - eco2 starts from the routed eco1 database, and each ECO counts the
       cells it adds and moves against its own start.
     - the frozen check's figures and the cells goal of each revision's
       sign-off
   * - 22
     - A refill whose trailer reaches the engine's node one ring cycle after
       the core reset begins is answered done and then lost, where the
       documents said that a refill during a core reset is answered retry.
     - low
     - The interface and the specification say that a request passing the
       node within three ring cycles after a core reset begins can be
       answered done and is then lost, as any request answered done and not
       yet carried out.
     - bench run of each revision with a refill at each of the first ring
       cycles of a core reset
   * - 23
     - Event SYN_RESET can no longer be sent in eco1 and eco2, but the events
       table did not say so, so a coverage model built from it kept a bin
       that cannot be reached.
     - low
     - The events table lists code 3 among the codes that eco1 and eco2 never
       send.
     - event coverage of the bench runs of eco1 and eco2
