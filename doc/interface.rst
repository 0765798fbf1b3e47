=======================
Sheratan-RXE interface
=======================

Sheratan-RXE takes TCP segment descriptors from the parser and connection
lookup of two 400G ports, checks every segment against its connection control
block (CCB), updates the CCB, and sends one command per segment to the DMA and
transmit side. Firmware reaches the CCBs and the registers over a 32-bit
register ring. This document gives everything that is visible at the ports of
``rxe_top`` and of the hardened engine ``rxe_engine``. The field layouts are
also written as packed types in ``rtl/rxe_pkg.sv``. Sequence arithmetic is
modulo 2^32 throughout, and ``a < b`` on sequence numbers means that
``a - b`` is negative as a signed 32-bit number. When two numbers are
exactly 2^31 apart, the outcome of a compare between them is free.

The engine is delivered in three revisions. The base is the design as
released. Revision eco1 adds the challenge ACK of RFC 5961, and revision eco2
adds the timestamp rule of RFC 7323 to eco1. Everything in this document holds
for all three revisions unless a passage names the revisions it belongs to.
The revisions differ only inside the engine's core side, so the top, the
ports, the ring and the formats are the same in all three.

Top ports
=========

Every top port is registered next to its pin. The handshakes are valid/ready:
a transfer happens in a cycle in which both are high, and valid, once raised,
is held with its data until the transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 125 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, at least 24 ns
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low, at least 24 ns
   * - ``desc0_valid``, ``desc0_ready``, ``desc0_data``
     - in, out, in
     - 1, 1, 256
     - ``clk_core``
     - descriptors of port 0
   * - ``desc1_valid``, ``desc1_ready``, ``desc1_data``
     - in, out, in
     - 1, 1, 256
     - ``clk_core``
     - descriptors of port 1
   * - ``cmd0_valid``, ``cmd0_ready``, ``cmd0_data``
     - out, in, out
     - 1, 1, 160
     - ``clk_core``
     - commands of engine group A
   * - ``cmd1_valid``, ``cmd1_ready``, ``cmd1_data``
     - out, in, out
     - 1, 1, 160
     - ``clk_core``
     - commands of engine group B
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - out, in, out
     - 1, 1, 64
     - ``clk_core``
     - events to firmware
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_last``, ``ring_in_data``
     - in
     - 1, 1, 1, 32
     - ``clk_ring``
     - ring words from firmware
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_last``, ``ring_out_data``
     - out
     - 1, 1, 1, 32
     - ``clk_ring``
     - ring words back to firmware
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     -
     - scan chains 0 to 3 on ``clk_core``, chain 4 on ``clk_ring``

``NUM_ENGINES`` is the one parameter of ``rxe_top`` and is 8. Engines 0 to 3
form group A and send their commands on ``cmd0``. Engines 4 to 7 form group B
and use ``cmd1``. With fewer engines, group A is engines 0 to 3 and group B
the rest.

The ring has no ready signal. A ring word is taken in every cycle in which
``ring_in_valid`` is high. In RTL the scan outputs are driven low. The chains
are stitched in the layout. Scan shift leaves every flop undefined, so both
resets follow it, as at power-up.

Descriptor
==========

A descriptor is one beat, or two beats when the segment has more than 15
option bytes. The parser removes every NOP option and every SACK option
(kinds 1 and 5) from the option area, keeps the order of the rest, and gives
their byte count as ``opt_len``. The remaining bytes are carried from byte 0
on. The second beat, the extension beat, follows the first on the same port
with nothing between them, and carries option bytes 15 to 39.

First beat:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - field
     - bits
     - meaning
   * - ``slot``
     - [9:0]
     - connection slot inside the engine
   * - ``engine``
     - [12:10]
     - engine index from connection lookup
   * - ``seq``
     - [44:13]
     - SEG.SEQ
   * - ``ack``
     - [76:45]
     - SEG.ACK
   * - ``wnd``
     - [92:77]
     - SEG.WND as received
   * - ``flags``
     - [100:93]
     - FIN 93, SYN 94, RST 95, PSH 96, ACK 97, URG 98, ECE 99, CWR 100
   * - ``pay_len``
     - [116:101]
     - payload bytes
   * - ``opt_len``
     - [122:117]
     - option bytes after NOP and SACK removal, 0 to 40
   * - ``opt``
     - [242:123]
     - option bytes 0 to 14, byte i at bits [123+8i+7:123+8i]
   * - ``tag``
     - [254:243]
     - packet buffer tag, returned in the command or event
   * - ``ext``
     - [255]
     - 0 in a first beat

Extension beat: bits [199:0] hold option bytes 15 to 39 (byte 15+i at bits
[8i+7:8i]), bits [254:200] are zero and bit 255 (``ext``) is 1. An extension
beat follows a first beat with ``opt_len`` above 15 and no other.

SEG.LEN is ``pay_len`` plus one for SYN plus one for FIN. The parser sends only
segments that passed its length and checksum checks.

Option parsing
--------------

The engine walks the option bytes from byte 0 as kind and length pairs, up to
``opt_len`` bytes (40 when ``opt_len`` is above 40) and at most 8 options,
each kind 1 and unknown kind counting as one. Kind 0 ends the walk and is not
counted. Kind 1 takes one byte. Every other kind takes the number of bytes in its length byte. A length
below 2, or one that runs past ``opt_len``, ends the walk, and the options
before it stand. The first option of each kind counts, and only with its
exact length. A first option of a known kind with another length is skipped
by its length and hides later options of that kind:

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 56

   * - option
     - kind
     - length
     - result
   * - MSS
     - 2
     - 4
     - ``mss`` from bytes 2 and 3, big-endian
   * - window scale
     - 3
     - 3
     - ``ws`` from byte 2, taken as 14 when above 14
   * - SACK permitted
     - 4
     - 2
     - ``sack_permitted``
   * - timestamps
     - 8
     - 10
     - ``ts_present``, TSval from bytes 2 to 5, big-endian

Other kinds, such as TCP-MD5 (19), are skipped by their length. A Linux SYN-ACK
therefore gives MSS, SACK permitted, timestamps and window scale, in 19 bytes
and two beats. An MD5 segment with timestamps has 28 bytes and two beats. An
ACK with timestamps and SACK blocks has 10 bytes and one beat.

Connection control block
========================

Each engine holds 1,024 CCBs. ``slot[1:0]`` selects one of four banks and
``slot[9:2]`` the word in it. A CCB is 192 bits: a 128-bit word and a 64-bit
word. CCB words over the ring are numbered 0 to 5.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - field
     - width
     - ring word, bits
     - meaning
   * - ``rcv_nxt``
     - 32
     - 0, [31:0]
     - RCV.NXT
   * - ``snd_una``
     - 32
     - 1, [31:0]
     - SND.UNA
   * - ``snd_nxt``
     - 32
     - 2, [31:0]
     - SND.NXT, including a FIN that was sent
   * - ``ts_recent``
     - 32
     - 3, [31:0]
     - TS.Recent
   * - ``rcv_wnd``
     - 30
     - 4, [29:0]
     - RCV.WND in bytes
   * - ``rcv_scale``
     - 4
     - 4, [33:30]
     - receive window shift (Rcv.Wind.Shift)
   * - ``snd_wnd``
     - 16
     - 4 and 5, [49:34]
     - SND.WND in the peer's scaled units
   * - ``snd_scale``
     - 4
     - 5, [53:50]
     - send window shift (Snd.Wind.Shift)
   * - ``state``
     - 4
     - 5, [57:54]
     - connection state, codes below
   * - ``ts_epoch``
     - 3
     - 5, [60:58]
     - timestamp epoch of the last TS.Recent update
   * - ``ws_ok``
     - 1
     - 5, [61]
     - window scaling in use (offered, and agreed after SYN-SENT)
   * - ``sack_ok``
     - 1
     - 5, [62]
     - SACK permitted (offered, and agreed after SYN-SENT)
   * - ``ts_ok``
     - 1
     - 5, [63]
     - timestamps in use (offered, and agreed after SYN-SENT)

Bits [63:0] of the 64-bit word are ring words 4 (bits [31:0]) and 5 (bits
[63:32]). RCV.WND is kept in bytes, so accepting data moves RCV.NXT forward and
shrinks RCV.WND by as much, and the right edge RCV.NXT + RCV.WND moves only by a
field update.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - code
     - state
     - handled by the engine
   * - 0
     - CLOSED
     - punted to firmware
   * - 1
     - LISTEN
     - punted to firmware
   * - 2
     - SYN-SENT
     - SYN-ACK, RST and unacceptable ACKs
   * - 3
     - SYN-RECEIVED
     - the ACK of our SYN
   * - 4 to 10
     - ESTABLISHED, FIN-WAIT-1, FIN-WAIT-2, CLOSE-WAIT, CLOSING, LAST-ACK,
       TIME-WAIT
     - full receive processing
   * - 11 to 15
     - unused
     - punted to firmware

The timestamp epoch E is an engine register that firmware advances about every
8 days. TS.Recent is valid while ``(E - ts_epoch) mod 8`` is below 3, so a
connection idle for 16 to 24 days is no longer held to PAWS (RFC 7323,
section 5.5).

Segment processing
==================

The rules are applied in the order given. Every segment gives exactly one
command, except a punted one, which gives an event alone. The values after the
segment (marked ') fill the command.

Punt
----

In states 0, 1 and 11 to 15, and for a SYN without ACK in SYN-SENT
(simultaneous open), the CCB is unchanged, no command is sent, and a PUNT
event carries the segment's tag. Firmware then owns the packet buffer.

SYN-SENT
--------

The ACK is acceptable when ACK is set and SND.UNA < SEG.ACK =< SND.NXT.

1. ACK set and not acceptable: a RST segment is dropped (DROP). Any other
   gives RST with sequence SEG.ACK.
2. RST set: with an acceptable ACK the state becomes CLOSED, with a DROP
   command and a PEER_RESET event. Without ACK, DROP.
3. SYN with an acceptable ACK: RCV.NXT' = SEG.SEQ + 1 and SND.UNA' = SEG.ACK,
   and the state becomes ESTABLISHED. Window scaling stays in use only if
   ``ws_ok`` was set and the segment has a window scale option. Then
   ``snd_scale'`` is ``ws``. Otherwise both shifts and ``ws_ok'`` become 0.
   ``sack_ok'`` and ``ts_ok'`` are the CCB's flags ANDed with the options seen.
   With ``ts_ok'``, TS.Recent' is TSval and ``ts_epoch'`` is E. SND.WND' is
   SEG.WND shifted right by ``snd_scale'``, since a SYN's window is never
   scaled. Payload and FIN in the SYN-ACK are ignored. The command is ACK and
   the event ESTABLISHED.
4. Anything else: DROP.

Synchronized states
-------------------

These rules hold for SYN-RECEIVED and states 4 to 10.

1. Acceptability. With ``d = SEG.SEQ - RCV.NXT`` and
   ``e = SEG.SEQ + SEG.LEN - 1 - RCV.NXT``, both unsigned: if SEG.LEN is 0 the
   segment is acceptable when RCV.WND is 0 and d is 0, or RCV.WND is above 0 and
   d < RCV.WND. If SEG.LEN is above 0 it is acceptable when RCV.WND is above 0
   and d < RCV.WND or e < RCV.WND.
2. PAWS. When ``ts_ok``, the segment has timestamps, RST is clear, TS.Recent is
   valid and TSval < TS.Recent, the segment fails PAWS.
3. A segment that is not acceptable, or fails PAWS, is dropped. With RST set
   the command is DROP, otherwise ACK. The CCB is unchanged.
4. RST: the state becomes CLOSED. The command is DROP and the event
   PEER_RESET.
5. SYN. When the SYN itself lies in the window (d < RCV.WND) the state becomes
   CLOSED. The command is RST, with sequence SEG.ACK if ACK is set and SND.NXT
   otherwise, and acknowledgement SEG.SEQ + SEG.LEN. The event is SYN_RESET.
   A SYN below RCV.NXT is a repeat of one already taken, for example a
   SYN-ACK that carried payload: the command is ACK and the CCB is unchanged.
6. ACK clear: DROP.
7. SYN-RECEIVED: if SND.UNA < SEG.ACK =< SND.NXT the state becomes ESTABLISHED,
   an ESTABLISHED event is sent, and processing goes on in ESTABLISHED. Otherwise
   the command is RST with sequence SEG.ACK and the CCB is unchanged.
8. ACK. With ``SEG.ACK > SND.NXT`` the command is ACK, nothing else changes
   and the rules below are skipped.
   With ``SND.UNA < SEG.ACK``, SND.UNA' = SEG.ACK. SND.WND' = SEG.WND when
   ``SND.UNA < SEG.ACK``, or when SEG.ACK = SND.UNA and SEG.SEQ = RCV.NXT. This
   replaces SND.WL1 and SND.WL2, which the CCB has no room for: an
   out-of-order segment moves the window only with a new ACK. It differs from
   RFC 9293 when segments are reordered. A segment with SEQ 1,100 and WND 8,000
   that arrives before one with SEQ 1,000 and WND 0, both with the same ACK,
   leaves SND.WND at 0, where RFC 9293 leaves 8,000. The transmit side's
   window probe recovers. ``peer_update`` is set when either rule applied,
   even if the value written is the old one.
9. Our FIN is acknowledged when SEG.ACK = SND.NXT after rule 8. Then
   FIN-WAIT-1 becomes FIN-WAIT-2, CLOSING becomes TIME-WAIT and LAST-ACK becomes
   CLOSED.
10. TS.Recent. When ``ts_ok``, the segment has timestamps, SEG.SEQ =< RCV.NXT,
    and TSval >= TS.Recent or TS.Recent is not valid, TS.Recent' = TSval and
    ``ts_epoch'`` = E.
11. Data, in ESTABLISHED, FIN-WAIT-1 and FIN-WAIT-2 only, when ``pay_len`` is
    above 0. With ``n = SEG.SEQ + pay_len - RCV.NXT`` as a signed number: if
    SEG.SEQ =< RCV.NXT and 0 < n =< RCV.WND the data is accepted, RCV.NXT' =
    SEG.SEQ + pay_len and RCV.WND' = RCV.WND - n. The whole payload is
    delivered, its first byte at sequence ACK' - pay_len - FIN', and bytes
    before the old RCV.NXT are written again with the same data. Otherwise the
    data is not delivered: it is out of order, a duplicate, or runs past the
    window. Out-of-order data is not kept, and the duplicate ACK makes the peer
    send it again.
12. FIN, when set. In ESTABLISHED, FIN-WAIT-1 and FIN-WAIT-2 the FIN is taken
    when SEG.SEQ + pay_len equals RCV.NXT after rule 11 and RCV.WND after rule 11
    is above 0, since the FIN takes one sequence number of the window. Then
    RCV.NXT' grows by one, RCV.WND' shrinks by one, and ESTABLISHED becomes
    CLOSE-WAIT, FIN-WAIT-1 becomes CLOSING and FIN-WAIT-2 becomes TIME-WAIT. A
    FIN in FIN-WAIT-1 whose segment also acknowledges our FIN leads to
    TIME-WAIT. In the other states a FIN changes nothing.
13. Command: DELIVER when data was accepted, else ACK when the segment has
    payload or FIN, else UPDATE. ``fin`` is set when rule 12 took the FIN.
14. Event: ESTABLISHED from rule 7 if any, else STATE when the state changed.

Synchronized states in eco1 and eco2
------------------------------------

Revision eco1 changes the RST and SYN rules of the synchronized states as
RFC 5961, sections 3 and 4, asks. Revision eco2 keeps these changes and puts
a timestamp rule (RFC 7323, section 3.2) ahead of all the rules. In these
revisions the rules of the synchronized states apply in this order:

- Rule T, eco2 only. While TS_REQUIRED is set, a segment with RST clear on a
  CCB with ``ts_ok`` set and without a timestamp option (``ts_present``
  clear, section "Option parsing", which also holds for a first timestamp
  option of a length other than 10) is dropped. The rule holds in
  SYN-RECEIVED as in the other synchronized states. The command is DROP and the CCB
  is unchanged. TS_DROP_COUNT grows by one unless it is 255, and the drop that
  brings it to 255 sends the event TS_MISSING. The rule comes before
  acceptability and before rule S, so a SYN without a timestamp on such a
  connection is dropped and counted, is not challenged, and spends no budget.
- Rules 1 and 2, acceptability and PAWS, as in the base.
- Rule S, eco1 and eco2. A SYN with RST clear is challenged, whatever its
  sequence number and whether or not it is acceptable or fails PAWS.
- Rule 3 as in the base. A segment that is not acceptable, or fails PAWS, is
  dropped, with the command DROP when RST is set and ACK otherwise. No SYN
  without RST reaches this rule.
- Rule 4, RST. When SEG.SEQ = RCV.NXT the state becomes CLOSED, the command
  is DROP and the event PEER_RESET, as in the base. Otherwise the RST is
  challenged when SEG.SEQ lies in the window (d < RCV.WND, with d as in rule
  1), and dropped with the command DROP when it does not, as RFC 5961,
  section 3.2 asks. Such an RST passed rule 3 only because SEG.LEN is above 0
  and the segment ends inside the window.
- Rule 5 is not applied. A SYN without RST was challenged by rule S, and a SYN
  with RST is an RST to rules 3 and 4.
- Rules 6 to 14 as in the base.

A challenged segment leaves its CCB unchanged. When CHALLENGE_BUDGET is above
0, the command is CHALLENGE and the budget falls by one. When the budget was 1,
so that this challenge takes its last unit, the event CHALLENGE_LIMIT is sent
with the command. When the budget is 0, the command is DROP and no event is
sent. SEG_COUNT counts every segment as before, and DROP_COUNT counts every
DROP command, those of rule T and of an empty budget included.

The rules see the registers as they are when the segment is decided. Section
"Challenge budget and timestamp registers" gives the outcome when a register
write meets a segment. The next segment of the same connection sees the CCB
that a challenged or dropped segment left, which is the CCB that segment
found, so a challenged RST never leaves a closed connection behind it, however
closely the next segment follows.

RST and SYN handling in SYN-SENT, the punt rule and field updates are the same
in all three revisions.

Engine registers and field updates
----------------------------------

A field update from the ring is admitted like a segment and passes the same
read, forwarding and write-back, so it takes effect in order with the
segments around it. It gives no command and no event, but it is admitted only
with a command and an event credit at hand, like a segment, so it waits while
the outputs are held.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - kind
     - effect
   * - SND_NXT (0)
     - SND.NXT' = value. With ``fin``, ESTABLISHED becomes FIN-WAIT-1 and
       CLOSE-WAIT becomes LAST-ACK.
   * - RCV_WND (1)
     - RCV.WND' = RCV.WND + value, held at 2^30 - 1.

An RCV_WND update adds to the window, so firmware that loses the answer to one,
at a ring reset for example, reads the CCB before it sends the update again.

Commands
========

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - field
     - bits
     - meaning
   * - ``opcode``
     - [2:0]
     - 1 DELIVER, 2 ACK, 3 UPDATE, 4 RST, 5 CHALLENGE (eco1 and eco2, never
       sent by the base), 6 DROP; 0 and 7 are never sent
   * - ``engine``
     - [5:3]
     - engine index, the engine's own ``engine_id``
   * - ``slot``
     - [15:6]
     - connection slot
   * - ``tag``
     - [27:16]
     - the descriptor's tag; the buffer is free once the command is done
   * - ``fin``
     - [28]
     - the peer's FIN was taken
   * - ``psh``
     - [29]
     - the segment's PSH with DELIVER, 0 in every other command
   * - ``ts_valid``
     - [30]
     - ``ts_ok'``: echo ``tsecr``
   * - ``peer_update``
     - [31]
     - SND.UNA or SND.WND was written (rule 8 of the synchronized states, or
       SYN-SENT rule 3)
   * - ``ack_no``
     - [63:32]
     - RCV.NXT'; with RST, the acknowledgement number
   * - ``window``
     - [79:64]
     - RCV.WND' shifted right by ``rcv_scale'``, held at 65,535
   * - ``tsecr``
     - [111:80]
     - TS.Recent'
   * - ``peer_ack``
     - [143:112]
     - SND.UNA'; with RST, the sequence number
   * - ``peer_wnd``
     - [159:144]
     - SND.WND' in scaled units

DELIVER asks the DMA to place the tag's payload at sequence
``ack_no - pay_len - fin`` and then passes to the transmit side, which
acknowledges by its own policy. ACK asks for an acknowledgement now. UPDATE
tells the transmit side the new SND.UNA and SND.WND, and counts duplicate
ACKs. RST asks for ``<SEQ=peer_ack><ACK=ack_no><CTL=RST,ACK>``, and every RST
command has ``ack_no`` = SEG.SEQ + SEG.LEN of the segment that caused it. DROP only frees
the buffer. A RST command has ``window``, ``tsecr``, ``peer_wnd`` and the
flags at 0. A DROP has every field after ``tag`` at 0.

CHALLENGE, in eco1 and eco2, asks for a challenge ACK now. The transmit side
sends it as ``<SEQ=SND.NXT><ACK=ack_no><CTL=ACK>`` with its own SND.NXT, as it
does for ACK. Its fields are filled as in an ACK command, and since the CCB is
unchanged, ``ack_no`` is RCV.NXT and ``peer_ack`` is SND.UNA. ``fin``, ``psh``
and ``peer_update`` are 0. Only the opcode tells a challenge from an ACK.

Events
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - field
     - bits
     - meaning
   * - ``code``
     - [3:0]
     - event code
   * - ``engine``
     - [6:4]
     - engine index
   * - ``slot``
     - [16:7]
     - connection slot
   * - ``state``
     - [20:17]
     - state after the segment
   * - ``tag``
     - [32:21]
     - the descriptor's tag
   * - ``info``
     - [63:33]
     - by code, below; 0 where nothing is given

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - name
     - meaning and ``info``
   * - 1
     - ESTABLISHED
     - the connection reached ESTABLISHED. ``info[15:0]`` MSS (0 if absent),
       ``info[19:16]`` ``snd_scale'``, ``info[20]`` ``ws_ok'``, ``info[21]``
       ``sack_ok'``, ``info[22]`` ``ts_ok'``
   * - 2
     - PEER_RESET
     - the peer reset the connection
   * - 3
     - SYN_RESET
     - a SYN in a synchronized state closed the connection and a RST was sent
   * - 4
     - STATE
     - the state changed; ``state`` gives the new one
   * - 5
     - PUNT
     - firmware takes the segment and its buffer; ``info[30:0]`` is
       SEG.SEQ[30:0], and ``state`` is the unchanged state
   * - 6
     - BAD_ENGINE
     - a descriptor named an engine not below ``NUM_ENGINES`` and was dropped;
       ``engine`` and ``slot`` are the descriptor's, ``info[0]`` is the port,
       and ``state`` is 0
   * - 8
     - CHALLENGE_LIMIT
     - eco1 and eco2: a challenge took the last unit of CHALLENGE_BUDGET. It
       is sent with that segment's CHALLENGE command. ``state`` is the
       unchanged state, and ``info`` is 0
   * - 9
     - TS_MISSING
     - eco2: a drop by the timestamp rule brought TS_DROP_COUNT to 255. It is
       sent with that segment's DROP command. ``state`` is the unchanged
       state, and ``info`` is 0
   * - 0, 7, 10 to 15
     - never sent
     - codes 8 and 9 are never sent by the base, 9 is never sent by eco1,
       and 3 (SYN_RESET) is never sent by eco1 and eco2

Dispatch and merge
==================

Each descriptor port has a window of 8 descriptors. A descriptor and its
extension beat count as one. In each cycle the port sends the oldest
descriptor in its window whose engine has a credit for the port and that has
no older descriptor for the same engine in the window, so descriptors keep
their order per engine and per port. An engine holds 4 beats for each port
and returns a credit for each beat that it admits. A two-beat descriptor needs
two credits.

An engine admits at most one operation every 4 cycles and never exactly 5
cycles after the previous one. Between its ports and the field updates of its
ring node it chooses a waiting field update first, then the ports in turn.
Segments of one port to one engine are processed in arrival order. Segments
of one connection that arrive on both ports are processed in the order in
which the engine admits them, which is free. Two operations on one connection
are always processed one after the other, each seeing the CCB that the other
left.

``cmd0`` carries the commands of group A and ``cmd1`` those of group B. Each
merges its engines round-robin, one command a cycle, so the commands of one
connection keep their order. The event port merges all engines and the top's
own BAD_ENGINE events round-robin. When ``cmd0``, ``cmd1`` or ``evt`` is held
not ready, the engines stop admitting once their command and event buffers in
the top are full, their input buffers then fill, and ``desc0_ready`` and
``desc1_ready`` fall. No command or event is lost. How many descriptors a
port takes before its ready falls is free.

A descriptor whose engine index is not below ``NUM_ENGINES`` is dropped at the
port register with its extension beat. The port counts it in
BAD_ENGINE_COUNT and sends a BAD_ENGINE event; when that event cannot be
queued, the count still grows and the event is lost. Each port holds one
BAD_ENGINE event until the event merge takes it, and an event that finds it
occupied is lost.

Unloaded latency
----------------

An engine is idle when its input buffers are empty, no operation waits for
admission, and its previous admission was at least 4 cycles ago. A descriptor
that reaches an idle engine is admitted in the next cycle, or one later when
that cycle would be exactly 5 after the previous admission. Its
command leaves the engine 8 or 9 cycles after the descriptor reached it.

Unloaded latency at the top
---------------------------

The figures below hold with empty windows and buffers, every credit at hand
and the outputs ready. A descriptor whose first beat is taken at ``desc0`` or
``desc1`` in cycle t is presented to its engine in cycle t + 4 when the engine
belongs to the port's own group (port 0 with group A, port 1 with group B),
and in cycle t + 5 when it crosses the spine to the other group. The cycles
are spent in the port register, the window, the choice register and the
dispatch register, and across the spine in one more register. An extension
beat that is taken in cycle t + 1 reaches the engine one cycle after its first
beat. A later extension beat holds the descriptor in the window until it
arrives.

A command that an engine raises on ``cmd_valid`` in cycle c is presented on
``cmd0`` or ``cmd1`` in cycle c + 3, after the command buffer, the merge
register and the port register. Together with the engine's 8 or 9 cycles, a
descriptor taken in cycle t gives its command at the top pins in cycle t + 15
or t + 16 when its engine is in the port's own group, and in cycle t + 16 or
t + 17 across the spine. An event that an engine of group A raises in cycle c
is presented on ``evt`` in cycle c + 4, and one of group B in cycle c + 5.

Register ring
=============

The ring carries packets of 32-bit words. A packet is a header, its data words
and a trailer. ``first`` marks the header and ``last`` the trailer. The ring
passes the top's node, then the engines in the order 0, 2, 4, 6, 7, 5, 3, 1,
and returns to firmware. Each node passes every word on one cycle later. The
addressed node fills the read data into the data words and writes the status
into the trailer. Firmware sends every word of a packet in consecutive cycles
and sets the trailer's status to 0.

Header: ``node`` in bits [31:28] (0 is the top, 1 + i is engine i), ``op`` in
bits [27:25], bits [24:20] zero, and ``address`` in bits [19:0]. For CCB
operations the address is the slot.

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 60

   * - op
     - name
     - data words
     - effect
   * - 0
     - REG_READ
     - 1
     - the node writes the register into the data word
   * - 1
     - REG_WRITE
     - 1
     - the data word is written into the register
   * - 2
     - CCB_INSTALL
     - 6
     - the CCB of the slot is replaced by ring words 0 to 5
   * - 3
     - CCB_READ
     - 6
     - the node writes the CCB of the slot into the data words
   * - 4
     - FIELD_UPDATE
     - 2
     - word 0: bit 0 the kind, bit 1 ``fin``; word 1: the value

Trailer status in bits [1:0]: 0 untouched (no node has that number), 1 done, 2
retry, 3 error (an unknown op or address, or a wrong packet length). A packet
with retry had no effect, its data words carry no meaning, and it is sent
again by firmware. A CCB operation to the top's node, or to a slot above 1023,
is answered error.

A node collects a whole packet in ring-side registers before anything
crosses to the core. It answers retry while its crossing is busy with an
earlier request, while its core side is in reset or scrubbing the CCBs, and
while a field update waits for admission. A write, install or field update
answered done is carried out, unless a reset of either domain comes before
the core takes it. The core takes a field update only when it admits it, so a
ring reset can still drop one that waits for admission. A read of a
core-side register or a CCB is answered retry the first time, and the node
fetches the value into a ring-side snapshot. A repeat of the same read finds
the snapshot and is answered done with the data. The done answer clears the
snapshot, so a later read of the same address fetches the value again. Any
other request to the node in between also clears it, and requests to other
nodes do not.

An install or a CCB read waits in the core until no operation of its
connection lies between its bank read and its write-back. While it waits, the
engine admits no descriptor of that connection, which holds its port's queue.
It is then carried out in a free bank cycle. So an install or CCB read falls
between two segments of the connection, and a read never sees a CCB with a
write-back pending.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 8 46

   * - node
     - address
     - name
     - access
     - meaning
   * - all
     - 0x00000
     - STATUS
     - RO, ring side
     - bit 0 core ready: the core side is out of reset and, in an engine, has
       scrubbed its CCBs. Bit 1 crossing busy: from the done answer of a
       request until the core has carried it out, or for a read until the
       snapshot is back. A descriptor offered after STATUS shows bit 1
       clear sees every request answered done before.
   * - all
     - 0x00001
     - ID
     - RO, ring side
     - bits [3:0] node number; at the top, bits [7:4] ``NUM_ENGINES``
   * - engine
     - 0x00010
     - TS_EPOCH
     - RW, core side
     - bits [2:0] timestamp epoch E
   * - engine
     - 0x00011
     - SEG_COUNT
     - RO, core side
     - segments processed, punted ones included, counted as each completes;
       wrapping
   * - engine
     - 0x00012
     - DROP_COUNT
     - RO, core side
     - DROP commands sent, wrapping
   * - engine
     - 0x00020
     - CHALLENGE_BUDGET
     - RW, core side
     - eco1 and eco2: bits [7:0] the challenges left; reserved in the base
   * - engine
     - 0x00021 to 0x0002F
     - reserved
     -
     -
   * - engine
     - 0x00030
     - TS_CONTROL
     - RW, core side
     - eco2: bit 0 TS_REQUIRED, which turns on the timestamp rule; reserved
       in the base and eco1
   * - engine
     - 0x00031
     - TS_DROP_COUNT
     - RW, core side
     - eco2: bits [7:0] segments dropped by the timestamp rule, held at 255;
       a write clears it; reserved in the base and eco1
   * - engine
     - 0x00032 to 0x0003F
     - reserved
     -
     -
   * - top
     - 0x00010
     - BAD_ENGINE_COUNT0
     - RO, core side
     - descriptors of port 0 dropped for their engine index, wrapping
   * - top
     - 0x00011
     - BAD_ENGINE_COUNT1
     - RO, core side
     - the same for port 1
   * - top
     - 0x00012 to 0x0003F
     - reserved
     -
     -

Core-side addresses 0x00010 to 0x0003F are all passed to the core side.
There, writes to read-only and reserved registers are ignored and reads of
reserved registers return 0, both answered done, so later registers need no
change to the ring node. Any other address, and a write to STATUS or ID, is
answered error.

Challenge budget and timestamp registers
----------------------------------------

These registers exist in the revisions named in the table above. In a
revision without them their addresses are reserved.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - register
     - value after a core reset
     - read
     - write
   * - CHALLENGE_BUDGET
     - 255
     - bits [7:0] the budget, bits [31:8] 0
     - bits [7:0] of the data word become the budget, and bits [31:8] are
       ignored
   * - TS_CONTROL
     - 0
     - bit 0 TS_REQUIRED, bits [31:1] 0
     - bit 0 of the data word becomes TS_REQUIRED, and bits [31:1] are
       ignored
   * - TS_DROP_COUNT
     - 0
     - bits [7:0] the count, bits [31:8] 0
     - the count becomes 0, whatever the data word holds

Firmware refills the budget by writing it, typically at a fixed interval. The
budget only falls by challenges and the count only grows by drops of the
timestamp rule, as section "Synchronized states in eco1 and eco2" gives.
Neither wraps: a budget of 0 sends no challenge, and a count of 255 stays at
255 until it is written.

A segment is decided in one core cycle, and it sees each of these registers as
it was at the start of that cycle. A write is carried out in one core cycle
some time after the ring node answered it done. A write carried out before the
segment's decision cycle is seen by the segment. A write carried out in its
decision cycle or later is not seen, and the written value then stands: the
segment's challenge or drop does not take a unit from a budget written in the
meantime, and does not count into a count cleared in the meantime. The outcome
is therefore always that of the write and the segment carried out one after
the other, in either order. For a write of W to CHALLENGE_BUDGET that meets a
challenged segment while the budget is B:

.. list-table::
   :header-rows: 1
   :widths: 24 28 24 24

   * - order
     - command
     - CHALLENGE_LIMIT
     - budget afterwards
   * - write first
     - CHALLENGE if W > 0, else DROP
     - when W = 1
     - W - 1 if W > 0, else 0
   * - segment first
     - CHALLENGE if B > 0, else DROP
     - when B = 1
     - W

A drop by the timestamp rule that meets a write of TS_DROP_COUNT leaves the
count at 1 when the write comes first. When the drop comes first it leaves
the count at 0, and it sends TS_MISSING if the count was 254. A write of
TS_CONTROL takes effect for the segments decided after it. Which order a write
takes against a segment in flight is free. A segment whose descriptor is
offered after a read of the register has returned the written value comes
after the write, and a segment whose command was at ``cmd0`` or ``cmd1``
before the write's header was sent comes before it. Field updates, punted
segments and segments in SYN-SENT neither use nor change these registers.

Resets
======

Each reset input is asynchronous, active low, and must be held for at least 24
ns, three ring periods. Each domain synchronizes its own reset and uses
synchronous resets behind it. Every crossing end is held while its own domain
is in reset and while it sees, through a synchronizer, that the far domain's
logic is in reset. A held end neither sends nor takes a request, and its
reference toggle follows the far end's synchronized toggle, so no difference
is left when it is released. Its own toggle is kept, since two held ends that
copied each other could pass an edge back and forth. A request pending at a
reset of either domain is dropped. The toggles are cleared only while both
domains are in reset. The engine's core end also stays held until the CCB
scrub after a core reset has ended, the top's core end for two core cycles
after its reset ends, and the ring end of every node for two ring cycles after
its own or the core's reset ends, during which it answers retry to every
request but a read of STATUS or ID. A request that the top's node answered
done just as a core reset began can still be carried out once after it. The
top's core-side registers are read-only, so this changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - core alone
     - The core side of the top and every engine resets. Descriptors in the
       windows and buffers and operations in flight are lost, without
       commands or events. ``desc0_ready`` and ``desc1_ready`` are low, and
       ``cmd0_valid``, ``cmd1_valid`` and ``evt_valid`` are low, until the
       reset ends. Every CCB is then scrubbed to zero (CLOSED) in 256 cycles,
       while descriptors are buffered but not admitted. Core-side registers
       and counters return to 0, except CHALLENGE_BUDGET in eco1 and eco2,
       which returns to 255. The ring keeps running: requests to a core
       side answer retry and STATUS bit 0 reads 0 until the scrub ends. A
       request that was answered done and not yet carried out is lost.
   * - ring alone
     - Every ring node resets and drops the words it holds, so packets in
       flight are lost. ``ring_out_valid`` is low and ``ring_in`` words are
       ignored until the reset ends. A request that has not yet reached the
       core is dropped. The core side keeps processing segments, and its
       CCBs and registers keep their values.

In eco1 and eco2 a refill of CHALLENGE_BUDGET sent during a core reset or the
scrub after it is answered retry and has no effect, and one answered done but
not yet carried out when the reset comes is lost. The node sees a core reset
through its synchronizer on the ring clock, so a request whose trailer passes
the node within three ring cycles after the reset input falls can still be
answered done, and it is then lost in the same way. The budget is therefore 255
once the scrub ends, and the first write that the engine takes after that
sets it. In eco2 the same holds for TS_CONTROL and TS_DROP_COUNT, which are 0
after the scrub. A ring reset alone leaves the three registers as they are,
and a write that it drops has no effect.

A reset reaches the port registers through the two-stage synchronizer of
its domain, so the ports follow the table above from the third rising edge of
their clock after the reset input falls, or the fourth when the fall is too
close to an edge to be caught. At power-up the outputs have no defined value
before that edge. The ports leave a reset in the same way: ``ring_in`` words
are taken from the third rising edge of ``clk_ring`` after ``rst_ring_n``
rises, or the fourth when the rise is too close to an edge, so firmware sends
no word before the fourth.

No port accepts a transfer while the logic behind it is in reset: the
descriptor ports during a core reset, the ring input during a ring reset.

Engine partition
================

``rxe_engine`` is placed ``NUM_ENGINES`` times. Every engine port is driven by
a register or goes straight to one, so no combinational path crosses the
partition edge. It has no parameter, and takes its index from ``engine_id``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 12 40

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk_core``, ``clk_ring``
     - in
     - 1 each
     -
     - clocks
   * - ``core_reset``
     - in
     - 1
     - ``clk_core``
     - synchronized core reset, active high
   * - ``ring_reset``
     - in
     - 1
     - ``clk_ring``
     - synchronized ring reset, active high
   * - ``engine_id``
     - in
     - 3
     - static
     - engine index, tied at the top
   * - ``desc0_valid``, ``desc0_data``, ``desc0_credit``
     - in, in, out
     - 1, 256, 1
     - ``clk_core``
     - beats from dispatch port 0, and a credit pulse for each beat admitted
   * - ``desc1_valid``, ``desc1_data``, ``desc1_credit``
     - in, in, out
     - 1, 256, 1
     - ``clk_core``
     - the same for port 1
   * - ``cmd_valid``, ``cmd_data``, ``cmd_credit``
     - out, out, in
     - 1, 160, 1
     - ``clk_core``
     - commands, and a credit pulse for each one that the top's buffer frees
   * - ``evt_valid``, ``evt_data``, ``evt_credit``
     - out, out, in
     - 1, 64, 1
     - ``clk_core``
     - events, with credits alike
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_last``, ``ring_in_data``
     - in
     - 1, 1, 1, 32
     - ``clk_ring``
     - ring from the previous node
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_last``, ``ring_out_data``
     - out
     - 1, 1, 1, 32
     - ``clk_ring``
     - ring to the next node
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     -
     - scan chains 0 to 3 on ``clk_core``, 4 on ``clk_ring``

An engine raises a segment's command and its event in the same cycle.

An extension beat reaches the engine in the cycle right after its first beat
on the same port, and the engine admits the descriptor on its first beat.

The top holds 4 commands and 2 events for each engine. An engine starts with
4 command credits and 2 event credits, spends one of each at admission, and
gets back the one that its operation does not use when the operation
completes.
