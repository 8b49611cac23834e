Slice, slot count
=================

The slot count may be set from 48 to 64, and it is chosen so that a slice comes nearest the
planned 24,000 cells as placed. The same RTL was synthesized by the slice flow at both ends
of the range.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - DEPTH
     - Cells after synthesis
     - Standard-cell area (um2)
   * - 64
     - 16
     - 40,349
     - 5,336
   * - 48
     - 20
     - 39,609
     - 5,253

The slot count moves the size far less than planned. The pointer table is under 1,000 flops
of the slice's 7,300, and the rest scales with the port and bank width: the accept, pointer
and schedule registers carry two 128-bit operations, the replay queue holds 16 entries of
about 150 bits, and each port has a six-entry response buffer. SLOTS is set to 48, which is
nearest, and the planned size is corrected in the specification. At 48 slots a slot keeps
20 entries on chip (five rows in each bank).

The slice placed at 48 slots (same outline as record r01) gave 38,468 standard cells without
taps, WNS +15.8 ps at SS with placement parasitics, and an SLVT share of 8.0%. Utilization
was 51.3% of the core less banks and halos, and 58.4% for cells and banks over the core.
