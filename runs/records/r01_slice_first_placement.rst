Slice, first placement at 64 slots
==================================

The slice was synthesized at SS with inferred clock gates, its flops swapped for scan flops,
and placed on the first outline (123.2 x 123.7 um, four banks on the side edges with pins
facing the centre). Timing is at SS with scan flops, clock gates, 5% OCV, the 10% SRAM derate
and 30 ps setup uncertainty.

Before timing repair the worst paths all ran from ``trv_req{0,1}_slot`` into the pointer
stage's early-read registers, about 12 levels: the input buffer, four levels of slot decode,
two buffers fanning out to about 50 loads, and six AO/OR levels of the 64-entry table read.
Repair after global placement brought them within the target. The constraint file of this run
still had the first port budgets (480 ps on traversal inputs). Retimed with the final budgets
(500 ps), WNS was -16.6 ps over 15 endpoints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - WNS (ps)
     - TNS (ps)
   * - First synthesis
     - 35,828
     - +227 (no wires)
     - 0
   * - Global placement, before repair
     - 37,713 synthesized
     - -55.8
     - -638
   * - After repair, final port budgets
     - 36,675 placed (1,637 taps apart)
     - -16.6
     - -76.2

Utilization was 49.2% in the project's definition (standard cells over the core less banks
and halos) and 56.8% for cells and macros over the core. The outline carries the 20% growth
margin, so the 56% target applies to the final database. The placed cell count, about 1.5
times the planned 24,000, decided the slot count (record r03).

Not run: clock tree, routing, hold repair, IR drop.
