Top, overflow map of the 49.68 µm strip
=======================================

The clock-tree database of the run *Top, placement, clock tree and a global route that did not
converge* was routed again globally with three extra iterations and ``-allow_congestion``, after
the non-default rule had been taken off every net, so that FastRoute could not restart its
rounds of rule removal. It finished in 1 min 32 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              855679        391041           45.70%             6 /  0 / 4377
   M3             1079032        304294           28.20%             1 /  4 / 58
   M4              844987        360292           42.64%             7 /  0 / 4705
   M5              822284         86715           10.55%             1 /  4 / 19
   M6              613059        225240           36.74%             6 /  0 / 1341
   M7              556218          5845            1.05%             0 /  4 / 16
   Total          4771259       1373427           28.79%            21 / 12 / 10516

The overflow is horizontal (M2, M4, M6), while M5 and M7 are nearly empty. Summed from the
congestion report in bins of 4 µm, all of it lies in three columns, x = 276 to 300 µm and 308 to
320 µm, which are the columns of three of the four write-combining macros, and it runs over the
whole height of the strip and the channel below it. Over a macro only M6 is open, 6 tracks a
gcell against 24 in a free one.

The demand was counted from the placement, as the nets whose pins lie on both sides of a
vertical line:

======== ====== ====== ====== ====== ====== ====== ====== ======
x (µm)   200    250    280    300    310    320    340    400
======== ====== ====== ====== ====== ====== ====== ====== ======
nets     1,125  1,118  1,465  1,836  1,877  1,842  1,680  954
======== ====== ====== ====== ====== ====== ====== ====== ======

At x = 315 µm the largest groups were the clamped spill data of slices 2 and 3 on their way to
the arbiter (538 nets, buffered or not), the refill return data (249), the arbiter's stage
register (206), the write-combining queue's read data (131) and the AXI write data (157). The
plan had counted 598 wires through the macro span, because it took the spill data of each slice
as merged before it crossed. A column over a macro has about 1,470 tracks across the strip and
the channel, so the east half of the span overflows by about 430.

Fix
---

The strip is made 64.8 µm high (240 rows) in place of 49.68 µm, which adds about 42 tracks a
micrometre to every column, about 2,100 over a macro column, 12% above the demand. The outline
becomes about 524 x 203 µm. The specification's floorplan section gives the derivation.

Before and after
----------------

The placed top with the taller strip (slice views from the placed slice of the same commit) was
routed globally in the same way. It finished in 1 min 9 s with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1098386        442193           40.26%             0 /  0 /  0
   M4             1084914        325470           30.00%             0 /  0 /  0
   M6              775187        151007           19.48%             0 /  0 /  0
   Total          6095964       1267869           20.80%             0 /  0 /  0

The placer also spread the strip's logic further, so fewer nets cross the east half of the span.

=================================== ============== ==============
Figure                              49.68 µm strip 64.8 µm strip
=================================== ============== ==============
global route overflow (3 rounds)    10,516         0
M2 / M4 / M6 usage                  46 / 43 / 37%  40 / 30 / 19%
nets across x = 310 µm              1,877          1,384
largest count across one line       1,877          1,409
die                                 511 x 185 µm   524 x 203 µm
=================================== ============== ==============

The crossing over each register file was counted from the global route's guides by the
routing estimate (``flow/rsm_top/route_estimate.tcl``, 30 rounds) on the placed top of 222fccc:
a net crosses when one of its M4 or M6 guides spans the macro's centre line inside the strip.
The tracks are those of the strip's height, less the macro's 28 µm on M4.

============================ ===== ===== ===== =====
Register file                M4    of    M6    of
============================ ===== ===== ===== =====
refill return 0              272   766   284   1012
refill return 1              335   766   294   1012
refill return 2              302   766   302   1012
refill return 3              332   766   317   1012
write-combining 0            317   766   318   1012
write-combining 1            371   766   351   1012
write-combining 2            368   766   351   1012
write-combining 3            454   766   453   1012
============================ ===== ===== ===== =====

The busiest column uses 59% of its M4 and 45% of its M6 tracks, under the two thirds that the
plan allows. After the clock tree and its repair (same commit), the flow's own global route
needed 5 extra rounds and ended with no overflow (22.5% of all tracks used).
