Slice, rebuilt a fourth time, with shift constraints that clock every register
==============================================================================

The slice was built again from an empty build folder with the committed flow (inputs of the slice
unchanged since record *Slice, rebuilt a third time from an empty build folder, and its views
committed*), and signed off with the shift constraints of 36277d3, which hold scan_en at the
scan flops' SE pins instead of the port. The top was built beside it.

The router gave the same counts pass by pass as the three builds before, in 2 h 46 min on eight
threads with the machine shared:

.. code-block:: text

   21434 3660 3105 118 4 0

The ECO gave setup +4.1 ps and hold +1.6 ps, as before. The LEF and the SS and FF models written
from the routed slice equal the committed ones byte for byte (final check ``slice_views``).

``signoff run signoff/rsm_slice.toml -j 8 --record`` gives SIGNOFF PASS, 28 checks passed. Of the
figures in ``runs/signoff.csv`` only one changed:

=================== ============ ============
Figure              Before       Now
=================== ============ ============
``timed_endpoints`` 30,886       31,036
=================== ============ ============

The 150 more timed endpoints are the flops behind the slice's clock gates in ``shift``. Slack in
``shift``: setup +4,246.7 ps at SS, hold +1.6 ps at FF (+5.8 ps at SS), the same hold as
``func``. Power is 32.61 mW on the full-rate push window and the IR drop 0.316% (2.21 mV).

The project's checks on the final database pass: utilization 55.6%, aspect 2.99:1, SLVT 11.4%,
7,279 of 7,279 flops on chains, the placed-design check in ``func`` and ``shift`` with no
unconstrained endpoint, and SCAN-SHIFT PASS through all four chains. ``make check-cases`` gives
every case failing as expected, ``modes_scan_en_port`` included (6,913 unconstrained endpoints
with scan_en held at the port).
