Top, rebuilt on the signed-off slice's views, to global route
=============================================================

The top was rebuilt from synthesis on the views of the slice that passes sign-off (record
*Slice, reshaped for the 3:1 block*), with every fix of the trial builds in the flow (settings of
e0bf53e). The first attempt stopped in placement repair:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'gen_slice\[3\].u_link.u_clamp.gen_bit\[100\].u_and/B' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net8434

The clamps had been held as dont_touch through that repair. Placement repair now lets repair
resize them and releases only those that overlap a neighbour afterwards (e0bf53e), and the second
attempt reached detailed routing. Detailed routing was cut off with the session and is not
reported.

Tree stage
----------

The slice's views give an insertion of 253.9 ps at SS and 149.2 ps at FF (midpoint of the model's
clock tree paths). On the bare trunk the slices' pins were 46.5 to 64.9 ps late at FF and 72 to 98
ps late at SS against their link registers, after the global route's correction. Four
``BUFx2_ASAP7_75t_SL`` went in at the root of the top's tree, and no slice took delay cells of its
own. After repair setup was met and hold stood at -4.5 ps against the 5 ps margin; the port
registers were within 53.5 ps of their mean at SS (limit 55.6 ps).

Global route
------------

No overflow. Repair left setup at +2.2 ps (two clock gate enables under the 10 ps margin) and hold
at +5.0 ps. The clock report on the global route's parasitics (``make top-clock-report``,
``CLOCK_GLOBAL_ROUTE=1``):

============ ============ ============ ============
Slice        skew, SS     skew, TT     skew, FF
============ ============ ============ ============
u_slice0     -11.7 ps     -12.3 ps     +8.5 ps
u_slice1     -33.2 ps     -25.8 ps     +0.7 ps
u_slice2     -11.9 ps     -5.5 ps      +18.0 ps
u_slice3     -5.0 ps      -7.1 ps      +12.8 ps
============ ============ ============ ============

The skew is the slice's registers (pin plus the slice's insertion) against the mean of its link
registers; a negative figure is a slice clocked early. The four pins are reached within 2.3 ps of
each other at every corner.

Still open at this stage:

.. code-block:: text

   Register clock slew: worst 200.1 ps at gen_slice[3].u_link.spill_data_q[0][127]$_DFFE_PP_/CLK, 43 pins above 60 ps   (TT)
   Port registers on clk: 624, mean 510.0 ps, from -244.8 to +68.2 ps about it, 7 beyond 55.6 ps   (SS)

The slew is on the leaves behind the link registers' clock gates, as in the trials. The port
registers beyond the bound are not yet traced.
