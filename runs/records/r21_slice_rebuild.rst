Slice, rebuilt from the synthesis that keeps memory words and read registers
===========================================================================

The slice was rebuilt from synthesis at the settings of c713bae, the first synthesis since
d109bd3, which keeps the replay queue's memory words and the read ports' output registers
(``memory -nowiden -nordff``) so that the ``rtl`` check can pair every register. The slice's
timing model is now written from constraints without any driving cell. The build ran on eight
threads beside the top's trial builds on six.

Flow
----

========================= ============================================================
Stage                     Result
========================= ============================================================
placement                 setup met after repair (WNS 0), 4,439 buffers removed by timing-driven placement
clock tree                setup met, hold +3.9 ps (5 ps margin), 2,678 hold buffers
scan reorder              4 chains of 1,820, 1,820, 1,820 and 1,819 flops, none broken
global route              no overflow (M2 50.05%, M3 54.59%, M4 36.89%), setup +10.1 ps to its 10 ps margin, 174 hold buffers
detailed route            0 violations after 8 passes (20,978, 3,733, 3,247, 135, 10, 3, 2, 0), 3 h 25 min
timing ECO                setup -7.1 to +2.4 ps, hold +2.2 to +5.0 ps, 90 flavour swaps, wires unchanged
========================= ============================================================

Power via pads
--------------

The first pass of the final stage reported no power via grown:

.. code-block:: text

   Macro power vias with their M4 pads grown: 0

The ECO reads the routed database into a database of its own, and the pad step compared its
layers with M4 of the first database's technology, so nothing matched. The step now finds M4 by
name (c713bae), and the final stage was run again:

.. code-block:: text

   Macro power vias with their M4 pads grown: 1

One via definition, ``via4_5_216_96_2_1_250_58``, serves every bank supply pin, so all its
instances now have 0.120 um pads.

Sign-off run
------------

``signoff run signoff/rsm_slice.toml -j 8 --record`` on the final database, 25 minutes beside the
top's build: **SIGNOFF FAIL**, 27 checks passed and ``drc`` failed. The ``rtl`` check, open since
the second routed run, now passes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 231 s
   PASS  slack        36 of 36 items passed, 416 s
   PASS  clocks       10 of 10 items passed, 1132 s
   FAIL  drc          3 of 4 items passed, 1178 s
           fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (12.36, 61.39) in rsm_slice, (12.58, 61.39) in rsm_slice; stock blocks have none
   PASS  ir           2 of 2 items passed, 1203 s
   PASS  gatesim      24 of 24 items passed, 1255 s
   PASS  mutants      2 of 2 items passed, 1362 s
   PASS  rtl          7 of 7 items passed, 1504 s
   SIGNOFF FAIL rsm_slice (not signed off): 27 passed; failed: drc

The two markers are the ends of one grown power via pad. In the GDS the pad runs from 61.296 to
61.416 um, and sign-off draws the bank's supply pin from its LEF, 0.096 um tall, since the bank
has no layout. Where the pin runs on past the 0.216 um pad, the merged M4 shape steps by 24 nm,
which M4.AUX.3 forbids. With the 0.096 um pads of the earlier runs the same places broke M4.W.3
at the top. The deck drew 36 of the slice's 169 windows, so other vias of the same kind may
break the rule too. The row is in ``signoff/pending``. Not tried yet: an M4 shape that covers the
whole pin at the pad's height, which would leave one rectangle.

Three mutants survived, above the check's bar: one in the replay queue's free-entry logic
(``rsm_slice_replay.sv``, ``second_free``) and two in the refill stage's ``staged_applied``
condition. The bench has no test that tells them apart yet, and they are listed in the README.

================================ ============================== ===============================
Figure                           This run (c713bae)             Third routed run (f8e3398)
================================ ============================== ===============================
setup (SS, func)                 +2.4 ps                        +3.1 ps
hold (FF)                        +3.2 ps                        +5.0 ps
synthesized cells                41,900                         41,942
standard cells placed            45,842                         45,967
utilization                      55.5%                          55.9%
SLVT share                       11.2%                          10.8%
power on the workload's peak     33.3 mW                        33.1 mW
static IR drop (VDD, VSS)        0.245%, 0.255% (limit 0.48%)   0.261%, 0.263%
rtl                              pass                           open
drc                              2 markers (M4.AUX.3)           pass (0.096 um pads)
================================ ============================== ===============================

The project's own checks on the final database passed: floorplan (55.5% of the core less macros
and halos, 61.3% with macros), SLVT (5,116 of 45,842 cells), and the scan check (7,279 of 7,279
flops on four chains).
The scan shift simulation on the final netlist pushed its pattern through all four chains:

.. code-block:: text

   scan-shift: 7279 of 7279 scan flops on chains
   scan-shift: bench result: all 4 chains match
   SCAN-SHIFT PASS

The picture in ``runs/pictures/rsm_slice_routed.png`` is of this database.
