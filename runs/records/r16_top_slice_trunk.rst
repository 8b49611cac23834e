Top, strip grid, scan links and the slice clock trunk
=====================================================

The top was rebuilt from its floorplan (slice views from the routed slice of 13eac8c) with three
changes planned from earlier runs: the strip's M5 straps as wide and as close as the slice's, the
port-buffer band's narrowed supply stacks (6f585c9), and the fixed scan reorder. Each of the
first three attempts stopped on a fault of its own, and a fourth reached detailed routing.

Strip grid
----------

At the old offset, every second M5 pair of the new 5.4 µm pitch lay under an M7 strap of the
other net, where the M5 to M8 stacks can't be cut, and pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (325.2720, 136.5020) - (520.1760, 202.2390) on M5 for nets: VDD_AON, VSS
   [ERROR PDN-0179] Unable to repair all channels.

At 0.12 µm width the same error named VSS alone. With the pairs at a 2.7 µm offset, between the
M7 pairs, the grid builds (e345ab5). The PSM estimate on the placed top (30 mW of cells spread by
area, 32 mW a slice, 1.5 mW a register file; not a sign-off figure):

=========== ======================== ==========================
Net         0.12 µm every 10.8 µm    0.216 µm every 5.4 µm
=========== ======================== ==========================
VDD_AON     23.9 mV (3.41%)          20.8 mV (2.97%)
VSS         24.3 mV (3.47%)          18.9 mV (2.70%)
VDD_RT      11.0 mV (1.57%)          8.5 mV (1.22%)
=========== ======================== ==========================

The worst VDD_AON drop is now at the register files' pins. The macro columns read 9 to 14 mV and
the rest of the strip 3 to 5 mV, so the register files' own straps and stacks are the next
change. The limit is 1.92%.

Scan links through shared wire buffers
--------------------------------------

The clock tree stage stopped in the reorder's new end check:

.. code-block:: text

   [ERROR FLW-0923] chain 16: scan_out follows gen_slice\[2\].u_link.slice_fill_rsp_data\[60\]$_DFFE_PP_,
     not the chain's last flop

Placement repair had put a wire buffer on the link out of ``slice_fill_rsp_data[2]``, and the
buffer also drove a buffer of functional loads. The forward walk followed only buffers that drive
one pin, so it stopped at 1,504 of the chain's 4,185 flops. Before the check existed, the reorder
would have cut the chain there without a word. The walk now follows every buffer and removes
only those behind the last shared one (1bf835f). All three chains trace in full:

.. code-block:: text

   chain 16:  4185 flops in 33 arrival bins from 173.8 to 340.0 ps, 0 link buffers removed
   chain 17:  4185 flops in 32 arrival bins from 174.2 to 335.8 ps, 0 link buffers removed
   chain 18:   288 flops in 4 arrival bins from 50.1 to 124.0 ps, 0 link buffers removed

Slice clock trunk
-----------------

With the chains fixed, global route repaired setup to its 10 ps margin but left hold at
-64.9 ps, 883 endpoints, with only 7 hold buffers placed:

.. code-block:: text

   final |  54 |  7 |  0 | +0.0% | -64.859 | -7773.297 | u_slice3/trv_req1_entry0[50]

Every endpoint was a traversal request pin of a slice. Those nets are never buffered (a repair
buffer there would be an always-on cell on a VDD_RT net), so only the clock can fix them. One
BUFx12 at the middle of the strip drove all four branches of the slice trunk, 57 fF, and the far
branches saw 334 ps slew:

.. code-block:: text

   clkbuf_slice_middle/Y (BUFx12_ASAP7_75t_L)      57.4 fF   43.9 ps
   clkbuf_slice_slice3/A (BUFx8_ASAP7_75t_L)      334.2 ps slew, 111.0 ps of wire
   gen_slice[3].u_clock_gate.u_icg/GCLK (ICGx1)   218.3 ps slew, 111.4 ps
   u_slice3/clk                                    408.3 ps (SS), 44 ps ahead of the top's mean register

Each gate now has its own driver at the middle and a repeater halfway, and a buffer beside the
gate only within 200 µm of the port. The gates are ICGx3. Timed on placement parasitics after the
tree, the slice pins are reached at 240 ps (slices 1 and 2) and 310 ps (slices 0 and 3) at SS.

The change showed a narrow window. Reached earlier, ``trv_req0_valid``, which runs deep into the
slice, fails setup (-12 ps at 225 ps). Reached later, the request entries, which are registered
at the slice pins, fail hold. At SS the window is about 240 to 295 ps. At FF the entries' hold
still missed by 30 ps at the far slices, because wire is a larger share of the trunk there than
of the top's own tree. Traversal inputs that miss the hold margin and have more than 150 ps of
setup slack now take HB4xp67 as their port buffer (112 of them). A delay cell in place of the
BUFx2 on the worst entry moved its FF hold slack as follows:

======================= ============
Port buffer             Hold (FF)
======================= ============
BUFx2_ASAP7_75t_R       -29.8 ps
HB1xp67_ASAP7_75t_R     -27.1 ps
HB2xp67_ASAP7_75t_R     -18.0 ps
HB3xp67_ASAP7_75t_R     -7.7 ps
HB4xp67_ASAP7_75t_R     +1.9 ps
======================= ============

================================= =============== ===============
After                             One trunk       Branch a gate
================================= =============== ===============
hold after the tree's repair      -78.6 ps        +2.7 ps
global route setup (to margin)    +10.5 ps        +10.3 ps
global route hold (to margin)     -64.9 ps        +5.0 ps
hold buffers at global route      7               439
overflow                          0               0
================================= =============== ===============

The far slices keep little hold margin at FF on the request entries (about 2 ps on placement
parasitics), and the near slices little setup margin into ``trv_req0_valid`` (1 to 3 ps before
repair). Both are judged again on the routed top.
