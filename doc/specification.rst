===========================
Sheratan-RXE specification
===========================

Sheratan-RXE is the TCP receive segment engine array of a 2x400G full-offload
NIC. It takes segment descriptors from the parser and connection lookup of the
two ports, checks each segment against its connection control block (CCB) as
RFC 9293 describes, updates the CCB, and sends one command per segment to the
DMA and transmit side. Firmware installs and reads connections over a register
ring. The block is built in ASAP7 for 850 MHz at the SS corner
(0.63 V, 100 C).

The ports, descriptor, command and event formats, register map and the outcome
of each segment are given in the Sheratan-RXE interface, which is the contract
for verification. This document gives the design behind it and derives its
sizes and margins. Figures that depend on synthesis or placement are the
estimates made before the first synthesis, and are marked so.

Levels and engine count
=======================

The design has two levels. The engine is hardened once and placed
``NUM_ENGINES`` times in the top.

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 26 24

   * - level
     - module
     - placed
     - own cells, first synthesis (plan)
     - contents
   * - top
     - ``rxe_top``
     - once
     - 31,274 (16,000)
     - port registers, dispatch windows and crossbar, command and event
       merge, the top's ring node
   * - engine
     - ``rxe_engine``
     - 8 times
     - 15,910 (24,000) and 8 SRAM macros
     - input buffers, pipeline, CCB store, ring node

The plan estimated 8 × 24,000 + 16,000 = 208,000 cells and 64 macros. The
first synthesis at SS (logic cells, buffers and ties aside) gives
8 × 15,910 + 31,274 = 158,554 cells, and this is the planned size from now on.
The engine is smaller because its option parser and comparators need fewer
cells than estimated. The top is larger because its registers are mostly the
dispatch windows with room for an extension beat in every entry (2 ports × 8
entries × 455 bits) and the command and event buffers of eight engines.
Nothing was padded or cut to reach a size.

``NUM_ENGINES`` is 8. An engine processes one segment every 4 cycles, which is
850 / 4 = 212.5 Mseg/s. The throughput target is two 400G ports at 64-byte
frames. With preamble and inter-frame gap a frame takes 84 bytes on the wire,
so a port carries 400 Gb/s / (84 × 8 bit) = 595.2 Mseg/s and the block must
sustain 1,190 Mseg/s. Eight engines give 1,700 Mseg/s raw, seven 1,488 and six
1,275. The dispatch model below shows that only eight engines reach 1,190
Mseg/s once connections send runs of segments. The parameter still accepts 6
and 7, and the groups, pockets, port channels and ring order are derived from
it. A smaller count keeps all functions and misses the throughput target. The
cell count of the first synthesis does not change the count. Nearness to
208,000 cells would only choose among counts that reach the target, and only 8
does.

Engines are numbered from 0. Engines 0 to 3 form group A and engines 4 to 7
group B.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 26 30 26

   * - clock
     - port
     - period
     - modes
   * - core
     - ``clk_core``
     - 1.176 ns (850 MHz)
     - func
   * - ring
     - ``clk_ring``
     - 8.0 ns (125 MHz), asynchronous to the core
     - func
   * - shift
     - ``clk_core`` and ``clk_ring``
     - 10.0 ns (100 MHz) on both
     - shift

The core period is rounded down from 1.1765 ns so that timing is never checked
against a clock slower than 850 MHz. The modes are functional (``scan_en``
low) and scan shift. In shift mode both clock ports run at 10 ns, and no path
joins the two domains because no scan chain mixes them. Setup uncertainty is
35 ps and hold uncertainty 8 ps in both modes. Setup and hold are met at SS
and FF.

Clock trees
-----------

Each level builds its own trees. The engine's Liberty views carry its clock
insertion, and the top's tree clocks each engine's clock pin early by that
amount, so that the engines' registers arrive with the top's. At the top the
ring clock's tree is built after the core clock's and apart from it, its
gated branches first, with clock transitions of up to 75 ps against the core
clock's 60 ps. The ring clock has 176 sinks across the die, and with the core
clock's aim its tree stacked buffers on the way to the ring output and missed
the arrival limit below. Before the top's trees are built, each clock gate
with more than 64 registers (the dispatch window's entries, 160 to 264
registers spread some 170 um along the datapath) is copied, one copy for
each slice of at most 64 of its registers, and each copy is placed beside
its slice; the copies share the gate's clock, enable and test enable. Behind
one gate such a group took four levels of the tree, and the whole core
clock, the engines' registers included, was delayed to match that branch.
The limits below are at SS and FF on the extracted layout.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - figure
     - limit
     - reason
   * - skew within one level's own registers and SRAMs
     - 58.8 ps
     - 5% of the core period, the spread that sign-off allows port registers
   * - latest clock arrival in the engine alone
     - 294 ps
     - 25% of the core period, leaving the top the other 25%
   * - latest clock arrival at the top, engines' registers included
     - 588 ps
     - with 5% derates early and late, the insertion costs at most 5% of the
       period
   * - mean arrival at the engines' registers against the top's
     - 30 ps
     - the distance from the mean that sign-off allows a port register

Data flow and dispatch
======================

Descriptors of both ports enter on the west edge, are registered at the pin
and pass into the port's dispatch window. The window holds 8 descriptors, a
descriptor with its extension beat counting as one. Each cycle the window
sends the oldest descriptor whose engine has a credit for the port and that
has no older descriptor for the same engine in the window. This keeps the
order per engine and per port, while a descriptor for a busy engine does not
hold back descriptors for other engines. The crossbar is keyed by the engine
index that connection lookup placed in the descriptor.

Each engine has an input buffer of 4 beats for each port, and the port holds 4
credits for each engine. A credit is spent per beat sent and returned when the
engine admits the beat. The credit loop is the time from a beat leaving the
window to its credit being usable again when the engine admits it at once. It
must not exceed 14 cycles, the longest loop in the dispatch model.

Commands of group A merge round-robin onto ``cmd0`` and those of group B onto
``cmd1``. Four engines at one segment every 4 cycles give one command per
cycle, which fills an output. Events of all engines and the top's own
BAD_ENGINE events merge round-robin onto ``evt``. Events come only from state
changes, punts and errors, but a stream in which each segment gives an event
(a flood to closed connections, for example) is held to one event per cycle,
850 Mseg/s, by back-pressure with eight engines. With six or seven it may run
below that.

No combinational path crosses the engine boundary. Each engine port is driven
by a register or goes straight to one.

Throughput model
----------------

The dispatch throughput is derived with a cycle-level model of the windows,
credits and engine admission. Both ports offer a descriptor in each cycle, all
descriptors are one beat, and each is sent to an engine drawn uniformly at
random, either alone or in runs of 2 or 3 descriptors of one connection. The
engines follow the admission rule of the pipeline with round-robin between
ports, and the command and event ports are always ready. The credit loop is
split about evenly between the way to the engine and the way back. The figures
below were printed by ``python3 model/dispatch_model.py`` (200,000 cycles,
seed 1, the first tenth discarded).

.. list-table:: Sustained throughput in Mseg/s
   :header-rows: 1
   :widths: 12 12 12 10 18 18 18

   * - engines
     - window
     - credits
     - run
     - loop 10
     - loop 12
     - loop 14
   * - 8
     - 8
     - 4
     - 1
     - 1,529
     - 1,522
     - 1,514
   * - 8
     - 8
     - 4
     - 2
     - 1,390
     - 1,377
     - 1,360
   * - 8
     - 8
     - 4
     - 3
     - 1,268
     - 1,253
     - 1,233
   * - 8
     - 4
     - 3
     - 1
     - 1,403
     -
     - 1,343
   * - 8
     - 4
     - 3
     - 2
     - 1,190
     -
     - 1,102
   * - 8
     - 4
     - 3
     - 3
     - 1,034
     -
     - 943
   * - 7
     - 8
     - 4
     - 1
     - 1,360
     -
     - 1,347
   * - 7
     - 8
     - 4
     - 3
     - 1,143
     -
     - 1,117
   * - 6
     - 8
     - 4
     - 1
     - 1,181
     -
     - 1,173
   * - 6
     - 8
     - 4
     - 3
     - 1,016
     -
     - 996
   * - 6
     - 16
     - 8
     - 1
     -
     - 1,232
     -
   * - 6
     - 16
     - 8
     - 3
     -
     - 1,135
     -

Eight engines with a window of 8 and 4 credits sustain at least 1,233 Mseg/s
in all cases, 3.6% above the target. Uniform traffic stays below the raw 1,700
Mseg/s. The two ports offer two descriptors per cycle, which is the whole
capacity of the engines, and a cycle in which an engine finds its buffers
empty is lost. Runs of one connection load one engine while the others wait,
and a window of 4 with 3 credits falls to 943 to 1,034 Mseg/s on runs of
three. Seven engines fall to 1,117 and six to 996 Mseg/s on such runs, and
doubling the window and credits still leaves six engines at 1,135 Mseg/s.
Two-beat descriptors take two credits and two port cycles. They are not in the
model, and their rates are given in section "Option area".

Engine pipeline
===============

An engine admits one operation at a time from its input buffers and its ring
node. Operations are segments and CCB field updates. A waiting field update
goes first, then the two ports in turn. Once admitted, an operation never
stalls.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - stage
     - cycle
     - work
   * - S0
     - 0
     - admission from an input buffer into the descriptor register
   * - S1
     - 1
     - bank address and enable from the descriptor register, bank read at
       the end of the cycle, option parser first half
   * - S2
     - 2
     - read data of the addressed bank into the CCB register, option parser
       second half, slot match against the operation admitted 4 cycles
       earlier
   * - S3
     - 3
     - forwarding mux, ten 32-bit modular comparators, compare register
   * - S4
     - 4
     - acceptance, RST, SYN and FIN decisions, next RCV.NXT, RCV.WND,
       SND.UNA, SND.WND, TS.Recent and state into the updated CCB register
   * - S5
     - 5
     - command and event build, write data register
   * - S6
     - 6
     - CCB write-back, command and event output registers

Admission
---------

An operation is admitted at least 4 cycles after the previous one, and never 5
cycles after it. An operation admitted at cycle 0 writes back at cycle 6. One
admitted at cycle 4 reads at cycle 5, before that write, and takes the new CCB
through the forwarding path. One admitted at cycle 6 or later reads after the
write. One admitted at cycle 5 would read at cycle 6, in the same cycle as the
write-back on a single-ported bank and with no forwarding path to cover it,
and that gap is barred.

The engine admits only when a command credit and an event credit are free. It
holds 4 command and 2 event credits for its buffers in the top, spends one of
each at admission and takes back the one that its operation does not use when
the operation completes. An operation in flight always has room for its
outputs.

Forwarding
----------

The updated CCB register of S4 feeds the forwarding mux in S3. When the slot
of the operation admitted 4 cycles earlier matches, S3 takes that register in
place of the bank's read data. The path from the updated CCB register through
the mux and the comparators into the compare register is a single-cycle path,
and it is the loop by which a segment's new RCV.NXT and window reach the next
segment of its connection. The decision logic of S4 closes the loop from the
compare register back to the updated CCB register.

Latency
-------

A beat at an idle engine's descriptor port is admitted in the next cycle, or
one cycle later when that cycle would be 5 after the previous admission. Its
command is at the engine's command port 8 cycles after the beat was at the
descriptor port, or 9 in the delayed case, within the 9 cycles allowed per
engine.

CCB store
=========

Each engine holds 1,024 CCBs in four banks selected by ``slot[1:0]`` and
addressed by ``slot[9:2]``. A bank is a ``fakeram_256x128`` holding RCV.NXT,
SND.UNA, SND.NXT and TS.Recent and a ``fakeram_256x64`` holding the windows,
their scales, the state, the timestamp epoch and three flags. The field layout
is in the Sheratan-RXE interface, section "Connection control block". The
macros are single-ported, write whole words and have only a typical-corner
view.

Field widths
------------

The 128-bit word holds the four 32-bit sequence and timestamp fields. The
64-bit word is filled as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - fields
     - bits
     - reason
   * - RCV.WND
     - 30
     - kept in bytes, see below
   * - RCV.WND scale, SND.WND scale
     - 4 + 4
     - shifts 0 to 14
   * - SND.WND
     - 16
     - as the peer sent it, in its scaled units
   * - state, timestamp epoch, three flags
     - 4 + 3 + 3
     - the 10 bits that remain

RCV.WND is kept in bytes. The largest window that window scaling allows is
65,535 × 2^14 = 1,073,725,440 bytes, which is below 2^30, and 30 bits hold any
window. Accepting n bytes then moves RCV.NXT forward by n and shrinks RCV.WND
by n, and the right edge RCV.NXT + RCV.WND stays where firmware set it. A
window kept in scaled units would be rounded on each segment and would move
the right edge. SND.WND is used only by the transmit side, which applies
``snd_scale`` itself. It is kept as the 16-bit field of the segment.

Bank slots
----------

A bank is read in cycle 1 of an operation on it and written in cycle 6. With
one admission every 4 cycles these accesses take at most two of every four
cycles, and the other cycles of each bank are free. Installs and CCB reads
from the ring are carried out in free cycles of the addressed bank, and an
install writes both macros of the bank in one cycle.

An install or CCB read waits until no operation of its connection lies between
its bank read and its write-back, and while it waits the engine admits no
descriptor of that connection. An install that landed inside that interval
would be overwritten by the older write-back, and a read would see a CCB with
a write-back pending. A field update needs no such wait because it is admitted
as an operation and passes through read, forwarding and write-back like a
segment.

Scrub
-----

After a core reset all words of the four banks are written to zero (CLOSED),
one address per cycle in all banks at once, which takes 256 cycles (301 ns).
Admission and installs are held off until the scrub ends, and the ring node
answers retry meanwhile.

Segment processing
==================

The engine applies the rules of the Sheratan-RXE interface, section "Segment
processing", in the order given there. It follows RFC 9293 with the two
deviations below. The base design has none of the RFC 5961 mitigations, which
the first later change adds.

SND.WND without SND.WL1 and SND.WL2
-----------------------------------

RFC 9293 updates SND.WND from the segment with the latest sequence and
acknowledgement numbers, which it tracks in SND.WL1 and SND.WL2. The CCB has
no room for them. SND.WND is instead taken from an accepted segment whose
SEG.ACK is above SND.UNA, or equal to it while SEG.SEQ equals RCV.NXT. An
out-of-order segment therefore moves the window only when it carries a new
ACK. The result differs from RFC 9293 when segments of equal ACK are
reordered. A segment with SEQ 1,100 and WND 8,000 that arrives before one with
SEQ 1,000 and WND 0 leaves SND.WND at 0, where RFC 9293 leaves 8,000. The
transmit side's window probe recovers from it.

Out-of-order data is not kept
-----------------------------

Data that starts beyond RCV.NXT is not delivered and not held for later. The
engine has no reassembly store. It sends an ACK for RCV.NXT instead, and the
repeated ACKs make the peer send the data again.

Option area
===========

The parser removes all NOP (kind 1) and SACK (kind 5) options before it packs
the option bytes into the descriptor. The engine uses neither, and with both
removed an ACK with timestamps and SACK blocks keeps 10 option bytes and fits
the first beat. Before removal, the common layout of two NOPs, the timestamp
option, two NOPs and one SACK block takes 24 bytes, which needed an extension
beat.

Segments with more than 15 option bytes after removal still take two beats.
These are a SYN or SYN-ACK with all four options the engine parses (MSS 4,
SACK permitted 2, timestamps 10, window scale 3, together 19 bytes) and a
TCP-MD5 segment (18 bytes, 28 with timestamps).

A port takes one beat per cycle, 850 Mbeat/s, and carries two-beat descriptors
at up to 425 Mseg/s. A 400G line delivers 50 Gbyte/s on the wire, which is
more than 425 Mseg/s for frames shorter than 50 Gbyte/s / 425 Mseg/s = 117.6
bytes on the wire, that is frames of 97 bytes or less. The two-beat streams at
their minimum frame size are:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 16 22

   * - stream
     - frame
     - on the wire
     - line rate
     - beats per second
   * - SYN with MSS, SACK permitted, timestamps and window scale, or a
       segment with TCP-MD5 alone (20 option bytes on the wire), no payload
     - 78 bytes
     - 98 bytes
     - 510.2 Mseg/s
     - 1,020 M, 20% over a port
   * - segment with TCP-MD5 and timestamps (32 option bytes on the wire), no
       payload
     - 90 bytes
     - 110 bytes
     - 454.5 Mseg/s
     - 909 M, 7% over a port

At these rates the port lowers its ready part of the time and the parser holds
the excess. A two-beat stream is carried at line rate once its frames reach 98
bytes, which takes 8 payload bytes with TCP-MD5 and timestamps and 20 in the
other cases.

Register ring and crossings
===========================

The register ring is a unidirectional 32-bit ring on ``clk_ring`` without
back-pressure. It enters on the north edge, passes the top's node, then the
west column of engines southward and the east column northward (0, 2, 4, 6, 7,
5, 3, 1), and leaves on the north edge. Each node passes a word on one ring
cycle later. The packet format, operations, status codes and registers are
given in the Sheratan-RXE interface, section "Register ring". The ring carries
control traffic only. An install takes 8 words, and the ring's 125 Mword/s are
far above the few million installs and field updates per second that firmware
sends to the whole array.

Retry
-----

A node collects a whole packet in ring-side registers before anything crosses
to the core, because a packet cannot be held back on the ring. It answers
retry while its crossing is busy with an earlier request, while its core side
is in reset or scrubbing, and while a field update waits for admission. A
packet answered retry has had no effect and is sent again by firmware.
Register STATUS shows whether the core side is ready.

Snapshot reads
--------------

A packet passes a node in one ring cycle, too soon for a core-side value to
cross. A read of a core-side register or a CCB is answered retry the first
time, and the node fetches the value into a ring-side snapshot. The repeat of
the same read is answered done with the snapshot. The done answer clears the
snapshot, so a later read of the same address fetches the value again. Any
other request to the node in between also clears it, and requests to other
nodes do not. A repeat that meets a reset of the core side is answered retry,
as every request to it is until the scrub ends.

Crossings
---------

Each node has one crossing toward the core and one back. The sending end of a
crossing holds the data and inverts its toggle. The receiving end sees that
toggle through a two-stage synchronizer, takes the request while it differs
from its own toggle, and then copies it. The sending end is busy until the
copy comes back through its own synchronizer. The request crossing carries
writes, installs, field updates and read requests into the core, and the
return crossing brings the snapshot back. Later registers are added on the
core side behind these crossings, and the crossings and the ring side need no
change.

A crossing end is held while its own domain is in reset and while it sees
through a synchronizer that the far domain's logic is in reset. A held end
neither sends nor takes a request and copies the far end's synchronized
toggle, so that no difference between the toggles is left when it is released.
A request pending at a reset of either side is dropped. The toggles are
cleared only while both domains are in reset, which also settles them after
power-up.

The earlier rule cleared both ends of each crossing on a reset of either
domain. The ring end learns of a core reset through its synchronizer up to
three ring periods late. After a core reset of minimum width it could clear
its toggle when the core end had already left reset and loaded its reference,
and the core end then took the change for a new request and carried out the
held write a second time.

Resets
======

Each reset input is asynchronous, active low and held for at least 24 ns,
three ring periods, so that the ring domain's synchronizer catches a pulse on
either input in any phase. Because no scan flop of the kit has an asynchronous
reset, each domain synchronizes its own reset in a two-stage synchronizer and
uses synchronous resets behind it. The synchronized reset is pipelined by one
register stage per region (one for the top's logic in each pocket and one for
each engine) to meet 850 MHz with its fanout.

A core reset alone clears the core side of the top and of all engines. The
descriptors in the windows and buffers and the operations in flight are
dropped without commands, the CCBs are scrubbed, and the ring keeps running
and answers retry until the scrub ends. A ring reset alone clears all ring
nodes and the packets in flight, while the engines keep processing segments
with their CCBs and registers unchanged. The full outcome at the ports is in
the Sheratan-RXE interface, section "Resets". No port accepts a transfer while
the logic behind it is in reset. ``desc0_ready`` and ``desc1_ready`` are low
during a core reset, and ring words are ignored during a ring reset.

The testbench applies each reset alone in mid-traffic, including pulses of the
minimum width at several phases of both clocks, and offers a descriptor and a
ring word in the first cycle after each reset ends.

Scan and clock gating
=====================

All flops are scan flops. Synthesis maps flops to plain D flops, which are
swapped for SDFH scan flops after the floorplan. SDFH has only a QN output and
each flop inverts the chain data. The shift simulation expects the pattern
inverted once per flop.

Chains are kept per clock domain. No chain mixes ``clk_core`` and
``clk_ring``, and no lockup latch is needed. Each engine has four core chains
and one ring chain, with their ports on its ring edge. The top joins chain i
of its own flops and of each engine into top chain i, taking the engines in
ring order, so that each hop between engines is short. ``scan_in[3:0]`` and
``scan_out[3:0]`` are the core chains and ``scan_in[4]`` and ``scan_out[4]``
the ring chain. No chain ends on the first stage of a synchronizer, whose
value can be metastable in capture.

Clock gates are the kit's ICG cells behind a wrapper module, with the test
enable tied to ``scan_en`` so that gated flops shift. A group of 8 or more
registers that share a stage valid or write enable is gated. The input buffers
and the pipeline registers are the largest gated groups. SRAMs, clock gates
and synchronizers each sit behind a wrapper module.

Floorplan
=========

Each engine is an L. In its own frame the notch is the north-east corner, 35%
of the width by 40% of the height, and belongs to the top. The die holds the
engines in two columns of four around a vertical spine. The engines of rows 0
and 1 (numbered from the north) turn their notches toward the point where the
spine crosses the channel between those rows, so that the four notches form
pocket A. Rows 2 and 3 form pocket B in the same way. Engines 0, 2, 4 and 6
stand in the west column and 1, 3, 5 and 7 in the east column, which puts
group A around pocket A and group B around pocket B. The engines are placed MX
and R0 in the west column and R180 and MY in the east column, as each position
needs.

Each pocket holds its group's dispatch entries, credit counters, command merge
and event merge. Descriptor port 0 enters on the west edge and runs along the
channel between rows 0 and 1 into pocket A, and ``cmd0`` leaves along the east
half of the same channel to the east edge. Port 1 and ``cmd1`` use the channel
between rows 2 and 3 and pocket B. The spine carries each port's descriptors
to the other group and the events north, mostly on M7 over the engines, which
use only M1 to M6. A 10 um margin around the array carries the ring, the scan
hops and the spread of the descriptor pins. The ring and scan ports of the
west column face the west margin and those of the east column the east margin.
With six engines row 2 turns its notches north and forms pocket B alone on the
channel between rows 1 and 2. With seven the east place of row 3 stays empty.

Engine outline
--------------

The outline is derived from the estimate before the first synthesis of 3,000
um2 of standard cells per engine (24,000 cells at about 0.125 um2 each). The
eight macros take 4 × (16.72 × 84 + 16.72 × 42) = 8,427 um2. At 47%
utilization, counted as cells, taps and macros over the L's own area, the L
needs (3,000 + 8,427) / 0.47 = 24,313 um2. An L is its bounding box less a
notch of 0.35 × 0.40 of it, which leaves 0.86 of the box. A square box then
has a side of the square root of 24,313 / 0.86, which is 168.1 um.

The engine height and the notch height are whole numbers of row pairs (0.54
um), so that mirrored copies keep their rails on the top's rows. The width is
a whole number of sites (0.054 um).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - dimension
     - size
     - count
   * - engine height
     - 168.48 um
     - 312 row pairs
   * - engine width
     - 168.48 um
     - 3,120 sites
   * - notch height (40.1%)
     - 67.50 um
     - 125 row pairs
   * - notch width (35.0%)
     - 58.97 um
     - 1,092 sites
   * - L area
     - 24,405 um2
     -
   * - utilization at 3,000 um2 of cells
     - 46.8%
     -

Utilization must be within 3 points of 47%. Each further 1,000 um2 of cells
widens the square side by about 7 um, and the outline is corrected from the
first synthesis.

The first synthesis gives about 2,470 um2 of cells, 2,800 um2 once the flops
are counted at the size of their scan twins. With 8,427 um2 of macros and
taps at 0.43% of the area, the L needs 24,100 um2 and a square box of 167.4
um. The floorplan script computes this from the netlist and also holds the
box to the width that the macro row needs (163 um: two columns of 256x128
macros and one of 256x64 macros per pair of banks, each pair with a 16 um
channel, and a 15 um strip to the west), so area sets the size. The placed
engine measures 167.40 × 167.40 um (310 row pairs) with a notch of 58.59 ×
66.96 um (124 row pairs), and 47.8% utilization over the L (commit
f43e784, engine flow through detailed placement).

Outline bounds
--------------

The limits hold both outlines as goals on the die area. The engine's bounding
box may take at most 28,500 um2, which is its L at 47% utilization of the
placed engine. The top may take at most 270,400 um2, which is eight such
engines in four rows with 12 um channels and the 10 um margin. The engine
measures 167.40 × 167.40 um (28,023 um2) and the top 364.932 × 719.820 um
(262,686 um2), both as laid out at commit f3bedd0.

Die
---

Channels between engines are at most 12 um. With 12 um channels and the 10 um
margin the die is about 2 × 168.5 + 12 + 2 × 10 = 369 um wide and 4 × 168.5 +
3 × 12 + 2 × 10 = 730 um tall, 0.269 mm2. A pocket is 2 × 59.0 + 12 = 130 um
wide and 2 × 67.5 + 12 = 147 um tall. The two pockets, about 38,000 um2
together, are much larger than the top's own cells need, because their size
follows from the notch. They leave room for the wide buses that meet there.

The top has no horizontal signal layer over the engines. The descriptor bus
and ``cmd0`` therefore run in the channel between rows 0 and 1. They use
different halves of it, the 258 descriptor signals the west half and the 162
command signals the east half. A 12 um channel offers 250 M4 and 187 M6
tracks, 437 in all, of which the descriptor bus takes 59%.

Engine pins
-----------

Descriptor and credit pins lie on the notch's vertical edge, which faces east
into the notch. Command and event pins lie on its horizontal edge, which faces
north. Ring, scan and ``clk_ring`` pins lie on the engine's west edge.
``clk_core``, ``core_reset`` and ``engine_id`` enter on a notch edge. The
engine routes M1 to M6 and carries its supply pins on M6 straps.

The engine's power rails on its south and north edges lie half outside the
L, and the via stacks on them reach up to 23 nm beyond it. The top keeps its
spacing from those shapes as from the engine's wires near its edges.

The vertical notch edge carries 516 pins (two 257-bit descriptor inputs and
two credits). At one pin per two M4 tracks (0.096 um) they need 49.5 um of its
67.5 um. The horizontal edge carries 228 pins (161 command, 65 event and two
credit signals), which need 21.9 um of its 59.0 um at one pin per two M5
tracks.

Macros
------

The SRAM pins lie on M4 along one long edge, and a macro placed R0 or MY has
its pin edge facing east or west only. The L's edges cannot give all eight
macros a view of the compare region. The macros therefore stand in four facing
pairs of equal size, pin edge to pin edge across a shared channel that opens
toward the compare region. Each channel holds its two banks' address,
write-data and read-capture logic and room for about five hold buffers on each
SRAM input, which needs 50 ps of hold. No pin edge faces the back of another
macro, and no macro is placed in another orientation.

The compare region lies at the inner corner of the L next to the notch, where
the four banks' read data, the descriptor fields and the updated CCB meet at
the ten comparators, the option parser and the forwarding mux. Routing
congestion rather than logic depth decides timing there, which is why the
utilization is held to 47%.

Timing budgets
==============

Timing is signed off with extracted parasitics and a 5% on-chip variation
derate, early and late, on cells and nets. The SRAM macros have only a typical
view and take a 10% derate instead. Figures that rest on them are estimates.
Port budgets count from the mean clock arrival at the registers.

Top ports
---------

Each top port is registered next to its pin. The external delays leave the top
the rest of the period, less the 35 ps setup uncertainty. The minimum external
delay is 0 on all ports.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 24 26

   * - ports
     - edge
     - clock
     - external delay, in and out
     - left inside the top
   * - ``desc0_*``, ``desc1_*``
     - west
     - core
     - 530 ps
     - 611 ps
   * - ``cmd0_*``, ``cmd1_*``
     - east
     - core
     - 590 ps
     - 551 ps
   * - ``evt_*``
     - north
     - core
     - 470 ps
     - 671 ps
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - ring
     - 3.2 ns
     - 4.765 ns

Engine boundary
---------------

Each path across the engine boundary runs from a register on one side to a
register on the other across the pocket. On the top's side it is a register of
the pocket and at most about half the pocket's 130 um width of wire to the
pin. On the engine's side the beat fans out over the four entries of an input
buffer, and commands and events come from output registers that sit near the
pipeline. The engine's side takes the larger share. As a start, its ports take
an external delay of 40% of the period in and out.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - engine ports
     - clock
     - external delay, in and out
     - left inside the engine
   * - descriptors, commands, events, credits, ``core_reset``
     - core
     - 470 ps (40% of 1.176 ns)
     - 671 ps
   * - ring, ``ring_reset``
     - ring
     - 3.2 ns (40% of 8.0 ns)
     - 4.765 ns

The budget is revised from the placed top and engine, and the flat timing
across the hierarchy is the final check.

Clock crossings
---------------

Paths between ``clk_core`` and ``clk_ring`` are limited to one core period
(1.176 ns) without hold checks. The held data of a crossing is taken on a
toggle that passes a two-stage synchronizer, and the limit makes the data
settle before the toggle can be seen.

Power and IR drop
=================

M8 and M9 carry only power. The top's mesh runs M9 vertical and M8 horizontal,
and it drops through M7 onto each engine's M6 straps and into the top's own
rows. The block is fed from the chip's bump array. Each rail's bumps stand on
a 50 um grid, the VDD and VSS grids offset by 25 um in both directions. That
is one bump per rail for every 2,500 um2, about 108 per rail on the die. Each
bump is modelled as the points of the M9 straps under its 16 um pad.

The static drop limit is 3% per rail. A cell in an engine sees the drop of the
top's grid at the engine's straps plus the drop of the engine's own grid, so
the limit is shared out as 2.5% for the top and 0.5% for the engine. The
engine's grid spans less than 170 um, and its own drop is expected to be a few
tenths of a percent.

For drop analysis each ``fakeram_256x128`` draws 4.0 mW and each
``fakeram_256x64`` 2.5 mW, 26 mW per engine and 208 mW for the array. The
logic's power comes from the activity of the workload run.

Cells and threshold voltages
============================

LVT is the main flavour and carries the flops and the clock tree. SLVT is used
on critical paths only and is at most 25% of the cells.

Later changes
=============

Two functional changes follow netlist freeze: a challenge ACK (RFC 5961) with
an 8-bit per-engine budget refilled from the ring, and a ring control bit that
drops non-RST segments without a timestamp on connections that negotiated them
(RFC 7323), with an 8-bit saturating counter. They are applied to the routed
engine database as the revisions ``eco1`` (challenge ACK) and ``eco2``
(``eco1`` and the timestamp rule). The clock tree, macros, pins and top are
frozen. Each change adds or moves at most 300 cells per engine, its new flops
join existing clock leaves and scan chains, and it is proved equivalent to its
changed RTL. The base leaves the following room for them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - reserve
     - use
   * - 100 ps of setup slack on the S4 decision path
     - the challenge ACK changes the RST decision on the forwarding loop
   * - free sites for 300 cells around the S4 logic
     - cells of either change
   * - engine registers 0x20 to 0x2F
     - challenge ACK budget
   * - engine registers 0x30 to 0x3F
     - timestamp rule control bit and counter
   * - command opcode 5
     - challenge ACK command
   * - event codes 8 and 9
     - one for each change

The ring node already passes all core-side addresses from 0x10 to 0x3F to the
core side, and the top's merges pass command and event words without decoding
them. With these, neither change touches the frozen top or the ring side.

Revisions
---------

The base stays as released. Its RTL, constraints and scripts are not edited,
and make rebuilds its database from them as before. Each revision is a patch
of the engine's RTL that make applies to a copy of it, eco1's patch alone for
eco1 and eco2's on top of it for eco2. The ECO script takes eco1's changed
logic onto the routed base engine, and eco2's onto the routed eco1 engine, so
that each counts its cells against the database it starts from. The behaviour of each revision at the
ports and registers is given in the Sheratan-RXE interface, sections
"Synchronized states in eco1 and eco2" and "Challenge budget and timestamp
registers".

Both changes keep every existing register with its name, module and width.
Their new flops run on the ungated core clock, or on the clock of the updated
CCB register where they are written only with it, so they need no new clock
gate. The registers are read through the existing register read mux of the
engine.

Challenge ACK (eco1)
--------------------

The RST rule of S4 splits on two compare bits that S3 already registers,
SEG.SEQ = RCV.NXT and SEG.SEQ in the window. An acceptable RST at RCV.NXT
closes the connection as in the base, any other RST whose SEG.SEQ lies in the
window is challenged, and the rest are dropped. A SYN without RST is
challenged whatever the acceptability and PAWS bits say,
which follows RFC 5961, section 4.2 ("irrespective of the sequence number")
and puts a flood of out-of-window SYNs under the budget as well. The base's
SYN close and its RST command are gone from the synchronized states. A
challenged segment writes the CCB it found into the updated CCB register
unchanged, as a rejected segment does.

The budget is an 8-bit register in the engine's register block. S4 takes two
signals from it, budget above 0 and budget equal to 1, each decoded straight
from its flops. A challenge with a budget above 0 leaves CHALLENGE in the
decision register, together with the event CHALLENGE_LIMIT when the budget
was 1, and one with a budget of 0 leaves DROP. The event marks the budget
running out rather than each suppressed challenge, so a flood of RSTs or SYNs
sends one event for each refill and not one for each segment. The budget is decremented in
the cycle after S4 (S5) from the decision register's opcode, so no decrement
hangs on the S4 path. The next operation's S4 comes at least 4 cycles later
and sees the decremented budget.

A ring write sets the budget in the cycle in which the engine takes it. A
write in the S5 cycle of a challenge wins over the decrement. A write in the S4
cycle lands after the decision has sampled the old budget, and a flop that
records the write for one cycle holds the decrement off, so the written value
stands there too. Every outcome is then that of the write and the challenge
in one order or the other, which is the rule that the interface gives.

S5 builds CHALLENGE as it builds an ACK, and the transmit side puts its own
SND.NXT into the challenge ACK as it does for every ACK. Carrying the CCB's
SND.NXT in ``peer_ack`` instead was tried and took about 60 more cells in
synthesis, a fifth of the 300 allowed, for a value that the transmit side
holds itself. The command and its event leave in S6 with the credits spent at
admission, as every command does.

A core reset sets the budget to 255, so that challenges are answered before
firmware first writes it, and clears the write flop. Writes during a core
reset and the scrub after it are answered retry by the ring node's existing
rules, and one that is pending when the reset comes is dropped, so a refill
never lands during the reset. The ring node learns of a core reset up to three
ring cycles late, and a write that it answers done in that time is dropped
as well. A ring reset alone leaves the budget, and a
write that it drops has no effect.

The change sits on the forwarding loop, and a challenged RST forwards the CCB
it found. The next segment of the connection, admitted 4 cycles after the
RST, takes that CCB through the forwarding mux and never sees the CLOSED
state, and it sees the budget after the RST's decrement. An RST at RCV.NXT
forwards CLOSED as in the base.

Timestamp rule (eco2)
---------------------

The timestamp rule is the first test of the synchronized states in S4, ahead
of the SYN challenge and the acceptability outcome. Its inputs are TS_REQUIRED
from its flop, RST from the descriptor register, ``ts_ok`` through the
forwarding mux and ``ts_present`` from the option parser's result register,
all of them settled early in the cycle.

A drop does not hold the CCB fields in S4. Gating them would change the select
of nearly every bit of the updated CCB register, some 150 bits, and each of
them would cost the ECO a cell. The drop holds only the state field, for the
event, and turns the decision into DROP. The other fields of the updated CCB
register are left to the rules that follow, and a one-bit register beside the
decision register (``timestamp_drop``) holds off their use instead. It keeps
the write enable of the banks low in S6, so the bank sees a read in place of
the write-back, and it clears the forwarding select of the next operation, so
that an operation admitted 4 cycles later reads the bank. The bank still
holds the CCB that the dropped segment found, because any write-back before
it has landed by then. Note that the updated CCB register of a dropped
segment therefore holds fields that are never written.

TS_REQUIRED is a flop on the ungated core clock that S4 reads directly, so a
write takes effect for the segments decided after the cycle in which the
engine takes it. In S5 the register ``timestamp_drop`` increments the 8-bit
TS_DROP_COUNT, which holds at 255. S4 decodes a count of 254 from the
counter's flops and sends TS_MISSING with the drop that reaches 255, which
tells firmware that counts are being lost. An event on every drop could
instead fill the event stream under a flood that the rule is meant to absorb.
A write clears the count, and a flop that records the write for one cycle
holds off the increment of a drop decided before it, in the same way as for
the budget.

A core reset clears TS_REQUIRED, the count and the write flop. Writes during
the reset and the scrub are answered retry. A ring reset alone leaves both
registers.

Timing and cells
----------------

The changes reach only the state field of the updated CCB register and the
opcode, event and new bits beside the decision register. Each of these paths
gains at most one gate level from the compare register. In eco1 the new
inputs from the compare register are SEG.SEQ = RCV.NXT and SEG.SEQ in the
window, which reach the RST decision without passing the acceptability logic,
and the SYN rule depends on the descriptor register alone. The budget's two
signals take two gate levels from flops. In eco2 the drop condition is ready
early in the cycle and selects the state field in the last level. The new
paths into the bank write enable and the forwarding select start at
``timestamp_drop`` and take two gates. The 100 ps kept for the changes covers
several levels of about 20 ps at SS.

Static timing of the synthesized netlists without wires or clock tree, at SS,
gives these worst slacks into the endpoints that the changes reach. The
figures are estimates, and the ECO runs give the routed ones.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - endpoints
     - base
     - eco1
     - eco2
   * - state field of the updated CCB register
     - 581 ps
     - 557 ps
     - 624 ps
   * - the same from the compare register only
     - 804 ps
     - 677 ps
     - 804 ps
   * - opcode, event and ``notify`` bits of the decision register
     - 430 ps
     - 480 ps
     - 504 ps
   * - the same from the compare register only
     - 661 ps
     - 691 ps
     - 692 ps

The eco1 figure into the state field runs from the punt bit of the compare
register, which that netlist drives through one inverter with 34 loads. The
routed figure depends on which nets of the routed engine the ECO takes these
loads from, and where a load is added to such a net, the ECO must buffer it.

Synthesis of each revision with the engine's script gives the counts below.
The totals also move with the resynthesis of logic that the change does not
touch, which the ECO leaves as routed. The ECO copies only the fan-in of the
registers and macro pins whose function changed, back to nets that the start
netlist already has. That fan-in was found by comparing the nets of the two
netlists in random simulation, which can miss a rarely reached condition, so
those counts are estimates as well.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - base
     - eco1
     - eco2
   * - cells of the synthesized engine
     - 15,947
     - 15,890
     - 16,026
   * - registers
     - 4,041
     - 4,050
     - 4,061
   * - new registers against the previous revision
     -
     - 9
     - 11
   * - logic cells in the changed fan-in against the previous revision
     -
     - 103
     - 82
   * - cell area in um2
     - 2,494.1
     - 2,492.4
     - 2,506.0

The changed fan-in of eco1 covers the budget, its read path, the state field
and seven decision bits. That of eco2 covers the counter, the control bit,
the read path, ``timestamp_drop``, the forwarding select, the eight bank
write enables and three decision bits. The state field and the event bits
that eco2 also selects were not reached by the random simulation and add
about ten cells. Each revision thus adds about 100 to 120 cells, well under
the 300 allowed.

The ECO runs on the routed engines give the figures below (record "Revisions
eco1 and eco2 on the routed engine" of the run records). Each counts against
its own start, the routed base for eco1 and the routed eco1 for eco2.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - routed figure
     - base
     - eco1
     - eco2
   * - cells added, of them flops
     -
     - 133, 9
     - 154, 11
   * - cells moved
     -
     - 0
     - 0
   * - setup slack at SS, compare register to segment_update
     - 299.4 ps
     - 285.2 ps
     - 298.9 ps
   * - setup slack at SS, through the RST decision
     - 310.5 ps
     - 303.9 ps
     - 237.4 ps

Verification
============

An untimed reference model in SystemVerilog (package ``rxe_model_pkg``)
computes the command, event and new CCB of each segment and field update from
the rules of the Sheratan-RXE interface. Its self-test checks cases worked by
hand from that document.

The self-checking testbench drives ``rxe_top`` with eight engines at both
descriptor ports and the ring, and checks all command and event fields against
the model. The runs that cover a fault found in review are named in the
Sheratan-RXE design review. The workload run keeps both ports saturated with
connections spread uniformly over the engines, including runs of one
connection, and its throughput is checked against the specification's goal of
1,190 Mseg/s. It also gives the activity for the power analysis.

Protocol models
---------------

The ordering rules of the receive processing, the engine pipeline and the ring
crossings are model-checked in Murphi at the smallest size at which requests
collide. The receive model covers one connection with a peer that reorders and
repeats segments. The pipeline model covers admission spacing, bank slots,
forwarding, installs and reads cycle by cycle. The crossing model covers the
reset rule of a toggle crossing with two unrelated clocks. The models run
outside CI (``make model``, with the rumur package), and each counterexample
becomes a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - model
     - checks
     - leaves out
   * - receive
     - Delivered data is a prefix of the bytes sent, in order. The right edge
       RCV.NXT + RCV.WND moves only by an RCV_WND update. SND.UNA never passes
       SND.NXT. The connection can always progress or is closed.
     - PAWS, timestamps and options, punted states and installs, and command
       and event fields other than delivery placement. Sequence space is 16
       with windows and segments of up to 2 bytes, 2 segments in the network
       and 2 of our bytes in flight. SND.WND takes one value, so the
       replacement of SND.WL1 and SND.WL2 is present but not exercised. The
       peer sends one probe byte beyond the window at most, and old segments
       are gone before the sequence space wraps onto them.
   * - pipeline
     - Every operation reads the version of its CCB that the previous
       operation on its connection wrote. An install or CCB read never meets
       a pending write-back. A bank port has at most one access a cycle. No
       request waits more than 13 cycles in the scaled model.
     - The CCB contents (a version counter stands for them), output credits,
       two-beat descriptors and register accesses. Input buffers hold one
       beat, 3 connections share 2 banks, the scrub takes 2 cycles, ring
       requests come at least 8 cycles apart, and a reset lasts one cycle.
   * - crossing
     - No request is seen that was not sent, and none is answered done that
       was not carried out, for the engine's node and the top's.
     - The read-back crossing, packet framing and retry answers. Held data is
       one validity bit. Each ring edge has 6 or 7 core edges, the scrub 16,
       and a reset pulse 3 ring edges, the first of which may be missed.

The first runs found four faults, all fixed in the interface and the RTL: a
repeated SYN-ACK with payload closed the connection, a FIN at the right edge
moved the edge, a minimum core reset let the core end take a cleared toggle
as a request, and a ring reset at the core's answer let the ring end answer
its next request at once. The receive model then passed with 1,629,229
states, the pipeline model with 1,077,541 and the crossing model with
11,084,709.

RTL freeze
----------

The RTL is frozen at commit 316a307, the last change to ``rtl/``, and both
levels and both revisions are laid out from it. From freeze on, CI runs the
coverage check beside the bench and the mutants, and an RTL change needs a
reason from a report, a review or a failing test, given in its commit
message.
