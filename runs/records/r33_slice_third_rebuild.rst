Slice, rebuilt a third time from an empty build folder, and its views committed
==============================================================================

The build folder was empty again at the start of this run. The slice was built from synthesis
with ``make slice-abstract SLICE_ABSTRACT_STAGE=final`` at 273e9cc (slice inputs those of
a912598) in 4 h 6 min, the router beside a top trial's router on six threads (record *Top, trial
to detailed route on the slice's clock-tree-stage views*). The router took 2 h 36 min on eight
threads and reached 0 violations in six passes, the same counts as the two builds before it:

.. code-block:: text

   Completing 100% with 16543 violations.
   Completing 100% with 3408 violations.
   Completing 100% with 2885 violations.
   Completing 100% with 112 violations.
   ...
   Completing 100% with 0 violations.

The timing ECO gave the same lines as before:

.. code-block:: text

   ECO before: setup WNS -14.1 ps, TNS -14.1 ps, hold WNS 1.0 ps, 1 setup and 0 hold endpoints
   ECO after: setup WNS 4.1 ps, TNS 0.0 ps, hold WNS 1.6 ps, 0 setup and 0 hold endpoints

The whole sign-off run (``signoff run signoff/rsm_slice.toml -j 8 --record``, 35 min) ends with

.. code-block:: text

   SIGNOFF PASS rsm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and left ``runs/signoff.csv`` unchanged, so every recorded figure equals that of a912598.

Views committed
---------------

``make slice-views-commit`` copied the slice's LEF and its SS and FF models into
``flow/rsm_slice/views`` (f7744b5), so that ``make signoff`` can build the top on them while it
builds the slice. The LEF is 164,398 bytes and the models 800,628 (SS) and 797,527 (FF). The LEF
equals, byte for byte, the one written from the same slice's clock-tree database earlier in this
run: the abstract's obstruction covers the whole block below the supply pins whatever the stage,
and the pins are fixed at floorplan. Only the timing models change after the clock tree stage.

Own checks
----------

On the final database of this run: the floorplan check passes (utilization 55.6% of the core
less macros and halos, block 574.560 x 191.970 um, aspect 2.99:1), SLVT 11.4% (5,223 of 45,943
cells, limit 35%), all 7,279 flops on chains, and scan shift through every chain of the final
netlist (SCAN-SHIFT PASS, 99 s). The IR maps were not drawn again.
