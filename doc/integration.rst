===========================
Vinca-RSM Integration Notes
===========================

You integrate Vinca-RSM as one hard block, ``rsm_top``. It holds four stack slices
(``u_slice0`` to ``u_slice3``) in a row along its south edge on the switched supply VDD_RT, and
an always-on strip along its north edge on VDD_AON with the spill engine, the AXI4 master, the
APB registers, the power sequencer and the isolation clamps. The traversal pipeline connects on
the south edge, the L1 on the north edge, and APB, the power controller, resets and scan on the
west edge. The ports and registers are specified in *Vinca-RSM Interface*, and the design in
*Vinca-RSM Specification*.

The design is not signed off. Its open items stand in ``signoff/pending``, and the README gives
the targets against the measured results. The slice is routed on its 139.104 x 115.56 µm
outline, which gives a block of about 3:1, and passes its whole sign-off run (run record *Whole
sign-off runs with the power vias in place and the removal step*). The top is the one routed with
the legal slice trunk (*Top, the legal slice trunk routed in detail*), finished with its macro
power vias in place and the removal step in ``shift``, and its whole sign-off run in the same
record ends SIGNOFF OPEN. The figures below come from that record unless they name another run.
Figures that were computed from the flow's scripts say so.


Outline and orientation
=======================

The outline follows from the slice's LEF by the rule in ``flow/rsm_top/outline.tcl``, with the
channel (5 µm), the port-buffer band (8 rows) and the strip height (64.8 µm) of the top's flow
settings. The figures below were computed with that script from a slice of 139.104 x 115.56 µm,
and the routed slice and top of the run records have this outline.

=============================== =========================================================
Item                            Current outline (computed)
=============================== =========================================================
block die                       574.560 x 191.970 µm, 110,298 µm², aspect 2.99:1
block core                      (1.080, 1.080) to (573.480, 190.890) µm
slice die, core                 139.104 x 115.56 µm, core 136.944 x 113.4 µm
slice origins (R0)              x = 1.296, 145.584, 289.872 and 434.160 µm, y = 5.400 µm
slice pitch, channels           144.288 µm pitch, 5.184 µm between slices, 5.130 µm to
                                the strip
port-buffer band (VDD_RT)       y = 1.080 to 3.240 µm, the whole core width
strip (VDD_AON)                 y = 126.090 to 190.890 µm
=============================== =========================================================

The locked outline goals are 16,200 µm² for the slice die and 111,000 µm² for the block die, and
the computed outline meets both (16,074.9 µm² and 110,298 µm²).

The pins are placed for ``R0``, with the traversal pipeline below the south edge and the L1
above the north edge. Because the gate direction of the PDK is fixed, only ``R0``, ``MX``,
``MY`` and ``R180`` are legal placements of the block. ``MY`` reverses the slice order along the
south edge.


Pins
====

Every signal pin is a 0.024 x 0.192 µm rectangle on the die edge, 0.024 µm along the edge. The
positions below are those of the top's LEF that ``make views`` wrote from the final database of
record *Whole sign-off runs with the power vias in place and the removal step*; they are pin
centres.

======== ================================================== ===== ===== ============ ===============================
Edge     Ports                                              Count Layer Pitch        Position (µm)
======== ================================================== ===== ===== ============ ===============================
south    ``trvS_*`` traversal request and response, in      1,704 M5    0.192 µm     below each slice pin, see the
         slice order                                                                 table below
north    ``m_axi_ar*``, ``m_axi_r*`` (west of ``clk``)      328   M5    0.144 µm     x = 239.628 to 286.716
north    ``clk``                                            1     M5                 x = 287.292, the die centre
north    ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*`` (east)   362   M5    0.144 µm     x = 287.868 to 339.852
west     ``pclk``, ``presetn``, ``apb_*``, ``pwr_*``,       126   M4    0.192 µm     y = 189.900 down to 165.900,
         ``rst_n``, ``scan_mode``, ``scan_en``,                                      in this order, within the
         ``scan_in*``, ``scan_out*``                                                 strip
======== ================================================== ===== ===== ============ ===============================

Each traversal pin sits straight below the slice pin that it feeds, and each bit passes one
buffer in the VDD_RT band and nothing else in the top. Port 0 of a slice is centred on the west
half of the slice and port 1 on the east half. Within a port the order is ``req_valid``,
``req_ready``, ``req_op``, ``req_first``, ``req_slot``, ``req_entry0``, ``req_entry1``,
``rsp_valid``, ``rsp_ready``, ``rsp_slot``, ``rsp_status`` and ``rsp_entry``, with the bits of a
bus in ascending order from west to east.

======== ========================= =========================
Slice    Port 0 (µm)               Port 1 (µm)
======== ========================= =========================
0        x = 15.708 to 56.412      x = 85.260 to 125.964
1        x = 159.996 to 200.700    x = 229.548 to 270.252
2        x = 304.284 to 344.988    x = 373.836 to 414.540
3        x = 448.572 to 489.276    x = 518.124 to 558.828
======== ========================= =========================

The block has no AxLOCK, AxCACHE, AxPROT, AxQOS, AxREGION or user signals, so you tie them at
integration as the L1 needs for normal, non-exclusive accesses. The LEF obstructs M1 to M8 over
the whole block, leaving only a 0.3 µm strip of the pin layers free along the south and north
edges, so you connect every pin from outside the block.


Supplies and bumps
==================

============ ======= ============================================================================
Supply       Level   Use
============ ======= ============================================================================
VDD_AON      0.7 V   the strip (domain PD_AON), always on
VDD_RT       0.7 V   the four slices and the port-buffer band (domain PD_RT), switched by the
                     chip's power controller outside the block
VSS          0 V     shared by both domains and joined in metal across the strip edge
============ ======= ============================================================================

The block has no power switch, no level shifter and no retention. Its supply pins are the M9
straps: 2.0 µm wide on a 3.125 µm step, supply and VSS alternating, VDD_AON over the strip and
VDD_RT over the band and the slice row. The slices route signals on M1 to M6 and bring their VDD
and VSS out on M8, where the top's M9 lands. The top routes signals on M1 to M7 and uses M8 and
M9 for power. No layer up to M9 is left to the chip over the block, and the bumps land on the M9
straps through their pads.

Bumps stand on a 50 µm array centred on the die. Rows that lie wholly over the strip carry
VDD_AON and VSS, rows below it VDD_RT and VSS, in one checkerboard. Each bump lands through a
20 µm square pad, and the M9 straps are phased to the bump columns, so that every pad covers
three straps of each of its nets. Your bump grid must therefore land exactly on the block's bump
positions. The bump map in ``signoff/rsm_top.bumps.toml`` is written by ``make bumps`` from the
slice's LEF, and it has 12 columns at x = 12.28 + 50k µm (k = 0 to 11) in these rows:

=============== ======================== =========================================
Row (y, µm)     Over                     Bumps, west to east
=============== ======================== =========================================
13.59           slices                   6 VDD_RT, 6 VSS, starting with VDD_RT
63.59           slices                   6 VDD_RT, 6 VSS, starting with VSS
113.59          slices                   6 VDD_RT, 6 VSS, starting with VDD_RT
163.59          strip                    6 VDD_AON, 6 VSS, starting with VSS
=============== ======================== =========================================

That is 48 bumps: 18 VDD_RT, 6 VDD_AON and 24 VSS. Every row lies wholly over the slice row or
wholly over the strip (y = 126.09 to 190.89 µm).

IR drop
-------

Static IR drop may reach 3% of the supply on each rail at 1.25 times peak power. The slice's
drop, fed from where the top's M9 crosses its M8 pins, adds to the top's drop from the bumps, so
the budget is shared out between the levels. Sign-off analyses the peak power and holds each
level to its share divided by 1.25. VDD_AON is held to the top's share.

======== ==================== =============== =============
Level    Share at 1.25 x peak Limit at peak   At 0.7 V
======== ==================== =============== =============
slice    0.6%                 0.48%           3.36 mV
top      2.4%                 1.92%           13.44 mV
total    3.0%                 2.4%            16.8 mV
======== ==================== =============== =============

The peak is the full-rate push phase of the testbench run ``workload``, from 5472.8 to
6272.7 ns, in which every port pushes each cycle (8.000 operations a cycle) and AXI writes one
beat a cycle. Over it, sign-off measured 32.6 mW for the slice on the current outline (*Slice,
reshaped for the 3:1 block*) and 197.1 mW for the top with its four slices (*Whole sign-off runs
with the power vias in place and the removal step*). Sign-off takes the SRAM power as an
estimate from an abstract model, 2.0 mW for each ``fakeram_256x64`` (8.0 mW a slice) and 1.5 mW
for each ``fakeregfile_64x64`` (12.0 mW in the top).

The slice figures below come from *Slice, IR at each slice's bump offset* and give the worst of
the four offsets. The top's come from *Whole sign-off runs with the power vias in place and the
removal step*.

============ ============ ====================================================
Rail         Level        At peak
============ ============ ====================================================
VDD (VDD_RT) slice        0.292%
VSS          slice        0.317%
VDD_RT       top          0.846% (5.92 mV, at ``u_slice3``)
VDD_AON      top          1.9229% (13.46 mV, at ``u_write_queue.gen_macro[1]``)
VSS          top          1.743% (12.2 mV, in the strip)
============ ============ ====================================================

VDD_RT and VSS are within the top's limit, and VDD_AON misses it by 0.02 mV and is open in
``signoff/pending``.


Power domains and sequence
==========================

The UPF (``upf/rsm.upf``) defines two domains. PD_AON (supply set SS_AON) is the whole top.
PD_RT (SS_RT) holds ``u_slice0`` to ``u_slice3`` and the traversal port buffers
``u_trvS_in_buffer`` and ``u_trvS_out_buffer`` in the band.

Every slice output into the top passes a clamp, an ``AND2x2_ASAP7_75t_R`` in the always-on parent
that forces it to 0 while ``iso_en`` is 1 (1,160 clamps, which the UPF names one by one). The
PDK has no isolation cells, so the UPF points its isolation strategy at these gates. The traversal
ports carry no clamp, because their driver and receiver, the traversal pipeline, must be on VDD_RT
too. While VDD_RT is off the traversal outputs are unknown, and every always-on output stays
known. The power state table has two states, ``run`` (both rails on) and ``slices_off`` (VDD_RT
off). The clamp netlist check passes on the top's final netlist, and the four-state power-cycle
simulation passes on the RTL (``make power-cycle``) and on the final netlists of both levels
(``make power-cycle-netlist``, about 7 minutes), both in *Whole sign-off runs with the power vias
in place and the removal step*. On netlists ``scan_out`` is judged only while VDD_RT is off,
because the last flop of each scan chain shows on it in functional mode and has no reset.

The power controller and the sequencer use a four-phase handshake on ``pclk``. The controller
raises ``pwr_off_req``, waits for ``pwr_off_ack`` and then turns VDD_RT off. To power up, it
turns VDD_RT on, drops ``pwr_off_req`` once the supply is stable and waits for ``pwr_off_ack`` to
fall. The ``clk`` part of the sequencer follows the synchronized level of the request, not its
edges, so if VDD_RT is off when ``rst_n`` is released, ``pwr_off_req`` must already be 1.

The steps below are counted at the sequencer's outputs, from its RTL (``rsm_power_sequencer``),
for ``clk`` at 900 MHz and ``pclk`` at 100 MHz. ``pwr_off_ack`` rises on the 4th ``pclk`` edge
after the edge that raises the request, and falls on the 5th after the edge that drops it. Each
crossing can take one more cycle of its synchronizer, which makes the bound the 5th edge for a
rise and the 6th for a fall.

=============================== ================================== ==================================
Step                            Power-off (request rises)          Power-on (request falls)
=============================== ================================== ==================================
request into ``clk``            2 cycles                           2 cycles
next ``clk`` edge               ``iso_en`` and slice reset          slice clocks started, reset held
                                asserted together
slice clocks in reset           8 cycles, then stopped             16 cycles, then reset released
isolation                       closed since the first step        ``iso_en`` released 1 cycle later
state to ``pclk``               1 ``clk`` and 2 ``pclk`` cycles    1 ``clk`` and 2 ``pclk`` cycles
acknowledge                     set 1 ``pclk`` cycle later         cleared 1 ``pclk`` cycle later
``pwr_off_ack`` changes on       4th ``pclk`` edge, 5th at most     5th ``pclk`` edge, 6th at most
=============================== ================================== ==================================

The clamps close on the edge that asserts ``iso_en``, and the slice flops, which reset
synchronously, clear on later edges while their clocks still run.

``scan_mode`` forces ``iso_en`` and the slice resets inactive, so scan shifts through the
clamps. You must therefore run scan with VDD_RT on.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is asserted
asynchronously and released through a two-flop synchronizer of its own domain. ``rst_n`` is also
the AXI reset (ARESETn), so you must reset the L1 with it. The bounds on the ports after each
reset are given in *Vinca-RSM Interface*, section Timing bounds.

============== ==================================================================================
Reset alone    What it does
============== ==================================================================================
``rst_n``      Clears the stacks, the engine, the counters and the AXI state, and invalidates the
               ``clk`` copy of the configuration. The sequencer resets the slices with their
               clocks running and then follows the request again. The APB registers, the
               committed configuration and ``pwr_off_ack`` keep their values, and the copy is
               reloaded from the committed configuration after the release. The acknowledge can
               still complete a sequence step that ended before ``rst_n`` was asserted.
``presetn``    Returns the APB registers to their reset values, so ``CTRL.ENABLE`` falls,
               ``req_ready`` falls and the operations in flight complete. The ``clk`` copy, the
               counters, the stacks and the engine are kept. ``pwr_off_ack`` is loaded with the
               synchronized OFF status, so the handshake is not disturbed.
============== ==================================================================================

Software
--------

Before you request power-off, every ray must have retired, with every pop answered and no refill
outstanding. No register write is needed, because the sequencer holds the slices in reset, with
``req_ready`` at 0, before it raises the acknowledge. A commit may be made while the slices are
off, since the top counts a slice that is not live as drained.

After power-on the slices hold no state and every slot is empty. The configuration copy, the
engine and ``CTRL.ENABLE`` are unchanged, so no commit is needed, and ``req_ready`` rises once the
sequencer is in ``ON`` (``STATUS.SLICES_ON`` reads 1) and ``cfg_enable`` is 1. If ``presetn`` was
asserted while the slices were off, you configure again: write the bases and ``BLOCKS``, write 1
to ``COMMIT``, wait for ``STATUS.COMMIT_BUSY`` to clear and then set ``CTRL.ENABLE``.


Clocks
======

======== ================== =========== ========= ================================================
Clock    Pin                ``func``,   ``shift`` Reaches
                            ``iso``
======== ================== =========== ========= ================================================
``clk``  north centre, M5   1.111 ns    10 ns     the four slices through their clock gates, the
                                                  engine, AXI, the sequencer's ``clk`` part and
                                                  scan chains 0 to 17
``pclk`` west edge, M4      10 ns       10 ns     the APB registers, the handshake, their
                                                  synchronizers and scan chain 18
======== ================== =========== ========= ================================================

``pclk`` is asynchronous to ``clk``. The constraints drive both clock pins with a
``BUFx4_ASAP7_75t_R``. The scan shift clock is ``clk`` and ``pclk`` themselves at 10 ns
(100 MHz), with ``scan_mode`` and ``scan_en`` at 1.

Each slice clock gate is fed from the ``clk`` port through a trunk of its own, so that the slice's
``clk`` pin is reached ahead of the top's link registers by the slice's own insertion delay. The
figures below are clock arrivals in ``func`` on the final databases with their extracted wires.
The slice's row is the mean register arrival from its own ``clk`` pin in its sign-off run
(*Slice, reshaped for the 3:1 block*); the top's rows come from ``make top-clock-report`` on the
top of *Whole sign-off runs with the power vias in place and the removal step*, counted from the
top's clock pins, at SS and FF (TT in that record's log).

=============================== ============== ============== ==============================
Point                           SS (ps)        FF (ps)        Note
=============================== ============== ============== ==============================
slice, its registers from its   280.8          160.5          203.9 at TT
``clk`` pin
top, slice ``clk`` pins         330.3 to 335.9 176.2 to 179.8
top, registers in the slices    584.2 to 589.8 325.4 to 329.0 through the slice models
top, link registers             576.3 to 605.9 288.1 to 300.9 837 to 844 a slice
top, port registers on ``clk``  594.9          298.7          mean of 624; -17.7 to +47.6
                                                              about it at SS
top, port registers on ``pclk`` 211.2          104.6          mean of 163
top, all registers              205.1 to 667.0 100.8 to 334.5 8,683 registers
=============================== ============== ============== ==============================

The port budgets count from the mean clock arrival at the block's port registers, not from the
``clk`` pin. You therefore clock the traversal pipeline's and the L1's interface registers at that
mean arrival. The block's constraints already hold 30 ps of setup and 8 ps of hold uncertainty,
and any skew that you add between your registers and that mean comes out of your own share of the
budget on setup (450 ps or 610 ps), and out of your clock-to-output on hold, because the minimum
delays are 0. Sign-off also holds every port register within 55.6 ps (5% of the period) of the
mean at every corner, and the top's port registers pass it in every mode (at most 47.6 ps at SS
in ``func``).


Timing constraints
==================

Timing is closed at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and hold also at FF
(0.77 V, 0 C). The SRAM banks and register files have typical-only Liberty views and take a 10%
derate at every corner. Inputs are driven by a ``BUFx2_ASAP7_75t_R``, and every output sees
4 fF.

========= ======================================== ==================================== ==============================
Mode      ``rsm_top``                              ``rsm_slice``                        Case analysis
========= ======================================== ==================================== ==============================
``func``  ``constraints/rsm_top/func.sdc``         ``constraints/rsm_slice/func.sdc``   ``scan_mode`` 0, ``scan_en`` 0
``iso``   ``constraints/rsm_top/iso.sdc``          none                                 as ``func``, and ``iso_en`` 1
                                                                                        at the sequencer's flop
``shift`` ``constraints/rsm_top/shift.sdc``        ``constraints/rsm_slice/shift.sdc``  ``scan_mode`` 1, ``scan_en`` 1
                                                                                        at the scan flops' SE pins
========= ======================================== ==================================== ==============================

``iso.sdc`` reads ``func.sdc`` from its own folder, so you keep the two together. It finds the
clamp enable flop by its netlist name (``u_power_sequencer.iso_q*``). Every mode file takes the
procedure ``at_mean_arrival`` from the sign-off installation (``/opt/signoff/sdc.tcl``), which
sets the port delays against the mean clock arrival, so your timing tool needs it or the
equivalent latency. ``flow.sdc`` and ``model.sdc`` serve the flow and the Liberty models only.

Port budgets at the top, maximum and minimum delay against the mean clock arrival:

============================ ======== ====================== ====================== ======================
Ports                        Clock    ``func``               ``iso``                ``shift``
============================ ======== ====================== ====================== ======================
``trv*``                     ``clk``  450 / 0 ps             450 / 0 ps             450 / 0 ps
``m_axi_*``                  ``clk``  610 / 0 ps             610 / 0 ps             610 / 0 ps
``apb_*``, ``pwr_*``         ``pclk`` 5 / 0 ns               5 / 0 ns               5 / 0 ns
``scan_in[17:0]``            ``clk``  250 / 0 ps             250 / 0 ps             2.5 / 0 ns
``scan_in[18]``              ``pclk`` 2.5 / 0 ns             2.5 / 0 ns             2.5 / 0 ns
``scan_out[18:0]``           chain    not timed              not timed              2.5 / 0 ns
``scan_en``                  ``clk``  held at 0              held at 0              2.5 / 0 ns
``rst_n``, ``presetn``       own      0, bounded (below)     0, bounded (below)     250 / 0 ps
============================ ======== ====================== ====================== ======================

A traversal path inside the block has 631 ps, an AXI path 471 ps and an APB path 4.97 ns.

Every timing exception, with its reason as the constraints give it:

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay 1111 -ignore_clock_latency`` from ``rst_n`` and ``presetn``, and
       ``set_false_path -hold`` from them
     - ``func``, ``iso``
     - Both resets are asserted asynchronously and released through a two-flop synchronizer in
       their own domain, so the bound of one ``clk`` period is what times them.
   * - ``set_max_delay 1111 -ignore_clock_latency`` between ``clk`` and ``pclk`` both ways, and
       ``set_false_path -hold`` both ways
     - all
     - Configuration and counter values cross as held data behind two-flop synchronizers (a
       level handshake for the commit, a toggle for a counter read), and the data must settle
       before the request has passed the two stages.
   * - ``set_max_delay 6111 -ignore_clock_latency`` from ``pwr_off_req``
     - all
     - The request goes straight from its pin into a ``clk`` synchronizer, so its bound is its
       5 ns budget plus one ``clk`` period.
   * - ``set_false_path`` to ``scan_out[*]``
     - ``func``, ``iso``
     - The chains shift only in ``shift``. With ``scan_en`` at 0 nothing reads the scan outputs,
       and the paths from the east slices' clamps to the west edge would otherwise be timed at
       1.111 ns.
   * - ``set_max_delay 5000 -ignore_clock_latency`` from ``scan_en`` to ``pclk``
     - ``shift``
     - ``scan_en`` is timed from ``clk`` and also reaches the ``pclk`` clock gates and chain 18.
       It is held through the shift, so its bound there is half the shift period rather than
       the crossing bound of one ``clk`` period.
   * - ``set_max_delay 2500 -ignore_clock_latency`` from ``rst_n`` to ``pclk``
     - ``shift``
     - The test-mode bypass takes ``rst_n`` around the ``clk`` reset synchronizer and through the
       whole ``clk`` reset tree into the ``pclk`` synchronizer of that reset, one bit that is
       held through the shift.

The slice's own constraints have no exception. Its port budgets (traversal 500 ps, engine side
540 ps with a 20 ps minimum input delay) are derived in *Vinca-RSM Specification*, section Slice
partition budgets, and matter to you only if you time the block flat.


Test
====

Full scan applies at both levels, with every chain on one clock and in one power domain. No chain
ends on the first stage of a synchronizer, because those stages and the reset synchronizers stay
plain flops and are left out of the chains (16 flops in the top, none in a slice).

=========== ======================================= ======================== ============== =======
Chains      Ports                                   Clock                    Flops          Domain
=========== ======================================= ======================== ============== =======
slice S     ``scan_in[4S+k]``, ``scan_out[4S+k]``   gated ``clk`` of slice S 1,819 to 1,820 PD_RT
            for chain k (0 to 3)                                             a chain
top 16, 17  ``scan_in[17:16]``, ``scan_out[17:16]`` ``clk``                  4,180, 4,179   PD_AON
top 18      ``scan_in[18]``, ``scan_out[18]``       ``pclk``                 288            PD_AON
=========== ======================================= ======================== ============== =======

The lengths are read from the final databases of *Whole sign-off runs with the power vias in
place and the removal step* (``scripts/check_scan.tcl``: 7,279 of 7,279 flops a slice and 8,647
of 8,647 in the top on chains). The scan shift simulation passed through every chain of both
final netlists in the same record (4 chains of the slice, 19 of the top with its slices).

Shift runs with ``scan_mode`` and ``scan_en`` at 1 and both clocks at 10 ns. ``scan_en`` is also
the test enable of every clock gate, the slice clock gates included. The ``shift`` constraints
hold it at 1 on the scan flops' SE pins and time the port, because a static timer passes no clock
through a clock gate whose test enable is a constant 1. If you hold ``scan_en`` at the port
instead, every flop behind a clock gate, the four slices included, is left unclocked. The chains are stitched by
location after placement and reordered after the clock tree, so you take the chain order from
the final netlist of each build. The scan flops (``SDFHx*``) have only an inverted output, so the
value inverts at every link.


Hand-off views
==============

``make views`` builds both levels to GDS where their inputs have changed, writes the LEF and a
Liberty model for each corner from the routed databases, and gathers the views in
``build/views``. Each level's detailed route took 3 to 4 hours in the recorded runs.

============= ====================================== ======================================
View          ``build/views/rsm_slice/``             ``build/views/rsm_top/``
============= ====================================== ======================================
GDS           ``6_final.gds``                        ``6_final.gds``, the slices merged
LEF           ``rsm_slice.lef``                      ``rsm_top.lef``
Liberty       ``rsm_slice_slow.lib`` (SS),           ``rsm_top_slow.lib`` (SS),
              ``_fast.lib`` (FF), ``_typical.lib``   ``_fast.lib`` (FF), ``_typical.lib``
netlist       ``6_final.v``                          ``6_final.v``
SPEF          ``6_final.spef``                       ``6_final.spef``
SDC           ``func.sdc``, ``shift.sdc``            ``func.sdc``, ``iso.sdc``, ``shift.sdc``
UPF                                                  ``build/views/upf/rsm.upf``
============= ====================================== ======================================

The Liberty models are written with the ``func`` constraints and scan idle, so you time ``iso``
and ``shift`` on the netlist with its SPEF and the SDC of that mode. ``make views-readback`` does
that as you would: it loads the top's netlist with the slice's LEF and Liberty, the SPEF and each
mode's SDC, at SS and FF, and fails on any unmatched object, warning or error. On the views of
*Whole sign-off runs with the power vias in place and the removal step* it links 44,724
instances and 4 slices in every mode, with setup +1.6 ps (``func``), +0.7 ps (``iso``) and
+527.8 ps (``shift``) at SS and hold +5.5 ps (``func``) at FF.

What was not checked
--------------------

* The top is not signed off. Its whole sign-off run (*Whole sign-off runs with the power vias in
  place and the removal step*) ends SIGNOFF OPEN, and what is open stands in ``signoff/pending``:
  100 M4.S.2 markers (40 nm) in the drc check's 232 of 1,160 windows, where signal wires on M4
  end 36 nm from the SRAM bank pins' covers inside the slices; VDD_AON at 1.9229% (13.46 mV)
  against 1.92%, at a register file; one link register clock pin at 61.4 ps of slew at TT
  against 60 ps; and 26 test-port pins over 320 ps of slew at SS. Setup, hold and removal are
  met in every mode at every corner, and lvs passes.
* The slice is signed off on the current outline, with the figures of its run records.
* The SRAM banks and register files have no layout in the PDK, so the GDS holds no shapes for them,
  and sign-off draws their pins from the LEF.
* Estimates, because they rest on the typical-only SRAM and register file views or on an
  abstract model: every timing figure through the macros and their hold at FF, the Liberty models
  of both levels at every corner, and the macro power used for IR drop.
* Flat timing across both levels (``scripts/flat_timing.sh --from signoff``, on the sign-off
  netlists and parasitics of both levels in the same record): hold is met in every mode at SS
  and FF (+1.6 ps at FF) and ``shift`` is met, but setup at SS misses by 38.8 ps in ``func`` and
  40.4 ps in ``iso``. 12 ps of it comes from the script taking its port budgets over the
  slices' registers too, which the top's sign-off leaves out; the rest lies on the paths from the
  eight ``trvS_rspP_ready`` inputs into the slices' response queues, where the slice's model,
  taken with no transition at its inputs, reads setup 54 ps better than the two levels together.
  If you time the block flat, expect those paths.
