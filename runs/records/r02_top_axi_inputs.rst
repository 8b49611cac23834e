Top, AXI inputs and the read-after-write compare
================================================

The first placement of ``rsm_top``, with a scratch slice outline that carries no timing arcs,
missed the 1.111 ns clock by 358 ps after repair_design (TNS -89.7 ns, 699 endpoints).

::

   m_axi_awready (input, 610 ps budget) -> clock gate ENA    -354 ps  16-20 levels
   write-queue head -> track_slot                              -163 ps  20 levels
   raw_slice -> raw_wait_q                                     -218 ps  18 levels
   drain test -> cfg_base                                      -116 ps
   m_axi_wready -> read_pointer                                 -63 ps

The AXI inputs arrive 610 ps into the cycle, so any logic behind them must be a few gates.
Each AXI channel now has a skid and output register, so that ``awready``, ``arready`` and
``wready`` only move data between two registers, and every AXI address and data output comes
from a flop. The write queue's claim pointer became one-hot, because its binary form fanned
every bit out to 64 tag multiplexers. The read-after-write hits are registered in each unit
and the refill check waits two cycles for them. The 64-way round robin uses a prefix OR in
place of a 64-bit add.

.. list-table::
   :header-rows: 1

   * - Database
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - Before, after repair_design
     - -354.2
     - -88,088
     - 699
   * - After, after repair_design
     - -121.9
     - -121.9
     - 1
   * - After, after repair_timing
     - +15.3
     - 0
     - 0

The worst path left is the engine's drain test (``read_q`` into ``engine_drained``). The top's
own cells rose from 33,197 to 34,484 after synthesis. The slice boundary was not timed in
these runs, because the scratch slice had no arcs.
