============================
First runs of the testbench
============================

The bench's ten runs were first run through sign-off
(``signoff run signoff/rxe_top.toml --only lock,design,bench``) on commit
e1fb262 with the latency paragraph of commit a589dcf:

::

   FAIL  bench  13 of 14 items passed, 158 s
     fail run/test=resets: BENCH FAIL 54319.9 ns: CCB read of engine 4 slot 250 returned ...
   figures: bench_throughput_mseg_s=1305 bench_ack_throughput_mseg_s=1356

The workload sustained 1,305 Mseg/s against the 1,190 needed, and the ACK
stream with timestamps and SACK blocks, one beat each after SACK removal,
1,356 Mseg/s.

``latency`` had failed in an earlier run by one cycle at every arrival phase.
The bench still took 3 cycles for the way in, while the top had grown to 4
when the dispatch choice register was added. The bench now takes the figure
that the interface states, and the run passes.

``resets`` failed at one of its six pulse phases: an install to engine 4 slot
250 was answered done around a 24 ns core reset and still took effect after
the scrub, so the CCB read returned it instead of zero. This is the crossing
race C1 that model checking found (see the model-checking record); the fix
holds the core end through the scrub.

The bench was seen to fail on ten planted faults in a copy of the RTL: an
inverted comparator result, a dropped, duplicated or last command, a flipped
window bit, a dropped event, a flipped event state bit, ready raised during
reset and a corrupted ring word.
