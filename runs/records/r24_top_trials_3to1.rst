Top, trial builds on the 3:1 outline
====================================

The slice was reshaped to 139.104 x 115.56 µm at the same free area, which gives a block of
574.56 x 191.97 µm (2.99:1). While the reshaped slice routed, the top was built in scratch
folders on views written from the slice's placed and clock-tree databases, to find what the new
outline breaks and to try the structured slice clock trunk. These are trials: the slice views
are estimates from placement parasitics, and their insertion delay (164.5 to 226.5 ps at SS) is
about 25% below the routed slice's.

What the outline broke
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Stage
     - What was seen
     - Fix
   * - bump map
     - the centred array put a pad across the strip's south edge ("bump row ... straddles")
     - rows placed as near the centre as keeps every pad 2.5 µm off the edge (f1d1e5b)
   * - grid
     - ``PDN-0179 Unable to repair all channels`` between the register files
     - M5 and M7 straps placed against the register files, not the core edge (cb005cc)
   * - global placement
     - the routability mode inflated cells by 223% and diverged (``GPL-0305``)
     - routability mode off; the trial then routed globally with no overflow
   * - detailed placement
     - ``DPL-0033``: a clamp upsized in place overlapped its fixed neighbour
     - clamps kept from resizing in placement repair (e7c3407); on the signed-off slice's views
       that stopped repair from buffering a net into a clamp (``RSZ-3006``), so only clamps that
       overlap a neighbour after repair now go to the legalizer (e0bf53e)

Flow constraints
----------------

With ``scan_mode`` left free so that it gets a port buffer and a repaired tree, the test mode's
reset bypass opened paths that sign-off never times outside ``shift``:

.. code-block:: text

   Startpoint: presetn (input port clocked by pclk)
   Endpoint: apb_pready (output port clocked by pclk)
   -3984.59   slack (VIOLATED)
   repair_timing ... -429.858 ... engine_drained$_SDFF_PN0_/D

The flow's constraints now leave out paths from the reset and test mode ports to the outputs
and to every register other than the reset synchronizers. The scan inputs' 50 ps hold margin had
matched no port since it was written (``STA-0366 port 'scan_in\[([0-9]|1[0-7])\]' not found``),
and its list is now built bit by bit.

Slice clock trunk
-----------------

The trunk is an H-tree from the port to the four slice clock gates, which stand on the strip's
first row above their slices' pins. Arrivals along it on placement parasitics (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - SS
     - FF
   * - trunk buffer input
     - 20.7
     - 7.5
   * - centre buffer input
     - 69.1
     - 32.5
   * - branch buffer inputs
     - 152.0 and 152.5
     - 85.2 and 85.6
   * - gate clock pins
     - 223.2 to 224.1
     - 123.6 to 124.4
   * - slice ``clk`` pins
     - 265.2 to 266.3
     - 143.2 to 144.0

The four pins are reached within 1.1 ps of each other at both corners. On the bare trunk the
slices were 57.5 ps late at FF and about 80 ps late at SS against their link registers less the
slice's insertion, because the top's tree, balanced for its own sinks, reached the link registers
after only 375 ps. One ``HB4xp67_ASAP7_75t_SL`` at the root of the top's tree brought FF to
+3.0 ps, and SS to about -40 to -57 ps (the delay cell slows twice as much from FF to SS as the
trunk's wires do). The per-slice trim added one cell to each of the two eastern slices.

Tree stage and global route (trial C)
-------------------------------------

====================================== =====================================================
Figure                                 Result
====================================== =====================================================
tree stage, after repair               setup met, hold +3.6 ps, 1,785 hold buffers
port registers on ``clk`` (tree stage) largest offset 30.3 ps at SS against 55.6 ps
global route                           no overflow (M4 26.5%, M6 24.2%, M7 2.3%)
global route repair                    setup -176.3 ps (clock gate enable) to -4.1 ps at
                                       ``u_slice0/trv_req0_valid``; hold -10.4 ps on one scan
                                       input of a link register (``RSZ-0064``)
====================================== =====================================================

The clock report (``make top-clock-report``) on the global route's parasitics shows what the
placement estimate missed:

.. code-block:: text

   Top registers: 8681 clocked, mean 557.0 ps, from 238.2 to 691.0 ps
   Register clock slew: worst 142.8 ps at gen_slice[3].u_link.spill_slot_q[1][0]$_DFFE_PP_/CLK, 50 pins above 60 ps
   Port registers on clk: 624, mean 548.0 ps, from -309.8 to +87.5 ps about it, 9 beyond 55.6 ps
   Slice u_slice0: clk pin 238.5 ps, registers behind it at 434.1 ps, 837 link registers at 564.1 ps, skew -130.0 ps
   Slice u_slice1: clk pin 238.2 ps, registers behind it at 433.7 ps, 837 link registers at 618.4 ps, skew -184.7 ps
   (func, SS; at FF the skew is -40 to -77 ps)

The top's tree came out about 57 ps slower on the global route than on any placement estimate
(499 ps with M5 wires, 498 with M3, 503 with the platform's clock figure), while the trunk came
out 9 ps faster. The worst clock slew is on a leaf of 13 link registers spread over 63.5 µm of
the strip's south edge, driven by one BUFx8. The tree builder now keeps its leaf clusters within
20 µm in trial D, from the same placement.

Trial D: leaf clusters of at most 20 µm
---------------------------------------

The tree stage met setup (-0.5 ps before the global route's repair) with hold at +3.2 ps, 1,251
hold buffers and every port register within 47.9 ps of the mean. Global route again had no
overflow; its repair left setup at -23.7 ps on ``u_slice1/trv_req1_valid`` and met hold (+5.0
ps). The clock slew came out worse, not better:

.. code-block:: text

   Register clock slew: worst 269.6 ps at gen_slice[3].u_link.spill_data_q[1][87]$_DFFE_PP_/CLK, 267 pins above 60 ps   (TT)
   net clknet_leaf_8__28248_ driver clkbuf_leaf_8__28248_ BUFx8_ASAP7_75t_L sinks 27 bbox 113.289 x 4.601 um

The worst leaf is behind one of the top's clock gates and holds 27 link registers across 113 µm,
so the diameter limit did not reach the gated subtrees, and it was taken out again. The slew of
the leaves behind the link registers' clock gates is open. On both trials the slices' pins came
out 40 to 77 ps early at FF and 100 to 185 ps early at SS on the global route, because the tree
stage tuned the root delay on placement estimates. The tuning now corrects each slice's error by
the difference that one global route of the built tree gives. With the routed slice's views the
slice's own insertion grows by about 65 ps at SS and 40 ps at FF, which moves the skew the other
way, so the root delay and trim are judged again on those views.

Trial E: tuning corrected by one global route
---------------------------------------------

The tree stage now routes the built tree globally once and corrects each slice's error by the
difference between the two parasitics. From the same placement as trial C:

.. code-block:: text

   Slice u_slice0: clk pin -0.1 / +12.3 ps off its link registers on the global route, +80.2 / +67.2 ps on placement (SS / FF)
   Slice u_slice1: clk pin -73.2 / -31.2 ps off its link registers on the global route, +63.4 / +61.5 ps on placement (SS / FF)
   Earliest slice pin at FF: -31.2 ps against its link registers on the bare trunk
   Top tree root delay cells: none

No root delay was needed, and the inner slices took delay cells. On the global route after its
repair (no overflow, setup -5.9 ps at one clock gate enable, hold -22.5 ps at one link register)
the clock report read:

============ ================== ==================
Slice        skew at SS (ps)    skew at FF (ps)
============ ================== ==================
u_slice0     -6.8               +10.4
u_slice1     -53.1              -14.8
u_slice2     -27.4              -1.8
u_slice3     -9.6               +2.8
============ ================== ==================

against -100 to -185 ps at SS and -40 to -77 ps at FF in trial C. The delay cells chosen for
``u_slice1`` did not survive to the global route (its pin is reached with ``u_slice0``'s), which
is not yet traced. The link registers' clock slew is still open: 332 ps at SS on one leaf behind
a link register clock gate, 51 pins above 60 ps.
