Slice, the three surviving mutants
==================================

The slice's mutant draw catches 29 of 30 general mutants and 18 of 20 control mutants, and three
survivors were left over from the earlier runs: mutant 16 in ``rsm_slice_replay.sv`` (line 187,
``second_free``) and mutants 101 and 107 in ``rsm_slice_refill.sv`` (line 137,
``staged_applied``). Each was applied by hand to a scratch copy of the RTL and run through all
twelve bench runs, which passed on every copy. No directed test was found that kills them, for
the reasons below. The RTL was not changed.

Mutant 16
---------

The mutant changes the replay queue's choice of a second free entry. It acts only when entries
0 to 13 and 15 are full, entry 14 is free and both schedule-stage operations are valid, that is
17 operations held at once. The ready credit admits an operation only while the queue can hold
its entries, every operation in the accept and pointer stages and two more, so by induction from
reset no more than 16 are ever held. Injected refills take no entry, and a reapplied operation
only moves from the queue to a lane. The mutant is therefore equivalent to the design. A probe
over the twelve runs saw at most 13 queued entries while both schedule operations were valid.

Mutants 101 and 107
-------------------

Both remove the lane-0 term of ``staged_applied``. The term matters only if an applied lane-0
operation of slot X sits in the schedule register while X's refill is at the head of the refill
buffer. A refill is requested only after X's pop has parked, and from then on every new operation
of X is held, not applied, so an applied operation older than the park has left the schedule
register long before the refill returns. Only a refill that the slice did not request could
meet it, and the engine returns none, unless VDD_RT is switched off with refills outstanding,
which the specification forbids. Inside the block the two mutants are therefore equivalent to
the design. At the slice's own pins a refill response sent in that cycle would tell them apart,
and the slice is tested only where it stands, in the top's bench. A probe counted no such cycle
in the twelve runs.

Weakness found
--------------

With the queue term of the same decision (``applied_match_head``) removed in a scratch copy,
the ``conflict``, ``backpressure``, ``replay`` and ``random`` runs still passed. No run holds an
applied operation in the replay queue for a whole refill round trip. This is listed as an open
test gap.

Result
------

============================== ==================== ====================
Draw                           Caught               Survivors
============================== ==================== ====================
general (30)                   29                   16
control (20)                   18                   101, 107
============================== ==================== ====================

Line and branch coverage stay at 100% (751 of 751 lines, 270 of 270 branches) with the bench of
7fd976e, through sign-off's ``coverage`` and ``mutants`` checks.
