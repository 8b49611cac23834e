Top, the legal slice trunk routed in detail
===========================================

The global-routed database of record *Top, a legal slice trunk* (RTL of 803d69c, the committed
slice views, the trunk of 52cfb75) went through the route stage at 9ad36df on twelve threads,
with the machine otherwise idle. The stage's repair before detailed route
(``flow/rsm_top/drt_pre.tcl``, 389c519) gave the same figures as the trials on copies:

.. code-block:: text

   Before detailed route: setup WNS -53.5 ps, hold WNS -39.4 ps
   [INFO RSZ-0032] Inserted 906 hold buffers.
   Traversal port buffers made delay cells for hold at the slice pins: 478
   Before detailed route, repaired: setup WNS 10.4 ps, hold WNS 4.9 ps

The router reached 0 violations after eight passes, in 3 h 30 min:

.. code-block:: text

   23678 4502 3258 161 9 2 2 0

The first four passes took 39, 59, 53 and 31 minutes. The routes of the wide trunk (records
*Top, routed on the 3:1 outline with the clock repair* and *Top, routed on the committed slice
views, and the router's tail*) needed 40 passes, 35 of them in a tail of 30 to 6 violations on
the trunk's nets; with the trunk at minimum width and twice the spacing the tail is three passes
of 9, 2 and 2. Wire length is 700,874 um, 173,605 um of it on M2 and 9,624 um on M7.

Final stage
-----------

The flavour swaps of the ECO, on the flow's extraction of the routed database:

.. code-block:: text

   ECO before: setup WNS -46.2 ps, TNS -110.0 ps, hold WNS -4.5 ps, 19 setup and 3 hold endpoints
   ECO setup round 1: 37 swaps, setup WNS 2.5 ps
   ECO hold round 1: 3 swaps, hold WNS -1.5 ps
   ECO after: setup WNS 2.5 ps, TNS 0.0 ps, hold WNS -1.5 ps, 0 setup and 2 hold endpoints

The hold step at its 0 ps margin then put two delay cells in front of the two endpoints left,
both scan inputs of ``u_slice1``:

.. code-block:: text

   Hold ECO: HB1xp67_ASAP7_75t_R in front of u_slice1/scan_in[2], hold -1.5 -> 3.8 ps, setup 455.9 ps
   Hold ECO: HB3xp67_ASAP7_75t_R in front of u_slice1/scan_in[3], hold -1.2 -> 7.4 ps, setup 440.3 ps

Its detailed route of the changed nets went over the whole die again: the first pass reported
10% done after 7 min 53 s on six threads, about 80 minutes a pass, which the session could not
wait for. The run was stopped there, and the final stage was run again with the hold step's
margin at -2 ps (``make top-final TOP_ECO_HOLD_MARGIN=-2``), so that it leaves the swap ECO's
database as it is. The two scan inputs of ``u_slice1`` therefore stay at -1.5 ps and -1.2 ps of
hold on the flow's extraction, and the committed setting of the hold step stays at 0 ps.

Sign-off checks by group
------------------------

The session left no time for the whole sign-off run (about 1.5 h, most of it drc), so the timing
and layout groups were run on the final database on their own, side by side
(``signoff run signoff/rsm_top.toml --only timing -j 6`` and ``--only layout -j 4``, each with an
``--out`` of its own). Neither is a sign-off, and neither was recorded.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   10 of 19 items passed
   OPEN  slack        63 of 66 items passed
   PASS  corners      14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         9 of 9 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           3 of 4 items passed
         fail pending/*: nothing fails under the pending row rsm_top:ir: remove the row

The timing group's other checks, which took 44 minutes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   OPEN  clocks       21 of 24 items passed
         fail slew/func/TT: 61.402 ps (at most 60), gen_slice[3].u_link.slice_fill_rsp_slot[0]$_DFFE_PP_/CLK; 1 of 8663 pins over
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed

The clocks check fails the same pin in iso and shift; the port registers lie within their bound
of the mean arrival.

Worst slack from the timing group's tables (ps):

======= ================= ================= =================
Mode    setup SS          hold FF           hold SS
======= ================= ================= =================
func    +1.6              +5.5              +15.3
iso     +0.7              +7.6              +15.3
shift   +527.8            +5.5              +15.3
======= ================= ================= =================

Setup and hold are met in every mode at every corner, with shift timing every register. The
three misses of the slack check are removal in ``shift`` at the clk reset synchronizer's first
stage, from rst_n: -30.7 ps at SS, -15.3 ps at TT and -7.0 ps at FF. The shift constraints give
rst_n a zero minimum input delay against the propagated clock; the flow's constraints do not time
that arc, so no repair step saw it.

Electrical: 26 pins over the 320 ps slew limit at SS in every mode, worst 593 ps at ``input910/A``,
the port buffer of ``scan_in[11]``. The others are the ports and port buffers of scan_in[8] to
scan_in[11], the output port drivers ``output1301`` to ``output1306`` and ``output1315``, and
four logic inputs up to 338 ps.

IR at the workload's peak, power 197.1 mW: VDD_AON 1.918% (13.43 mV at the write queue's register
file ``gen_macro[1]``), VSS 1.743% (12.2 mV), VDD_RT 0.846% (5.92 mV), all within the 1.92%
limit, VDD_AON by 0.01 mV. The maps are ``runs/pictures/rsm_top_ir_*.png``, red at 13.44 mV.

Own checks on the final database and netlists
---------------------------------------------

.. code-block:: text

   SLVT share of rsm_top: 2002 of 44712 standard cells, 4.5% (limit 35.0%)
   Channel check passed (limit 10.0 um): 5.184 um between slices, 5.130 um to the strip
   Flops on chains: 8647 of 8647
   CLAMP-CHECK PASS
   Placed design check passed (func and shift, no unconstrained endpoint)
   POWER-CYCLE PASS   (final top and slice netlists, 426 s in Icarus)
   SCAN-SHIFT PASS    (rsm_top, all 19 chains match, 308 s)

Flat timing, the views and their read-back, and the clock report have not run on this database.
