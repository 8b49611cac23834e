Runs
====

Each row is a run that decided something. Timing is setup at SS (0.63 V, 100 C) with 5% OCV,
the 10% derate on the typical-only SRAM views and 30 ps uncertainty, on placement parasitics
unless the stage says otherwise. Hold is not judged before the clock tree is built. The record
of each run is in ``runs/records``, under the title given here.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 10 10 8 8 8 10

   * - Run (record)
     - Level, stage reached
     - Standard cells
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - Slice, first placement at 64 slots
     - slice, placed and repaired
     - 36,675
     - -16.6
     - -76.2
     - not judged
     - not run
     - not run
     - 5,540 cells
   * - Top, AXI inputs and the read-after-write compare (before)
     - top, placed, repair_design
     - 34,359
     - -354.2
     - -88,088
     - not judged
     - not run
     - not run
     - not recorded
   * - Top, AXI inputs and the read-after-write compare (after)
     - top, placed and repaired
     - not counted
     - +15.3
     - 0
     - not judged
     - not run
     - not run
     - not recorded
   * - Slice, slot count (48 slots)
     - slice, placed and repaired
     - 38,468
     - +15.8
     - 0
     - not judged
     - not run
     - not run
     - 5,778 with taps
   * - Top, placement with the real slice views
     - top, placed and repaired
     - 37,457
     - +2.7
     - 0
     - +0.08 (before the tree)
     - not run
     - not run
     - 5,244 cells
