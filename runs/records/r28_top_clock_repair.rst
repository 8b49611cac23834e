Top, clock repair on the global route
====================================

The rebuilt top (record *Top, rebuilt on the signed-off slice's views, to global route*) had 43
register clock pins above sign-off's 60 ps at TT on the global route's parasitics, 200.1 ps at
worst, and all 16 register-file clock pins at 85.7 ps. This record traces the cause and the step
that mends it (settings of bdb2fc8). All figures are on the global route's parasitics, from the
database of the rebuild at e0bf53e; none is from an extracted layout.

Cause
-----

A probe of the worst nets at TT (scratch script, not committed) read each clock pin's slew and the
net's driver:

.. code-block:: text

   clknet_1_0_0__28248_   BUFx12  fanout 12  bbox 114.3 x 13.2 um  worst 306.4 ps (leaf buffer inputs)
   clknet_leaf_4__28249_  BUFx8   fanout 11  bbox  95.1 x  1.1 um  worst 200.1 ps (link registers)
   clknet_sram_6          BUFx4   fanout  2  register file wclk and rclk, 25 fF each   85.7 ps

The drivers' own output edges were 22 to 36 ps; the slew comes from the wires. The route guides of
a leaf (``clknet_leaf_4__28249_``: 41 M2, 30 M3 and 8 M4 guides) lie on M2 and M3, while an inner
net's lie on M4 and M5: the platform's clock layer range (M4 and up) reaches only the tree's inner
nets, and the tree was built for M5's resistance (``set_wire_rc -clock -layer M5``). The builder's
sink clustering also left some leaves whose registers lie 95 to 139 µm apart. On placement
estimates the same leaf pin reads 48 to 50 ps on any layer from M2 to M4, so the tree stage could
not see it.

First form, inside the global route's session
---------------------------------------------

The repair first ran as the global route stage's POST hook, with timing repair after it in the
same session. On a copy of the global route's database it took the pins over their bound at SS from
174 to 14, but the repair after it stopped:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

A repair in a fresh session on the written database worked (hold -32.0 to +5.0 ps). Run in the
stage itself, the hook added buffers on inner nets and chained them over its three rounds:

.. code-block:: text

   4   55.8   40.9  135.9  567.3 ^ clkbuf_eco_21/Y (BUFx16f_ASAP7_75t_L)
   2   35.5   53.1  132.0  699.3 ^ clkbuf_eco_27/Y (BUFx12_ASAP7_75t_L)
   ...
                             -232.7   slack (VIOLATED)

That run was stopped before detailed routing.

The step as it runs
-------------------

The step now runs on its own between global and detailed route (``clock_eco.tcl``), and timing is
repaired at the start of detailed routing (``drt_pre.tcl``). The tree's own buffers never get a new
level; a slow net whose far pins are buffers has its driver sized up, and a net takes at most one
added buffer. On the rebuild's global route (the same database the flow's global route writes):

.. code-block:: text

   Clock ECO before round 1: 1619 clock nets, 158 pins above their bound on 33 nets, worst 314.2 ps, register files 127.3 ps at SS
   Clock ECO round 1: 34 registers moved to a nearer leaf, 9 buffers added, 14 tree buffers and 8 register-file clock buffers sized up
   Clock ECO before round 2: 1628 clock nets, 16 pins above their bound on 5 nets, worst 284.1 ps, register files 48.0 ps at SS
   Clock ECO round 2: 0 registers moved to a nearer leaf, 1 buffers added, 4 tree buffers and 0 register-file clock buffers sized up
   Clock ECO after: 1629 clock nets, 1 pins above their bound on 1 nets, worst 117.8 ps, register files 48.0 ps at SS
   Clock ECO: 1932 port registers on clk, mean 506.5 ps, largest offset 63.4 ps at SS
   Clock ECO: 2 port registers moved to nearer leaves, 0 of them moved back, mean 506.5 ps, largest offset 51.6 ps at SS
   Clock ECO: setup WNS -0.6 ps, hold WNS -38.8 ps after the change
   Before detailed route, repaired: setup WNS 11.2 ps, hold WNS 5.0 ps

The bounds at SS are 50 ps on register and macro clock pins and 120 ps on the tree's buffer
inputs. The one pin left over is a register behind its own added buffer at 53.1 ps at SS. The
port registers here are those of the flow's constraints, which leave ``scan_mode`` free, so the
scan chains' registers count too; the clock report counts 624 in ``func``. The late register
``u_axi_write.track_slot[7][1]`` had no earlier leaf within 40 µm and moved up to the net that
feeds its leaf buffer. Repair before detailed routing added 204 hold buffers.

The clock report (``scripts/clock_report.tcl``, ``func``, global route parasitics) on the
database the step writes, before the repair ahead of detailed routing:

.. code-block:: text

   TT  Register clock slew: worst 39.2 ps at u_slice0/clk, 0 pins above 60 ps
   TT  Macro clock slew: worst 38.2 ps at u_write_queue.gen_macro[0].u_sram.u_macro/rclk, 0 of 16 pins above 60 ps
   SS  Port registers on clk: 624, mean 513.4 ps, from -26.4 to +42.8 ps about it, 0 beyond 55.6 ps
   TT  Port registers on clk: 624, mean 377.2 ps, from -22.5 to +33.1 ps about it, 0 beyond 55.6 ps
   FF  Port registers on clk: 624, mean 263.4 ps, from -17.0 to +26.8 ps about it, 0 beyond 55.6 ps

============ ============ ============ ============
Slice        skew, SS     skew, TT     skew, FF
============ ============ ============ ============
u_slice0     +6.2 ps      +3.0 ps      +21.6 ps
u_slice1     -8.1 ps      -3.7 ps      +19.0 ps
u_slice2     -11.5 ps     -5.2 ps      +18.2 ps
u_slice3     +15.0 ps     +10.1 ps     +26.7 ps
============ ============ ============ ============

Before the step the TT slew was 200.1 ps (43 pins over 60 ps), the register files 85.7 ps, and
seven port registers lay beyond the bound at SS, four of them the slices' clk pins counted
without the slice's insertion; the report now counts a slice's registers behind its pin. The
slices' skew at FF grew from +0.7 to +18.0 ps to +18.2 to +26.7 ps, because the sized-up drivers
bring the link registers earlier; the repair ahead of detailed routing reads the boundary's hold
from the slice's views. The routed result is in the next record that covers the top.
