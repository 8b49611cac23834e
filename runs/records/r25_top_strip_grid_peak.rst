Top, strip grid for the peak window (estimate)
==============================================

The strip grid was reworked on the trial placements of the 3:1 outline (record *Top, trial
builds on the 3:1 outline*) with the new estimator, ``make top-ir-estimate``
(``scripts/ir_estimate.tcl``). It runs PSM on VDD_AON, VDD_RT and VSS from the bump map's feed
points, takes the standard cells' power from OpenSTA at TT with an input activity of 0.5 (34.6
mW on VDD_AON), 1.5 mW for each register file and the slice's last sign-off figure (33.3 mW) for
each slice, because the slice's Liberty view has no power data. Every figure below is an
estimate and is not calibrated.

Calibration not done
--------------------

The calibration against sign-off on one database could not be made. The first routed top's
database, which sign-off measured, is no longer built, and sign-off does not measure IR on a
placed database:

.. code-block:: text

   SIGNOFF ERROR: --early has its own checks, and goes without --only, --record and --release
   (--only power,ir on a placed database)  error run: extraction found no routed net

The ratio is taken on the next routed top. The older estimate, with 30 mW of cells spread by
area, read within 1% of sign-off's VSS figure on the first routed top (record *Top, clock
balance, port buffers, power vias and the strip grid*), but it is a different method.

What carries the drop
---------------------

Each layer's or via level's resistance was set near zero in turn on the trial placed without
the routability mode:

============================== ========== ==========
Near zero                      VDD_AON    VSS
============================== ========== ==========
nothing (grid of e7c3407)      15.20 mV   11.05 mV
M8                             5.46       4.88
M9                             12.04      5.65
V8                             12.92      9.72
V5 to V7                       12.97      9.41
V1 to V4                       9.76       8.38
M5                             14.51      10.19
============================== ========== ==========

M8 carries most of the VDD_AON drop, east and west from the strip's one row of bumps. VSS leans
on M9, because it also arrives from the bumps over the slices.

Changes
-------

1. M8 straps in the strip are shared three to two for VDD_AON (VDD_AON, VSS, VDD_AON, VDD_AON,
   VSS on a 15 µm pitch). M8 was already at its widest width and wide-metal spacing.
2. The register files' M5 straps widen from 0.312 to 0.408 µm, a fourth column of cuts, with the
   stacks still at two rows so that the M6 tracks over the macros stay open.
3. A strap is added where a pin channel's rows end more than half the M5 pitch from a strap of a
   net. The worst VSS cell sat at such a row end, 3 mV above its neighbours.
4. M7 goes to the M5 pitch (5.4 µm). The top routes 0.3% of its M7.

=========================================== ========== ========== ==========
Grid, trial placement                       VDD_AON    VDD_RT     VSS
=========================================== ========== ========== ==========
e7c3407                                     14.22 mV   5.16 mV    12.96 mV
changes 1 and 2                             11.44      5.16       14.00
and change 3                                11.33      5.16       11.67
and change 4 (committed)                    11.19      5.16       11.54
=========================================== ========== ========== ==========

On the placement without the routability mode, which the flow now uses, the committed grid reads
11.96 mV on VDD_AON and 11.85 mV on VSS, against the 13.44 mV limit and the 12.1 mV aimed at. The
worst points are a write-combining and a refill register file. Global route still had no
overflow (wirelength +0.12%). Not kept: the other bump checkerboard phase (VDD_AON 14.86 mV), an
eleventh bump column (15.35 mV), M8 two to one for VDD_AON (VSS 14.51 mV) and an M5 pitch of 2.7
µm (VDD_AON 15.09 mV). The midpoint between two VDD_AON bumps always falls within the 123 µm span
of the register files. Detailed routing has not been run on the new grid.
