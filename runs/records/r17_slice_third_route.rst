Slice, third routed run with global route margins
=================================================

The slice was run again from its clock tree at the settings of f8e3398: the scan reorder fixed in
ca59bd8, and global route repair with a 25% slew margin and a 10 ps setup margin. Synthesis,
floorplan and placement are those of the second routed run (13eac8c), whose inputs did not
change.

Cause
-----

In the second routed run, global route read +0.05 ps and the routed slice -39.9 ps. The worst
paths ran from ``rst_n`` through long reset nets near the slew limit, where the routed wire delay
was far above its estimate:

.. code-block:: text

   input277/Y (BUFx16f_ASAP7_75t_SL)   36 loads   58.1 fF
   _40878_/A                           196.5 ps slew   64.9 ps of wire
   place7056/Y (BUFx10_ASAP7_75t_SL)    9 loads   43.0 fF
   _40880_/A (OR3x4_ASAP7_75t_SL)      289.6 ps slew   96.5 ps of wire

Global route repair now rebuffers every net above 240 ps (``SLEW_MARGIN = 25``) and repairs setup
to +10 ps (a hook before global route sets ``SETUP_SLACK_MARGIN`` for that stage only). Repair
after the clock tree keeps a zero margin, because it works from placement estimates.

Flow figures
------------

========================= ============================ ============================
Stage                     This run                     Second routed run (13eac8c)
========================= ============================ ============================
global route repair       24 slew buffers, 14 setup    2 slew buffers, 8 setup
                          buffers, 161 resized         buffers, 97 resized
global route              no overflow, +9.2 ps setup   no overflow, +0.05 ps setup
                          (to a 10 ps margin)
detailed route            0 violations, 3 h 45 min     0 violations, 3 h 32 min
routed setup (SS)         -4.2 ps, 1 endpoint          -39.9 ps, 259 endpoints
after the ECO             +3.1 ps setup, +5.0 ps hold  -26.5 ps setup, +5.0 ps hold
                          (70 flavour swaps)           (153 swaps)
final utilization         55.9% (target 56%)           55.8%
SLVT share                10.8%                        10.7%
standard cells            45,967                       45,931
========================= ============================ ============================

The detailed route took eight passes (20,845, 3,878, 3,285, 124, 27, 1, 1 and 0 violations) on
eight threads, beside the top's route on six. The reorder reported every chain whole:

.. code-block:: text

   chain  0:  1826 flops in 7 arrival bins from 148.5 to 179.0 ps, 0 link buffers removed

Sign-off run
------------

``signoff run signoff/rsm_slice.toml -j 8 --record`` on this database, 25 minutes beside the top's
route: **SIGNOFF OPEN**, 27 checks passed and ``rtl`` open on the pending list.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 215 s
   PASS  electrical   13 of 13 items passed, 222 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  routing      6 of 6 items passed, 716 s
   PASS  drc          3 of 3 items passed, 1196 s
   PASS  gatesim      24 of 24 items passed, 1210 s
   OPEN  rtl          4 of 6 items passed, 1296 s
   PASS  power        3 of 3 items passed, 1419 s
   PASS  ir           2 of 2 items passed, 1500 s
   SIGNOFF OPEN rsm_slice (not signed off): 27 passed; open: rtl

================================ ============================== ===============================
Figure                           This run                       Second routed run (13eac8c)
================================ ============================== ===============================
setup (SS, func)                 +3.1 ps                        -25.1 ps
hold (FF)                        +5.0 ps                        +5.0 ps
equivalence                      pass                           3 registers differ
gate-level simulation            24 of 24                       fails on the final netlist
power on the workload's peak     33.1 mW                        not measured
static IR drop (VDD, VSS)        0.261%, 0.263% (limit 0.48%)   not measured
clock skew, latency (SS)         70 ps, 294 ps                  not recorded
================================ ============================== ===============================

The IR drop is taken at u_slice2's bump offset. PSM estimates on the routed slice at each of the
four offsets agree within 0.01 mV (VDD 2.31 to 2.32 mV, VSS 2.45 to 2.46 mV), and u_slice2's was
the largest on VSS. The maps are ``runs/pictures/rsm_slice_ir_vdd.png`` and ``_vss.png``, drawn by
``scripts/ir_map.py`` from sign-off's voltage tables, red at the 3.36 mV limit.

The ``rtl`` check fails as in the second run, with 311 RTL and 299 netlist registers unpaired and
the four banks' ``ce_in`` unmatched. Synthesis widened ``u_replay.entry_q`` from 16 words of 160
bits to 2 of 1,280 and folded 25 output registers into read ports, so those flops lost their RTL
names. A scratch synthesis that runs the coarse steps one by one with ``memory -nomap -nowiden
-nordff`` left no register unpaired, and sign-off's ``rtl`` check on that synthesized netlist
proved 7,285 of 7,288 registers and all 300 macro inputs, the other three resting on its random
runs (550 s). It is in the flow since d109bd3 (``make test`` passes with it on a clean clone), after
this run, so the routed slice here predates it and both levels are synthesized again at the next
``make``.

The scan shift simulation passes on the final netlist (four chains of 1,826 flops, 81 s). Not
run on this database: flat timing, which needs the routed top.

The stage hashes of this run are incomplete. After the route, the reorder script changed for the
top (1bf835f), ``make slice-abstract`` started the clock tree stage again and was stopped before
it wrote anything, and the views were written by the flow's own view sessions. A clean
``make signoff`` runs the slice again from its clock tree.
