Slice, routing and GDS
======================

The slice of commit fbf0223 (the clock tree of the record *Slice, clock tree and hold*) was
routed on eight threads and taken to GDS. Global routing found no overflow (M2 56%, M3 57% of
the derated tracks), and repair after it fixed 98 setup endpoints at clock-gate enables
(-37.4 ps at ``_74936_/ENA`` to +0.2 ps) and added 241 hold buffers. Detailed routing ended
clean after seven stubborn-tile passes, but took 3 h 13 min on a machine shared with the top's
runs:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 389214 um.
   Total number of vias = 588824.
   Took 11598 seconds: detailed_route ...

The flow's final report, with extracted parasitics and all corners loaded, reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS
     - -11.9 ps, -32.3 ps (14 endpoints)
   * - Hold WNS, TNS
     - -2.9 ps, -7.2 ps (4 endpoints)
   * - Clock skew (setup, hold)
     - 234 ps, 200 ps
   * - Standard cells (taps, fill apart)
     - 47,342, 7,148 um2 with taps
   * - Utilization (project's script)
     - 63.4% against 56%
   * - Clock buffers, repair buffers
     - 521 um2, 790 um2

The small setup and hold misses after routing are left for an ECO stage on the routed database,
which was not written in this session. The utilization miss and its causes are in the record of
the clock tree; the next slice run takes the settings committed since. Sign-off of this routed
slice is in the runs table.
