Top, trial build to global route: placement repair, the slice trunk and port register clocks
=============================================================================================

The top was built from synthesis to global route with the fixes of the previous record (port
nets kept, the tree balancing the top's clock gates, scan inputs held longer, the denser strip
grid). The slice was being rebuilt at the same time, so this trial used views written from the
new slice's clock tree database (``4_cts.odb``, placement parasitics) and not from a routed
slice. Their insertion delay is higher than a routed slice's, so the figures below are trial
figures and not the top's results. The trial ran on six threads in a build folder of its own and
was stopped before detailed routing each time.

Placement repair
----------------

The first placement stopped in setup repair:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net gen_slice\[3\].u_link.slice_spill_data\[255\]
   Error: resize.tcl, 39 ODB-0373

The flow erases ``SKIP_PIN_SWAP`` and ``SKIP_GATE_CLONING`` in the placement stage (they belong to
the floorplan, clock tree and global route stages), so placement's setup repair ran with pin
swaps, as the log's ``repair_timing -repair_tns 100 -setup -verbose`` shows. With the port
buffers now kept, the repair reached a clamp and swapped its inputs, which connects the held
slice net to the other pin. The placement hook now gives both options itself (160ff14), and the
same placement met setup (WNS 0). The port nets stayed kept from buffer removal (723 nets, 2,233
other buffers removed), and the placement ran through.

The slice's placement repair also runs with pin swaps for the same reason. It was not changed
while the slice was being rebuilt, and the slice's ``equiv`` and ``rtl`` checks judge the result.

Slice trunk
-----------

After the tree was built, each register's clock arrival was read at SS and FF on placement
parasitics:

============ ================== ================ ==============================
Slice        Link registers SS  Slice ``clk`` SS Slice registers SS (pin + 193)
============ ================== ================ ==============================
``u_slice0`` 481.1 ps           239.4 ps         432 ps
``u_slice1`` 512.7 ps           205.4 ps         398 ps
``u_slice2`` 506.3 ps           203.7 ps         397 ps
``u_slice3`` 515.9 ps           242.9 ps         436 ps
============ ================== ================ ==============================

The slice's insertion delay is the midpoint of its slow model's clock tree paths (160.3 and
225.8 ps, 193.0 ps). The tree that balances the top's clock gates puts the link registers about
70 ps later than the fixed trunk puts the slices' registers, and setup into the traversal inputs
failed:

.. code-block:: text

   after the tree:   wns max -35.02   (u_slice2/trv_req1_valid)
   global route:     -47.798 ps       (u_slice1/trv_req1_valid), hold -14.2 ps

The trunk is now timed once it is built (f452829). BUFx4 delay buffers go beside each slice
clock gate until the slice pin is within 15 ps of the link registers' mean less the insertion
delay:

.. code-block:: text

   Slice insertion delay at SS: 193.0 ps
   Slice u_slice0: link registers 477.6 ps, clk pin 290.5 ps, target 284.5 ps, 2 delay buffers
   Slice u_slice1: link registers 511.0 ps, clk pin 309.4 ps, target 317.9 ps, 4 delay buffers
   Slice u_slice2: link registers 504.5 ps, clk pin 307.9 ps, target 311.4 ps, 4 delay buffers
   Slice u_slice3: link registers 515.1 ps, clk pin 319.1 ps, target 322.1 ps, 3 delay buffers

At FF the slice pins then sit at 175 to 188 ps, and with the fast model's midpoint (about
110 ps) the slices' registers meet the link registers (279 to 297 ps) within about 10 ps, so
the trim made at SS holds at FF.

Port registers
--------------

Sign-off holds every register on a port path within 5% of the period (55.6 ps) of their mean
arrival at each corner. The first routed top had 547 of 615 outside. On this trial's tree, of
the 620 registers of ``clk`` that a port reaches (own registers, macros left out), five were
outside at SS and FF: two link registers of ``u_slice0`` 75 ps early, and
``u_power_sequencer.step_count[0]``, ``u_refill_unit.return_data_q[32]`` and
``u_axi_write.response_error_q`` 70 to 84 ps late. The late ones hang on one leaf buffer placed
about 100 ps of wire from its parent:

.. code-block:: text

   12   49.1   85.6   41.3  475.2 ^ clkbuf_4_13__f_clk_regs/Y (BUFx8_ASAP7_75t_L)
    7   24.1   52.5  136.8  612.0 ^ clkbuf_leaf_24_clk_regs/Y (BUFx8_ASAP7_75t_L)
               58.6    9.8  621.8 ^ u_power_sequencer.step_count[0]$_SDFFE_PN0P_/CLK

A new step (``flow/rsm_top/port_clocks.tcl``, 4df5151) moves each port register more than 35 ps
from the mean to a leaf within 40 um behind the same clock gate whose registers are clocked
nearest the mean, and gives an early register with no such leaf BUFx2 delay buffers on its clock
pin. The scan chains' end registers are port registers too, and the chains are reordered late in
the tree stage, so the step runs after the reorder and timing is repaired again. Its first
placement in the stage, ahead of the reorder, left the two new chain ends of ``u_slice0``'s link
and ``u_power_sequencer.step_count[0]`` outside the window, and its first version counted every
scan flop, because the flow's constraints leave ``scan_en`` free. In the third trial:

.. code-block:: text

   Port register gen_slice[0].u_link.slice_fill_rsp_data[73]$_DFFE_PP_: 2 delay buffers, -31.9 ps from the mean
   Port registers on clk: 620, mean 536.4 ps, 55 moved to nearer leaves, 1 delayed, 0 left, largest offset now 36.8 ps (SS)

Read again on the stage's database, the largest offset is 36.8 ps at SS and 32.2 ps at FF, on
placement parasitics. The second repair met setup and added 52 hold buffers.

Figures
-------

=================================== ======================= ======================= =======================
Stage                               Fixed trunk             Timed trunk (f452829)   Timed trunk, port step
=================================== ======================= ======================= =======================
placement, setup after repair       0                       same placement          same placement
after the tree, setup WNS           -35.0 ps                -1.4 ps                 +0.3 ps
after the tree, hold buffers        1,205                   1,194                   1,246
global route overflow               0                       0                       0
global route M4, M6 use             35.07%, 22.49%          35.31%, 21.99%          35.45%, 21.97%
global route setup (10 ps margin)   -47.8 ps                +10.2 ps                +10.2 ps
global route hold (5 ps margin)     -14.2 ps                +0.2 ps                 -21.6 ps
port registers outside 55.6 ps      5 of 620 (SS and FF)    5 of 620                0 of 620
=================================== ======================= ======================= =======================

The third trial's global route left hold at -21.6 ps (TNS -105 ps) on a few AXI port registers,
``u_axi_write.m_axi_awaddr[32]`` the worst, where repair stopped with RSZ-0064. Those paths run
from ``m_axi_awready``, whose hold budget counts from the mean arrival, into port registers that
the new step clocks up to 35 ps after it. On placement parasitics at FF the same endpoint reads
+0.6 ps. Why repair stopped there was not read. It is the trial's open risk, for the timing ECO
or a tighter window in the step.

Not run in these trials: detailed routing, the ECO, IR and any sign-off check. The top is built
again, to GDS, on the views of the routed slice.

On the routed slice's views
---------------------------

The top's own build on the views of the rebuilt, routed slice (record *Slice, rebuilt from the
synthesis that keeps memory words and read registers*) was started at 4df5151 and reached its
tree stage and global route before this record was written. The routed slice's insertion delay is larger than the trial views'
(261 ps at SS against 193 ps), so the targets moved earlier, and the two outer slices, whose
branches are 203 and 245 um long, are now reached about 40 ps late, which delay buffers cannot
mend:

.. code-block:: text

   Slice u_slice0: link registers 482.1 ps, clk pin 262.0 ps, target 221.2 ps, 0 delay buffers
   Slice u_slice1: link registers 490.3 ps, clk pin 227.3 ps, target 229.4 ps, 0 delay buffers
   Slice u_slice2: link registers 482.0 ps, clk pin 225.8 ps, target 221.1 ps, 0 delay buffers
   Slice u_slice3: link registers 477.7 ps, clk pin 259.0 ps, target 216.8 ps, 0 delay buffers
   Port registers on clk: 620, mean 512.0 ps, 103 moved to nearer leaves, 2 delayed, 0 left, largest offset now 59.2 ps (SS)

The tree stage still ended with setup met (+0.1 ps) and hold at its 5 ps margin, after 60 hold
buffers. Global route then ended with no overflow (M4 34.45%, M6 22.19%), and repair left
setup at -13.0 ps on three clock gate enables and hold at -11.0 ps (TNS -63.6 ps) into
``u_spill_arbiter.stage_data``:

.. code-block:: text

   final |  44 | 257 | 29 | 0 | 0 | +0.0% | -12.960 | -31545.9 | -18.3 | 3 | _50527_/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   final |   1 |  56 |  0 | +0.1% | -11.023 | -63.595 | u_spill_arbiter.stage_data[190]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The trunk needs a faster path to the outer gates, so that every branch starts early and the
trim delays the inner ones, and the port register step left one register 59.2 ps from the mean,
since each move loads its new leaf. Neither is mended yet, and the routes below global route
were not judged: detailed routing of this build had only started when this record was written.
