Top, a legal slice trunk
========================

Record *Top, routed on the committed slice views, and the router's tail* found the slice trunk's
rule of twice the width illegal in the deck and the cause of the router's tail, and record *Top,
trials of a slice trunk of minimum width* lost 50 to 70 ps of boundary setup with a trunk of
minimum width whose east span routed 16 ps slower than its west span. The trunk now keeps the
minimum width with twice the spacing, gets a repeater of the trunk's kind in every span longer
than 50 um, and the clock's inner nets, the trunk's among them, are routed on M5 to M7
(``flow/rsm_top/slice_clocks.tcl``). The top was built from synthesis on the RTL of 803d69c and
the committed slice views, with this trunk, to global route with the clock repair.

Trunk
-----

The clock tree stage's log:

.. code-block:: text

   Clock gate gen_slice\[0\].u_clock_gate.u_icg of u_slice0 on the west branch, 72.1 um from its buffer
   Slice trunk: 13 nets, repeaters at 50 um or less
   Slice insertion delay: 253.9 ps at SS, 149.2 ps at FF
   Earliest slice pin at FF: +93.0 ps against its link registers on the bare trunk
   Top tree root delay cells: HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL

Arrivals on the global-routed database (``func``, propagated clocks, global-route parasitics,
from a report script run on ``5_1_grt.odb``):

=========================== ============ ============
Point                       SS (ps)      FF (ps)
=========================== ============ ============
centre buffer input         89.4         48.6
west branch buffer input    227.7        125.1
east branch buffer input    225.5        123.5
slice ``clk`` pins          358.3-364.7  189.9-194.2
=========================== ============ ============

Both spans now reach their branch buffers within 2.2 ps, against 17.3 ps in trial 1 of the
earlier record, and the four slice pins lie within 6.4 ps at SS and 4.3 ps at FF.

Timing before detailed route
----------------------------

The clock repair left setup at -53.5 ps and hold at -39.4 ps. The worst setup path runs from the
isolation enable flop through the clamp enables' buffer tree into the enable of a clock gate
(``_51058_/ENA``). The worst hold endpoints were scan inputs of the link registers and the
refill unit's skid registers. The repair before detailed route (``flow/rsm_top/drt_pre.tcl``)
was run on copies of the global-routed database, in sessions of their own, before the route
stage:

.. list-table::
   :header-rows: 1

   * - Repair before detailed route
     - Setup (ps)
     - Hold (ps)
   * - As committed before (hold margin 5 ps)
     - +10.4
     - -6.2
   * - Hold margin 10 ps, request port buffers swapped before the repair
     - stopped with EST-0104
     -
   * - Hold margin 10 ps, request port buffers swapped after the repair (470 swaps)
     - +10.4
     - -0.4
   * - As above, for every traversal input (478 swaps)
     - +10.4
     - +4.9

With the earlier repair every remaining hold endpoint was a traversal request pin of a slice,
350 of them below 10 ps and the worst at -6.2 ps (``u_slice2/trv_req0_entry1[1]``), each driven
by a ``BUFx2_ASAP7_75t_R`` port buffer with 376 to 413 ps of setup. A traversal input passes
exactly one buffer in the top, so only the buffer's cell can delay it. The repair now takes the
slowest delay cell that leaves 30 ps of setup for every traversal input below 15 ps, which
brings in the response-ready pins too (``u_slice2/trv_rsp1_ready`` was at -0.4 ps). The swaps
must follow the repair in that session, because the repair stops with EST-0104 after an
incremental route.

Not yet checked: the routed database, the final stage and sign-off with this trunk.
