Slice, reshaped for the 3:1 block
=================================

The slice was rebuilt from synthesis on a die of 139.104 x 115.56 µm (core 136.944 x 113.4 µm,
the same 12,085 µm² of free core as before), so that four slices in a row with the strip above
make a block of 574.56 x 191.97 µm, 2.99:1 (review finding R18). The banks keep their places on
the west and east edges, and the north and south edges are 12.6 µm wider. Each bank supply pin
is now covered over its whole length by one M4 shape as tall as the grown via pads, which ended
the last run's two M4.AUX.3 markers. The build ran on eight threads beside the top's trials on
six, at the settings of 3d5b0df with the ECO stage of a912598.

Flow
----

========================= ============================================================
Stage                     Result
========================= ============================================================
floorplan                 440 supply pins covered; floorplan check passes, block 2.99:1
placement                 setup met after repair; 55.8% at global placement
clock tree                setup met, hold +3.96 ps (5 ps margin), 2,737 hold buffers
global route              no overflow (M2 51.9%, M3 52.8%, M4 38.7%), setup +9.6 ps to its 10 ps margin, hold +5.0 ps, 107 hold buffers
detailed route            0 violations after 6 passes (21,434, 3,660, 3,105, 118, 4, 0), 2 h 34 min
timing ECO                setup -14.1 to +4.1 ps, hold +1.0 to +1.6 ps, 84 flavour swaps, wires unchanged
========================= ============================================================

The ECO's first pass left setup at -3.9 ps after its ten rounds. The only failing endpoint was a
gating check into a clock gate of the regular flavour:

.. code-block:: text

   Startpoint: u_replay.entry_q[4][158]$_DFFE_PP_
   Endpoint: _74877_ (rising clock gating-check end-point clocked by clk)
                      -75.7 1154.3   library setup time
                             -3.9   slack (VIOLATED)

Every cell on the path was already of the fastest flavour, and the ECO never took the gate
itself. It now does (a912598), and one swap gave +7.7 ps:

.. code-block:: text

   ECO before: setup WNS -14.1 ps, TNS -14.1 ps, hold WNS 1.0 ps, 1 setup and 0 hold endpoints
   ECO setup round 1: 1 swaps, setup WNS 7.7 ps
   ECO after: setup WNS 4.1 ps, TNS 0.0 ps, hold WNS 1.6 ps, 0 setup and 0 hold endpoints

Sign-off
--------

The first whole run passed every check but drc, which failed only because the pending row of
the old M4.AUX.3 markers had nothing left under it:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1491 s
           fail pending/*: nothing fails under the pending row rsm_slice:drc: remove the row
   SIGNOFF FAIL rsm_slice (not signed off): 27 passed; failed: drc

With the row removed, the run was repeated on the same build with ``--record``:

.. code-block:: text

   SIGNOFF PASS rsm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - This run (a912598)
     - Square slice (c713bae)
   * - die
     - 139.104 x 115.56 µm, 16,075 µm²
     - 126.468 x 126.9 µm, 16,049 µm²
   * - setup (SS, func)
     - +4.1 ps
     - +2.4 ps
   * - hold (FF, func)
     - +1.6 ps
     - +3.2 ps
   * - utilization (own script)
     - 55.6%
     - 55.5%
   * - SLVT
     - 11.4%
     - 11.2%
   * - cells
     - 45,943
     - 45,842
   * - wire
     - 380 mm
     - 379 mm
   * - IR drop
     - 0.316% (2.21 mV), push window
     - 0.255%, spill window
   * - power
     - 32.6 mW, push window
     - 33.3 mW, spill window
   * - DRC markers beyond stock rules
     - 0
     - 2
   * - clock slew at registers
     - 45.5 ps
     - not recorded
   * - port register skew
     - 29.0 ps
     - not recorded

The IR drop and the power now come from the full-rate push window (8.000 operations and 1.000
W beats a cycle), which draws less slice power than the spill window did but concentrates the
banks' current. Scan shift passes on the final netlist (4 chains, 1,819 to 1,820 flops, 103 s).

Not checked in this run: the slice's IR at the other three bump offsets (the sources are those
of ``u_slice2``), and flat timing inside the top, which needs a routed top on these views.
