Top, trial to detailed route on the slice's clock-tree-stage views
=================================================================

While the slice was built again (record *Slice, rebuilt a third time from an empty build folder,
and its views committed*), a trial top was built beside it on views written from that slice's
clock-tree database (``write_abstract.tcl`` and ``write_model.tcl`` on ``4_cts.odb``, parasitics
estimated from placement), to learn where the top's detailed route spends its time. The last
routed top on the 3:1 outline (record *Top, routed on the 3:1 outline with the clock repair*)
needed 40 passes and about five hours on twelve threads, with a tail between 30 and 6 violations
for about 35 passes, against seven passes for the first routed top on the square outline.

The trial used the committed flow at 273e9cc, its own build folder, and six router threads beside
the slice's eight. Its LEF later proved equal, byte for byte, to the routed slice's, so the
trial's routing problem has the same slice geometry as the real top's; only the timing models,
and with them the placement and the tree, differ.

Global route
------------

Synthesis to placement took about 12 minutes, the clock tree stage 62 minutes (most of it in the
port register step) and global route 23 minutes. Global route ended with no overflow after extra
iterations; its intermediate congestion report (``congestion-5.rpt``) held 111 over-full edges,
109 of them horizontal, every one between x = 240 and 360 um and y = 120 and 180 um: in and under
the column of the eight register files, whose M1 to M4 are blocked, so that horizontal wires
crossing the strip's centre pass below the macros or on M6 above them. Layer use at the end was
18.8% overall, M4 26.7% and M7 2.7%.

.. code-block:: text

   Clock ECO after: 1890 clock nets, 0 pins above their bound on 0 nets, worst 115.8 ps, register files 48.4 ps at SS
   Before detailed route: setup WNS -11.1 ps, hold WNS -46.3 ps
   Before detailed route, repaired: setup WNS 13.1 ps, hold WNS 5.0 ps

Detailed route
--------------

The first pass took 66 minutes on six threads (cpu 6 h 20 min) and ended with 18,040 violations,
22,458 after the router's recount, at a peak of 21.6 GB. Its table by type and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    568      0    375      0     36      0     40      0
   EOL                  0    922      0    348      0    296      0     37      0      6      0      3
   Metal Spacing       41    540      0   1965      0    919      0    236      0    139      0     32
   Recheck              5   2094      0   1496      0    689      0    123      0      9      0      2
   Rect Only            0      0      0      3      0     33      0     30      0      0      0      0
   Short                0   2342    109    638     36    794     48    175      0     80      4     33
   eolKeepOut           0   4449      0   1085      0   1479      0    153      0     29      0     16

The second pass took 88 minutes, longer than the first, and ended with 4,054 violations (4,445
after the recount); the third took about 75 minutes and ended with 3,156 (3,554), and the fourth took
about an hour and ended with 339 (357). The fifth was running when the session had to end. The router writes its first violation report after the fifth pass, which
this session did not reach before it had to land, so the cause of the long tail is not yet found;
the pass-by-pass counts and the reports after the fifth and tenth passes are the next reading.

What the figures say about the schedule
---------------------------------------

The router scales poorly with threads on the top: its first pass took 43 minutes on twelve
threads alone (the last routed top) and 66 minutes on six beside the slice's router here. The top
is therefore routed on seven threads beside the slice's eight in ``make signoff``. The whole
``make signoff`` fits one session only if the top's router needs far fewer passes than the 40 of
the last routed top.
