Top, clock balance, port buffers, power vias and the strip grid
===============================================================

Each cause found in the top's whole sign-off run (record *Top, whole sign-off run on the ECO
database*) was taken to the earliest stage that shows it and tried on the placed top of that
run. The fixes are in a874015, f846152 and 2f082ba. The top was then rebuilt from synthesis with
all of them (record to follow).

Port buffers
------------

ORFS's global placement step calls ``remove_buffers`` right after the hook that buffers the
ports, whenever placement is timing-driven:

.. code-block:: text

   [INFO RSZ-0027] Inserted 331 BUFx2_ASAP7_75t_R input buffers.
   [INFO RSZ-0028] Inserted 391 BUFx2_ASAP7_75t_R output buffers.
   [INFO RSZ-0026] Removed 2993 buffers.

The hook now marks each new port buffer dont_touch. Run on the same floorplan, the step removed
2,254 other buffers and kept all 722 port buffers. With a buffer at each port, repair can also
buffer ``scan_mode``, whose net reached 931 ps of slew from the port.

Clock tree balance
------------------

The clock tree stage was run on the placed top alone, and each register's clock arrival was read
at SS and FF on placement parasitics.

================================================ ========== ========== =============== ===============
Tree                                             Spread SS  Link regs  AXI read regs   Result at the end of the stage
================================================ ========== ========== =============== ===============
no insertion delay (first routed top)            346-727 ps +102 ps    -105 ps         setup 0, hold +2.7 ps
same, every ICGx1 made ICGx3                     349-735 ps +106 ps    -107 ps         setup 0, hold +2.1 ps
insertion delay, slice clock gates off the tree  434-713 ps +2 ps      +64 ps          setup -40.4 ps, hold +3.1 ps
================================================ ========== ========== =============== ===============

The columns give the mean offset of the 2,048 link data registers and of the 256 AXI read data
registers from the mean of all registers. Without insertion delay, the registers behind the top's
205 clock gates arrive 160 ps after the ungated ones, and a larger clock gate does not change
that: the delay is in the gates' subtrees. The slices' own clock gates had kept the tree builder
from using insertion delay, because it read the slices' insertion delay through them. Taken off
the tree before it is built (they are fed from their own trunk afterwards), they no longer do,
and the builder adds 66 delay buffers to balance the top's gates. The link registers, whose
absence in ``iso`` moved the mean by up to 40 ps, now sit at the mean.

Global route of the third tree ended with no overflow and setup met to its 10 ps margin. Hold
stayed at -18.2 ps on AXI read data into ``u_refill_unit.return_data_q``, whose port nets had no
buffer in that placement, so repair could not add delay there. ``-balance_levels`` is obsolete in
this OpenROAD (CTS-0132) and changed nothing. Moving far port registers onto leaves near the mean,
tried as a script after the tree, made hold worse and was dropped.

Scan inputs
-----------

The flow's constraints hold the ``clk`` scan inputs 50 ps longer than ``func``, for the ``iso``
shift of the mean.

Power vias
----------

The 198 M4.W.3 markers are the M4 pads of the bank power vias inside the slices, which pdngen
sizes to the banks' 0.096 um pins:

.. code-block:: text

   via4_5_216_96_2_1_250_58:   M4 -108 -48 108 48   (1,430 in the slice)
   VIA45_1_2_58_58:            M4 120x96            (the register files at the top)

The ECO stage now raises the via's bottom enclosure by 12 nm, which makes the pad 0.120 um tall,
five times the 0.024 um minimum width, on the database it writes. It was tried on the routed
slice and the routed top.

Strip grid
----------

PSM estimates on the placed top, with 30 mW of cells spread by area, 1.5 mW a register file and
32 mW a slice. The VSS figure of the first row agrees with sign-off's 18.7 mV on the routed top.

=================================================== =========================== ========================== ==========
Grid                                                VDD_AON worst               VSS worst                  GRT overflow
=================================================== =========================== ========================== ==========
first routed top                                    20.73 mV, u_write_queue[2]  18.78 mV, u_refill_unit[3] 0 (M6 19.73%)
register-file M5 0.216 um, unlimited M5-M8 cuts     17.01 mV, between files     13.78 mV, between files    0, 30 extra iterations
gap straps, M5 0.216 um every 1.08 um               13.51 mV, u_refill_unit[1]  11.89 mV                   not run
gap straps, M5 0.312 um every 1.08 um (2f082ba)     12.73 mV, u_write_queue[2]  11.29 mV                   0 (M6 19.73%)
=================================================== =========================== ========================== ==========

pdngen's channel repair had left 24 nm M5 straps in the three 4.6 um rows between back-to-back
register files, with no stack to M8 (PDN-0110), and the cells there dropped 7 mV more than their
neighbours. The grid now finds those rows by query and adds a 0.216 um strap for each net the
5.4 um pattern misses. pdngen drops a one-strap stripe set 0.072 um from a strap of the other
net, so each added strap keeps 0.144 um clear. Unlimited cuts over the register files pushed the
crossing off M6 and were not taken.

The remaining VDD_AON drop is the M8 run east and west from the one VDD_AON bump over the macro
span (x = 263.8 um) to macros about 40 um away. M8 is already at its widest width and wide-metal
spacing. Not tried: packing the register files closer to that bump, or the other phase of the
strip's bump checkerboard, which would put VDD_AON bumps at x = 213.8 and 313.8 um.
