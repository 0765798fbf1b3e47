===================================
Model checking of receive and ring
===================================

Three Murphi models were run with ``make model`` (rumur, 4 threads). The
pipeline model passed on the first run (1,077,541 states, 22 s). The receive
and crossing models each failed in under a second against the rules as
first written:

R1
   SYN-SENT, the SYN-ACK carries one byte of payload, which rule 3 ignores,
   and RCV.NXT becomes SEQ + 1. The same SYN-ACK arrives again: SEG.LEN is 2
   and its last byte is RCV.NXT, so it is acceptable, and rule 5 closed the
   connection with a RST.
R2
   RCV.WND is 2 and a segment brings 2 bytes and a FIN. Rule 11 took the data
   and left RCV.WND at 0, then rule 12 took the FIN and moved RCV.NXT past the
   right edge, which only a field update may move.
C1
   A minimum core reset starts while the ring node still sees the core ready.
   It sends a request, the core end (already out of reset and scrubbing)
   takes it, then the ring end enters its far-induced reset and clears its
   toggle, and the core end reads the clear as a second request.
C2
   With C1 fixed, the core answers a request as a ring reset begins. The core
   end, held by the far reset, clears its toggle while the ring end loads its
   reference, and the ring end then answers its next request done at once.

The interface now has a SYN below RCV.NXT answered by an ACK, a FIN taken only
while the window has room for it, and a crossing whose core end stays held
through the scrub and whose ring end copies the far toggle two more ring
cycles after reset. With those rules in scratch copies of the models:

.. list-table::
   :header-rows: 1

   * - model
     - as first written
     - with the new rules
   * - receive
     - R1 or R2 in under 1 s
     - pass, 1,629,229 states, 136 s
   * - pipeline
     - pass, 1,077,541 states, 22 s
     - pass
   * - crossing
     - C1 in under 1 s
     - pass, 243,756 states, 2 s

Each model also failed on a planted fault: admission at a spacing of 5 and
forwarding turned off (pipeline), the ACK range check and the in-order check
removed (receive), and the far-reset hold removed or a reset pulse of two
ring cycles (crossing). Each counterexample is a bench case. What each model
leaves out is in the specification's verification section.

The RTL took the three rules in commit f43e784. Placed on its own (engine
flow to detailed placement, 4 threads), one S4 endpoint had 91.6 ps of setup
slack, under the 100 ps that the later changes need: synthesis had built
RCV.NXT + 1 after a FIN as a ripple chain from ``seq_end``. S1 now registers
SEQ + LEN + 1 and SEQ + 1 beside SEQ + LEN, and S4 selects them:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst S4 (updated-CCB) endpoint
     - 91.6 ps
     - 118.9 ps
   * - engine WNS at placement
     - 74.8 ps
     - 80.3 ps
