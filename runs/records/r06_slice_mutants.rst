Slice mutants
=============

The slice is tested where it stands, through the top's testbench. Its first mutant run caught
24 of the 30 mutants drawn over all modules, against 26 needed, and 16 of the 20 in control
logic. Six survivors of the first draw broke behaviour that no run reached:

::

   0   rsm_slice_replay.sv:223   a held operation's parked bit never set (replay entry 14)
   1   rsm_slice_pointer.sv:230  one bit of a lane's operation stuck at 0 (first push while parked)
   12  rsm_slice_replay.sv:100   oldest-first order of reapplied held operations
   16  rsm_slice_replay.sv:174   the second free replay entry
   18  rsm_slice_pointer.sv:211  cfg_flush not clearing slot 47
   19  rsm_slice_refill.sv:170   the R3 hold for slot 12's block in the spill buffer

Better tests were added to four runs: a slot that parks a pop behind a 150-cycle refill while
36 operations pile up behind it and are reapplied oldest first (``conflict``), a first push to a
slot with a parked pop, a slot that parks again from the replay queue, a refill that must wait
for its own block in the slice's spill buffer while WREADY is held (``wstall``), a commit with a
spilled block in every slot of every slice (``commit``), and a per-slot depth check
(``latency``). Every run also checks that ``CNT_CONFLICTS`` stays still when idle.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control logic, after
   * - rsm_slice
     - 24 of 30
     - 29 of 30
     - 18 of 20
   * - rsm_top
     - 26 of 30
     - 26 of 30
     - 16 of 20

Mutant 16 still survives. It matters only when 15 replay entries are full, entry 14 is free and
both schedule-stage slots hold an operation, 17 operations in flight, which the credit rule
caps at 16. This is reasoning, not a proof. Control mutants 100 and 106, on the check that stops
a refill injection while an applied operation of its slot sits in the schedule registers, also
survive, because no legal traffic was found to reach that timing. The twelve runs take 8.9 s
of simulation together.
