Top, whole sign-off run on the ECO database
===========================================

The first routed top (settings of 2fa4128, record *Top, first routed database*) went through the
ECO stage again from its routed database, now with the port-buffer band's fill and decap cells
joined to VDD_RT. The swaps were the same as before:

.. code-block:: text

   ECO before: setup WNS -21.7 ps, TNS -337.1 ps, hold WNS -12.2 ps, 25 setup and 33 hold endpoints
   ECO after: setup WNS 2.2 ps, TNS 0.0 ps, hold WNS -9.5 ps, 0 setup and 15 hold endpoints

The whole sign-off command then ran to its end on that database, with the slice views the top was
built with (``signoff run signoff/rsm_top.toml -j 6 -D slice_views=build/slice_views_r15``, 80
minutes beside the slice's detailed route). The ``shift`` constraints already had the rst_n bound
of a874015.

.. code-block:: text

   SIGNOFF FAIL rsm_top (not signed off): 20 passed; failed: grid, routing, drc, lvs, levels,
   record; open: ir, slack, clocks, electrical

Grid, routing and LVS failed only on their pending rows, which had nothing left under them, and
the rows are gone. The fill cells' supply was the whole cause of the earlier misses.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result
   * - passed
     - lock, size, placement, structure, design, equiv, crossings, bench, macros, parasitics,
       corners, coverage, power (64.3 mW), gatesim, rtl, exceptions, constrained, sdc, mutants, goals
   * - electrical
     - 24 pins over 320 ps at SS, worst 931 ps on ``scan_mode``, and 286 ports with no buffer
   * - slack
     - setup met in every mode; hold -16.9 ps at FF in ``func`` and ``shift``, -52.9 ps (SS) and
       -39.7 ps (FF, 649 endpoints) in ``iso``
   * - clocks
     - port registers up to 168 ps from their mean at SS (547 of 615 over 55.6 ps); clock slew
       130 ps at TT on 6 link register pins
   * - ir
     - VDD_AON 2.997% (21.0 mV at ``u_write_queue.gen_macro[2]``), VSS 2.674% (18.7 mV at
       ``u_refill_unit.gen_macro[3]``), against 1.92%; VDD_RT within its limit
   * - drc
     - 198 markers of M4.W.3 in the 223 of 1,113 windows drawn, all inside the slices
   * - levels
     - the slice run on the GDS the top used says FAIL
   * - record
     - no row for the top in ``runs/signoff.csv``

Causes
------

* Port buffers. ORFS's global placement step calls ``remove_buffers`` right after the hook that
  inserts the port buffers, whenever placement is timing-driven. A trial on the placed top showed
  all 722 port buffers removed along with 2,254 others. The slew misses sit on the same
  unbuffered port nets, because repair leaves a net driven straight from a port alone. Since
  a874015 the port buffers are marked dont_touch when they are inserted, and in the same trial
  all 722 stayed.
* Hold in ``iso``. Input budgets count from the register nearest the mean clock arrival, and in
  ``iso`` the 2,208 link registers at the strip's south edge are gated off and leave the mean.
  They were the latest registers of the tree (up to 102 ps after the mean at SS), so the mean and
  every input's hold arrival move 25 to 40 ps earlier in ``iso`` than in ``func``. The flow times
  ``func`` only.
* Port-register skew. The tree builder ran without insertion delay, and the registers behind
  the top's 205 clock gates arrived 160 ps after the ungated ones (SS, placement parasitics).
  The tree's spread was 346 to 727 ps.
* DRC. pdngen makes the M4 pad of each bank power via as tall as the bank's M4 supply pin,
  0.096 um, four times the minimum width. The deck allows only odd multiples (M4.W.3). The slice's
  own sign-off DRC drew 36 of its 169 windows and found none; why those windows missed the
  1,430 such vias was not read. The register files'
  power vias at the top have the same pads (120 x 96 nm).
* IR. The drop is worst at the register files, as in the PSM estimate on the placed top.

The fixes are in the next record. None of them is in this database.

Flat timing
-----------

``scripts/flat_timing.sh`` read the top's final netlist and its sign-off SPEF for each corner,
with the netlist and SPEF of the slice's second routed run in all four slices (the views this
top was built with). Its first run stopped on 3,398 drivers without parasitics, all of them
drivers without a load (clock-tree dummy loads and unused input ports), so the script now counts
only loaded drivers (7b94c0f), of which there were none. Whole-design figures:

====== ====== ============== ==============================================
Mode   Corner Setup WNS (ps) Hold WNS (ps)
====== ====== ============== ==============================================
func   slow   -36.9          +5.8
func   fast   +110.2         -13.8 (into ``u_slice0``'s refill response pins)
iso    slow   -34.4          +7.4
iso    fast   +112.9         -16.7 (into ``u_slice3``'s traversal inputs)
shift  slow   +567.9         -148.3
shift  fast   +803.6         -106.2
====== ====== ============== ==============================================

In ``shift`` the worst hold paths end on the D pins of the slices' request registers
(``u_slice3/u_accept.lane1[*]``, -137 ps at SS), which the scan enable deselects in that mode
but which the flat run still times. The ``func`` setup paths at SS were not read. Flat timing
is not a sign-off figure and stays open.
