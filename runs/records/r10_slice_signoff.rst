Slice, first full sign-off run
==============================

The routed slice of commit fbf0223 (record *Slice, routing and GDS*) went through the whole
sign-off command with every check, with the limits of the specification and the bump sources of
that outline. The run took 24 minutes on eight jobs.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 18 pins over; worst _63059_/A 0.3374 ns (at most 0.32)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[1], scan_out[1], scan_out[2], scan_out[3]
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.01193 ns (at least 0), u_schedule.finish_q[142]$_DFFE_PP_/QN to _74947_/ENA; 27 of 15054 endpoints miss
           fail hold/func/FF: -0.001483 ns (at least 0), u_spill.data1_q[235]$_DFFE_PP_/QN to u_spill.spill_data[235]$_SDFFE_PN0P_/D; 2 of 15054 endpoints miss
   OPEN  equiv        5 of 6 items passed
           fail registers: 1 of 7304 registers' next states differ from the synthesised netlist: u_replay.second[75]
   ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL: slice 1 port 0: ray 157 answered
                      NODE 0e6a4c099d00000b, expected NODE 0e6a4c099d00080b
   OPEN  gatesim      0 of 24 items passed
   OPEN  rtl          4 of 6 items passed
   SIGNOFF FAIL rsm_slice (not signed off): 21 passed; failed: power, ir, slack, electrical; open: gatesim, equiv, rtl

Passed: lock, design, bench, coverage (100% lines and branches), mutants (29 of 30 and 18 of 20),
size, structure, crossings, placement, macros, grid, routing, parasitics, corners, clocks, sdc,
constrained, exceptions, drc, lvs and goals. ASAP7 has no antenna rules and no LVS deck; the
command traced the GDS's metal and vias to the cells' pins.

The equivalence check was run again on earlier databases of the same run: it passes on the
globally placed slice and on the placed and repaired slice, and fails from the clock tree stage
on. That stage's repair made the only pin swap of the whole flow (``RSZ-0043 Swapped pins on 1
instances``), and the one register that differs, ``u_replay.second[75]``, holds a bit of a
replayed operation, which matches the wrong entry bit in the workload run. Pin swaps are now off
at the slice. Gate-level simulation fails for another reason: the RTL's assertions fire at the
first clock edge from random starts, before rst_n has cleared the reset synchronizers; the RTL
bench fails the same way with random initial values. The RTL check's 1,470 differing registers
are not yet separated from the same causes.

The assertion failures were traced in the RTL bench run with random initial values: the bench
held rst_n and presetn at 0 from time zero, so the reset synchronizers, which clear on the
falling edge, kept their random values until the first clock edge, and the slice reset, a
register of the sequencer, did too. The bench now starts both resets at 1 and drops them at
time zero, and the slice reset follows the synchronized rst_n at once. All twelve runs then pass
at RTL from seeds 2 and 3 and from all ones; the gate-level runs have not been repeated.

The figures of this run are in ``runs/signoff.csv`` (written with ``--record``).
