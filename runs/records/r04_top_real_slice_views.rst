Top, placement with the real slice views
========================================

The top was placed on the abstract of the placed slice at 48 slots: a LEF with an M1 to M7
obstruction, and a Liberty model for each corner written in a session of its own. With real
arcs, the 592 traversal outputs that the scratch outline had left unconstrained are timed, and
the slice boundary is in the analysis. The outline follows the slice: the die is
511.056 x 184.95 um (2.76:1).

The first run with these views missed by 3.5 ps over 6 endpoints. The worst path started at
the sequencer's ``iso_q`` and ran through an ``iso_en`` buffer tree of about 800 ps into the
spill receive registers of ``gen_slice[2]``, because the 1,160 clamps are spread along the
strip. ``repair_timing`` also stopped on ODB-0373 when it tried to reconnect a held slice net,
and buffers that repair added had no supply connection, which the placed-database check
reported. The clamps are now held with ``dont_touch`` before repair, and supplies are connected
again after each repair step.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WS (ps, before the tree)
     - Unconstrained endpoints
     - Unconnected supplies
   * - Scratch slice outline
     - +15.3
     - 0
     - not judged
     - 592
     - several
   * - Real views, first run
     - -3.5
     - -9.8
     - +0.29
     - 0
     - 0
   * - Real views, final run
     - +2.7
     - 0
     - +0.08
     - 0
     - 0

The final run has 37,457 standard cells without taps (3,924 taps), an SLVT share of 4.8%, and
12 macros. Its worst paths are ``u_axi_write.burst_slice`` into ``m_axi_awaddr`` (+2.7 ps), the
write queue's ``claimed_unread`` into a clock-gate enable (+6.7 ps) and ``iso_q`` through a
clamp into ``spill_data_q`` (+11.5 ps). Legalization after repair cost up to 6 ps, so the margin
is thin.

Open: 454 slew violations, on ``scan_en`` (held by case analysis in both modes, so it is never
buffered, and its slew at the clock gates reaches about 750 ns) and on 267 clamp inputs far from
their slice pins (up to 1.56 ns). A region for the clamps beside the slice pins, or a copy of
``iso_q`` for each slice, would cure both the slew and the ``iso_en`` path. The slice model is
built from placement with ideal clocks, so figures at the boundary are estimates.
