===============================================
Top placement: scan enable and the dispatch mux
===============================================

The first placement of the top (commit 304749b, engine abstract of the
placed engine, ideal clocks, SS, 5% OCV, 35 ps uncertainty) missed by far:

::

   WNS -2,706 ps   TNS -21,445,642 ps
   worst reg-to-reg  -377 ps  dispatch.engine_data

Every path worse than -377 ps ended on a scan-enable pin. The flow had freed
the case analysis on ``scan_en`` to let repair buffer it, so the functional
constraints timed its 17,883 loads at 1.176 ns. Sign-off holds ``scan_en`` at
0 in functional mode, and its own timing belongs to the 10 ns shift mode.
The flow now keeps the case analysis, lifts it only for port buffering and
design repair, and rebuilds the enable as a tree of at most 24 loads per
buffer (1,243 buffers).

The worst register path ran from the window's choice of the oldest eligible
entry into the 455-bit data mux, with the credit and order updates on the
same net, about 260 loads. A choice register now stands in front of the data
mux. This adds one cycle on the way in (t + 4 within a pocket, t + 5 across
the spine), which the interface states. The credit loop stays at 5 cycles
within a pocket and 8 across, under the 14 of the dispatch model.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (commit a589dcf)
   * - placed WNS
     - -2,706 ps
     - +143 ps
   * - placed TNS
     - -21.4 us
     - 0
   * - ``dispatch.engine_data``
     - -377 ps
     - +301 ps
   * - synthesized cells
     - 31,488
     - 31,274

49 slew violations remained after repair, worst -190 ps, on nets that run
170 to 185 um across the engines where the top has no rows for repeaters.
They are open for the routed top.
