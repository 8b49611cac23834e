Slice, rebuilt from an empty build folder
=========================================

The build folder was empty at the start of this run, so the slice was built again from
synthesis with the committed flow (``make slice-abstract SLICE_ABSTRACT_STAGE=final`` at 3bb883f,
whose slice inputs are those of a912598), and its whole sign-off run was repeated with
``--record`` at 0ded40d. The router took 2 h 33 min on eight threads and reached 0 violations in
six passes (16,543, 3,408, 2,885, 112, 4, 0). The timing ECO:

.. code-block:: text

   ECO before: setup WNS -14.1 ps, TNS -14.1 ps, hold WNS 1.0 ps, 1 setup and 0 hold endpoints
   ECO setup round 1: 1 swaps, setup WNS 7.7 ps
   ECO hold round 1: 83 swaps, hold WNS 1.6 ps
   ECO after: setup WNS 4.1 ps, TNS 0.0 ps, hold WNS 1.6 ps, 0 setup and 0 hold endpoints

The sign-off run ends with

.. code-block:: text

   SIGNOFF PASS rsm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every figure it wrote to ``runs/signoff.csv`` equals the one of a912598 (setup +4.107 ps,
hold +1.593 ps, 32.6104 mW, 380,099 um of wire, 41,900 synthesized cells), so the file did not
change. The flow repeats exactly at its pinned thread count.

The project's own checks on the final database: utilization 55.6% of the core less macros and
halos, block aspect 2.99:1, SLVT 11.4% (5,223 of 45,943 cells), all 7,279 flops on 4 chains,
and scan shift through every chain of the final netlist (SCAN-SHIFT PASS, 78 s). The IR maps of
VDD and VSS in ``runs/pictures`` were drawn again from this run: 2.04 mV (0.292%) and 2.21 mV
(0.316%) at their worst, against 3.36 mV.

Power cycle on netlists
-----------------------

``make power-cycle-netlist`` runs the four-state power-cycle bench on netlists in place of the
RTL. On the top's synthesized netlist with this slice's final netlist in its four instances:

.. code-block:: text

   netlist: 29716 flops, latches and clock gates inside u_slice0 to u_slice3 lose their state at each VDD_RT ramp
   netlist: 4112 SRAM words and read registers of the slice macros lose theirs
   1726.5 ns: every output bit of u_slice0 to u_slice3 is unknown
   4486.2 ns: after the ramp 439, 439, 439 and 439 of the 439 output bits of each slice are unknown
   5398.7 ns: 10675 always-on samples of 24 outputs, 1240 pushes, 1744 pops, 1744 answers (128 EMPTY)
   BENCH PASS
   POWER-CYCLE PASS

It compiled in 26 s and simulated in 368 s in Icarus. The faults ``iso_early`` and ``no_x`` make
the netlist run fail (``always-on output scan_out[15:0] (clamped slice chains) is unknown`` and
``u_slice0 has 439 known output bits while VDD_RT is off``). In netlist mode ``scan_out`` is
judged only while VDD_RT is off: on netlists with scan chains (written from both levels' clock
tree databases of a trial) each chain's last flop shows on ``scan_out`` in functional mode and
has no reset, so those bits are unknown after reset although no slice output leaks. The RTL ties
them low. The top's final netlist does not exist yet, so the run on both final netlists, which
``make signoff`` now includes, has not been made.
