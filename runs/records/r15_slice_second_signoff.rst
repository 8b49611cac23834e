Slice, second routed run and sign-off
=====================================

The slice was rebuilt from synthesis at the settings of 13eac8c: the 126.468 x 126.9 µm outline,
the wider M5 grid, BUFx4 to BUFx12 clock buffers, a 5 ps hold margin, no pin swaps and a buffer at
every scan port. The ECO stage (a7191ac for the database sign-off read last) ran ahead of the
final report.

Flow figures
------------

========================= ============================= ==================================
Stage                     This run                      Routed run of fbf0223
========================= ============================= ==================================
utilization after tree    55.7%                         63.2%
hold buffers (tree)       2,642                         4,267
global route              no overflow, +0.05 ps setup   no overflow
detailed route            0 violations, 3 h 32 min      0 violations, 3 h 15 min
final utilization         55.8% (target 56%)            63.4%
SLVT share                10.7%                         10.3%
standard cells            45,931                        47,342
========================= ============================= ==================================

The detailed route worked through 21,234, 3,880, 3,028 and 7 violations in its first four
passes, eight threads, with the top's route beside it.

Setup after routing
-------------------

The routed slice read -39.9 ps at SS (259 endpoints), against +0.05 ps at global route. The worst
paths run from ``rst_n`` through the reset's buffer tree into the response registers:

.. code-block:: text

   input277/Y (BUFx16f_ASAP7_75t_SL)       36 loads
   place7056/Y (BUFx10_ASAP7_75t_SL)        9 loads, 289 ps slew at the next pin
   _40880_/Y (OR3x4_ASAP7_75t_SL)         122 ps
   ...
   u_response0.rsp_entry[23]$_SDFFE_PN0P_/D            -26.49 slack (VIOLATED)

The ECO swapped 153 cells and reached -26.5 ps (42 endpoints) with hold at +5.0 ps; sign-off
read -25.1 ps (41 endpoints). A reset tree that is slower routed than estimated needs buffers,
which the ECO does not place, so the next run repairs with a setup margin at global route.

Sign-off run
------------

``signoff run signoff/rsm_slice.toml -j 8 --record``: SIGNOFF FAIL, 18 passed (placement, grid,
macros, size, design, structure, parasitics, corners, crossings, coverage, bench, mutants,
exceptions, constrained, clocks, sdc, goals, lock). Electrical passed in full, slew included.

=============== ========================================================================
Check           Result and cause
=============== ========================================================================
slack           setup -25.1 ps (41 endpoints), hold +5.0 ps
equiv           3 registers differ: the scan reorder moved two functional pins
gatesim         every run fails on the final netlist (one entry bit), same cause
power, ir       not measured: the workload run fails on the final netlist
rtl             1,470 registers unmatched or different, as in the first run
routing, drc,   12,098 M2 minimum-area misses, 10,845 V1 enclosure misses and 7 wires
lvs             missing from the GDS: the ECO's extraction dropped the patch wires
=============== ========================================================================

Equivalence held on the placed database and failed on the clock tree's. Each input pin's
driver, followed through buffers, was compared between the two databases, and two pins differed:

.. code-block:: text

   _52833_/B2  u_replay.entry_q[0][225]/QN  ->  u_accept.lane0[78]/QN
   _52848_/C1  u_replay.entry_q[0][225]/QN  ->  u_accept.lane0[78]/QN

``u_replay.entry_q[0][225]`` ended a chain, and repair had put a wire buffer between it and the
scan output buffer whose output also drove those two pins. The reorder, walking back from
``scan_out``, moved that buffer's input to the new last flop. The reorder now cuts the chain ahead
of the first buffer that drives other pins (ca59bd8). The same fault may explain the first run's
difference at ``u_replay.second[75]``, which had been put down to a pin swap; that database is
gone and this was not checked.

Sign-off noted that extraction drops patch wires. The ECO extracted, then wrote the same
database, so the patches were lost; it now applies its swaps to a fresh copy of the routed
database (a7191ac), and the final database was rebuilt that way from the same route.

With the swaps on the routed database, ``signoff run --only routing,drc,lvs,slack`` passed
routing, DRC (36 of 169 windows drawn) and LVS, and read the same slack:

.. code-block:: text

   FAIL  routing      6 of 7 items passed   (only the pending row, now removed)
   FAIL  drc          3 of 4 items passed   (only the pending row, now removed)
   FAIL  lvs          7 of 8 items passed   (only the pending row, now removed)
   OPEN  slack        setup -0.025101 ns, 41 of 15054 endpoints

The clock tree stage was then run again from the same placement with the fixed reorder, in a
scratch variant. Sign-off's equivalence check passed on that database (6 of 6 items), where it had
failed on the first one, and no input pin's driver through buffers differed from the placed
database's (93,408 pins compared):

.. code-block:: text

   chain  0:  1826 flops in 7 arrival bins from 148.5 to 179.0 ps, 0 link buffers removed
   PASS  equiv        6 of 6 items passed, 64 s

Not rerun in this session: the route and full sign-off with the reorder fix, which take about
four hours together.
