Slice, timing ECO on the routed database
========================================

The routed slice of fbf0223 missed setup by 11.9 ps at SS (clock-gate enables) and hold by
1.5 ps at FF in its sign-off run. The ECO stage was written against that database, with its
parasitics extracted and read for each corner. Its starting figures equal sign-off's worst
slacks:

.. code-block:: text

   ECO before: setup WNS -11.9 ps, TNS -32.3 ps, hold WNS -1.5 ps, 14 setup and 2 hold endpoints

First try: buffers and an incremental route
-------------------------------------------

Timing repair with the flow's settings fixed setup with one buffer, four resizes and one clone,
and hold with 17 delay buffers, which left 101 nets to reroute. The incremental global route
accepted them, but the detailed route then worked through the whole slice again:

.. code-block:: text

   Completing 30% with 871402 violations.
   elapsed time = 00:17:45, memory = 20477.97 (MB).

It was stopped, because the full route of this slice had taken over three hours.

Second try: flavour swaps only
------------------------------

The three threshold-voltage flavours of an ASAP7 cell have one footprint and identical pin
shapes, so a swap needs no new wiring. The stage now swaps cells on the failing paths, from the
endpoint back to the launching register: faster for setup, slower for hold, and keeps a swap only
if the other check stays above its floor (hold at the 5 ps margin or where it was, setup at
0 ps in the run below and at the 2 ps target since). It then checks that every changed cell kept its footprint and pin shapes, and that no
cell was added or removed. OpenROAD's own repair with only flavour swaps (``-sequence vt_swap``)
crashed, and so did the first version of the stage, which kept timing-path objects across swaps.

.. code-block:: text

   ECO setup round 1: 31 swaps, setup WNS 2.0 ps
   ECO hold round 1: 23 swaps, hold WNS 1.4 ps
   ECO: 49 cells changed flavour, wires unchanged
   ECO after: setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 1.4 ps, 0 setup and 0 hold endpoints

The first version looked cells up by name and missed every register, whose names hold escaped
brackets. It left the two hold endpoints at -1.5 ps, because their combinational cells were
already of the slowest flavour; slowing the launching register cleared them.

================ ========== ==========
Figure           Before     After
================ ========== ==========
setup WNS (SS)   -11.9 ps   +0.4 ps
hold WNS (FF)    -1.5 ps    +1.4 ps
cells changed    0          49
wires changed    0          0
================ ========== ==========

Not checked: sign-off was not run on the patched database, which was a trial of the stage. The
stage now runs in ``slice-final`` and ``top-final`` ahead of the final report, and the next
sign-off run is its judge. Paths that need more than a flavour swap, or whose cells are all of
the slowest flavour with no register to slow, stay as they are and are reported.
