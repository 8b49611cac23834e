Top, first routed database
==========================

The top of 2fa4128 (record *Top, strip grid, scan links and the slice clock trunk*), built with
the views of the slice's second routed run, went through detailed routing, the timing ECO and
its final report, and has a final database and a GDS with the slices' layout merged.

Detailed route
--------------

The router ended with no violation after seven passes in 3 h 53 min on six threads, beside the
slice's route and sign-off. The narrowed stacks of the port-buffer band left no M3 short there.

================ ====== ===== ===== ===== ===== ===== =====
Pass             0      1     2     3     4     5     6
================ ====== ===== ===== ===== ===== ===== =====
violations after 15,154 1,743 839   35    7     7     0
================ ====== ===== ===== ===== ===== ===== =====

The second route of the top (ac303b4) had stopped in its eleventh pass with 56 shorts.

Timing ECO
----------

.. code-block:: text

   ECO before: setup WNS -21.7 ps, TNS -337.1 ps, hold WNS -12.2 ps, 25 setup and 33 hold endpoints
   ECO setup round 1: 18 swaps, setup WNS 2.2 ps
   ECO hold round 1: 145 swaps, hold WNS -9.5 ps
   ECO: 163 cells changed flavour, wires unchanged
   ECO after: setup WNS 2.2 ps, TNS 0.0 ps, hold WNS -9.5 ps, 0 setup and 15 hold endpoints

Global route had read +10.3 ps setup and +5.0 ps hold, both to their margins. Setup is met after
the ECO. Fifteen hold endpoints stay short by up to 9.5 ps, which a flavour swap can't mend
because the cells on those paths are already at their slowest flavour or the swap would break
setup.

Final report
------------

The flow's final report stopped on its own drop analysis:

.. code-block:: text

   [ERROR PSM-0028] Cannot find net VDD in the design.

The flow analyses a supply named VDD unless told otherwise, and the top has VDD_AON, VDD_RT and
VSS. The top's settings now leave that analysis out, since sign-off analyses every supply from
the bump map. The report and GDS steps were then run on the same database.

First sign-off checks
---------------------

A sign-off run of a few checks (``--only electrical,slack,equiv,placement,grid,macros``, with the
slice views the top was built with) read the final database; the whole run was started beside
it and had not ended when this record was written.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   FAIL  grid         8 of 9 items passed
           fail connected/VDD_AON: 1423 pins and shapes are cut off: FILLER_0_2/VDD, ...
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   FAIL  electrical   9 of 19 items passed
           fail slew/func/SS: 24 pins over; worst _28435_/A 0.931 ns (at most 0.32)
           fail port_buffers: 286 ports meet logic with no buffer or pad between: apb_paddr[0], ...
   FAIL  slack        56 of 66 items passed
           fail hold/func/FF: -0.016868 ns, scan_in[1] to u_slice0/scan_in[1]; 55 of 20371 endpoints
           fail hold/iso/FF: -0.039737 ns, scan_in[1] to u_slice0/scan_in[1]; 649 of 15794 endpoints
           fail setup/shift/SS: -0.25933 ns, rst_n to u_apb_regs.u_clk_reset_sync.sync_stage1$_DFF_P_/D

Setup passes in ``func`` and ``iso`` at every corner.

* Grid. Fill and decap cells are placed in the port-buffer band after the band's cells were moved
  to VDD_RT, so the global rule left all 5,112 of them on VDD_AON, whose rails they don't touch.
  The ECO stage now connects every cell inside the band's region to VDD_RT on the database it
  writes (``ECO_SUPPLY_TCL``). The grid check passed, 9 of 9, on a copy of this database with
  that done. The top has not been rebuilt with it.
* Slew. The worst pins hang on ``scan_mode``, which reaches its loads from the port without a
  buffer.
* Port buffers. The placement step puts a BUFx2 at every port, and 286 ports of APB, AXI and
  test have none on the final database. Timing repair may remove buffers (its unbuffer move),
  which is the likely cause, but this was not traced.
* Hold. Of the ten worst ``func`` misses at FF, the worst is a scan input that passes through
  the top to ``u_slice0/scan_in[1]`` (-16.9 ps), and four are traversal inputs of ``u_slice3``
  (``trv_rsp0_ready`` -11.3 ps, request entries about -10.5 ps), one of the far slices. The
  slice clock window is therefore still too narrow at FF after routing. ``iso`` adds more
  misses. Only the ten worst paths of each mode and corner were read.
* The ``shift`` setup miss runs from ``rst_n`` into the clock-domain reset synchronizer's first
  stage, which the ``shift`` constraints time at the test clock.

The top's own checks on the final database pass: channels 5.292 and 5.130 µm, SLVT 5.1%, 44,256
standard cells, all 8,658 flops on their chains, the clamp check on the final netlist, and the
scan shift simulation through the top's final netlist with the slices' (260 s).

Whole sign-off run
------------------

``signoff run signoff/rsm_top.toml -j 10 -D slice_views=build/slice_views_r15`` was started on
the same database. When this record was last written, 25 checks had ended:

.. code-block:: text

   PASS  size, placement, structure, design, equiv, crossings, parasitics, corners, macros,
         bench, gatesim, power, coverage, exceptions, constrained, sdc
   FAIL  grid, electrical, slack, lvs, clocks (as above, and below)
   OPEN  routing      fail shorts: 1 shorts: VDD_AON to VDD_RT on M1 at 1.188 1.350 um
   OPEN  ir           fail drop/VSS: 2.674 % (at most 1.92), 18.7 mV at u_refill_unit.gen_macro[3].u_sram.u_macro
                      error drop/VDD_AON: VDD_AON is not in one piece; see the check grid
   FAIL  lvs          fail shorts: 1 shorts: VDD_AON to VDD_RT
                      fail opens: VDD_AON (FILLER_0_2/VDD on M1 at 1.782 1.350 um does not reach port VDD_AON)
   FAIL  clocks       fail port_skew/func/SS/clk: 0.16786 ns (at most 0.05555); 547 of 615 port registers over
                      fail slew/func/TT: 130.47 ps (at most 60); 6 of 8674 pins over

The routing short, the LVS short and open and the missing VDD_AON analysis all come from the
band's fill cells on VDD_AON (see Grid). On the copy with those cells moved to VDD_RT, the routing
check found no short (its only miss was the pending row with nothing under it). Later, ``rtl``
passed (6 of 6 items) and mutants passed (2 of 2); DRC was still running when the record was last written. The VSS drop agrees with the PSM estimate on the placed
top (2.70%) and is worst at a register file. The gate-level simulation passed on the final
netlist, and the workload's power was measured.
