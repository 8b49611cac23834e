===================
Vinca-RSM Interface
===================

Vinca-RSM is seen from outside as one block, ``rsm_top``, with eight traversal ports towards
the ray-tracing unit, an AXI4 master towards the L1, an APB slave for configuration and a power
handshake with the chip's power controller. Inside it, four ``rsm_slice`` instances
(``u_slice0`` to ``u_slice3``) hold the stacks, and each is hardened on its own. This document
gives the ports of both levels, the APB registers and the outcome wherever requests meet on one
slot, bank, block address or register. The design itself is described in *Vinca-RSM
Specification*.

Ray ``r`` (0 to 191) is served by slice ``S = r mod 4`` in slot ``r div 4``. An entry is 64
bits, with the node offset in bits 31:0 and the FP32 entry distance in bits 63:32. ``SLOTS`` is
48 and ``DEPTH`` is 20. A slot field is 6 bits wide, and you must send slots 0 to 47 only. The
slice does not check the range, so an operation on slot 48 to 63 has no defined outcome.


rsm_top ports
=============

``S`` is the slice (0 to 3) and ``P`` the port of that slice (0 or 1). Every port is
synchronous to ``clk`` unless its table says otherwise.

Clocks and resets
-----------------

============= ===== ===== ====== ============================================================
Port          Dir   Width Edge   Description
============= ===== ===== ====== ============================================================
``clk``       in    1     north  main clock, 900 MHz
``rst_n``     in    1     west   reset of the ``clk`` domain and of the AXI interface, active
                                 low, asynchronous assertion
``pclk``      in    1     west   APB and power handshake clock, 100 MHz, asynchronous to
                                 ``clk``
``presetn``   in    1     west   reset of the ``pclk`` domain, active low, asynchronous
                                 assertion
============= ===== ===== ====== ============================================================

Traversal
---------

These ports sit on the south edge below their slice, in slice order, and are on VDD_RT. Each
bit passes one buffer in the port band and nothing else in the top.

======================== ===== ===== ===============================================================
Port                     Dir   Width Description
======================== ===== ===== ===============================================================
``trvS_reqP_valid``      in    1     request valid
``trvS_reqP_ready``      out   1     request ready, from a flop
``trvS_reqP_op``         in    2     00 pop, 01 push one, 10 push two, 11 reserved (acts as push
                                     two)
``trvS_reqP_first``      in    1     with a push, clear the slot before pushing (ignored with a pop)
``trvS_reqP_slot``       in    6     slot
``trvS_reqP_entry0``     in    64    first pushed entry
``trvS_reqP_entry1``     in    64    second pushed entry (push two), ends on top
``trvS_rspP_valid``      out   1     response valid, from the response output register
``trvS_rspP_ready``      in    1     response ready
``trvS_rspP_slot``       out   6     slot of the pop
``trvS_rspP_status``     out   2     00 NODE, 01 EMPTY, 10 RESTART (11 is not sent)
``trvS_rspP_entry``      out   64    popped entry with NODE, 0 otherwise
======================== ===== ===== ===============================================================

AXI4 master
-----------

These ports sit on the north edge and are on VDD_AON.

======================== ===== ===== ===============================================================
Port                     Dir   Width Description
======================== ===== ===== ===============================================================
``m_axi_awvalid``        out   1
``m_axi_awready``        in    1
``m_axi_awid``           out   6     always 0
``m_axi_awaddr``         out   40    block address, 32-byte aligned
``m_axi_awlen``          out   8     beats - 1, 0 to 3
``m_axi_awsize``         out   3     always 5 (32 bytes)
``m_axi_awburst``        out   2     always 01 (INCR)
``m_axi_wvalid``         out   1
``m_axi_wready``         in    1
``m_axi_wdata``          out   256   one block a beat
``m_axi_wstrb``          out   32    all ones
``m_axi_wlast``          out   1
``m_axi_bvalid``         in    1
``m_axi_bready``         out   1
``m_axi_bid``            in    6
``m_axi_bresp``          in    2
``m_axi_arvalid``        out   1
``m_axi_arready``        in    1
``m_axi_arid``           out   6     refill tag, 0 to 63
``m_axi_araddr``         out   40    block address, 32-byte aligned
``m_axi_arlen``          out   8     always 0
``m_axi_arsize``         out   3     always 5 (32 bytes)
``m_axi_arburst``        out   2     always 01 (INCR)
``m_axi_rvalid``         in    1
``m_axi_rready``         out   1
``m_axi_rid``            in    6
``m_axi_rdata``          in    256
``m_axi_rresp``          in    2
``m_axi_rlast``          in    1     always 1 for these single-beat reads, not checked
======================== ===== ===== ===============================================================

The block has no AxLOCK, AxCACHE, AxPROT, AxQOS, AxREGION or user signals. Tie them at
integration as the L1 needs for normal, non-exclusive accesses.

APB, power handshake and test
-----------------------------

These ports sit on the west edge and are on VDD_AON. APB and the handshake are synchronous to
``pclk``, and each scan chain to the clock of its domain.

======================== ===== ===== ===============================================================
Port                     Dir   Width Description
======================== ===== ===== ===============================================================
``apb_psel``             in    1
``apb_penable``          in    1
``apb_pwrite``           in    1
``apb_paddr``            in    12    byte address
``apb_pwdata``           in    32
``apb_prdata``           out   32
``apb_pready``           out   1
``apb_pslverr``          out   1
``pwr_off_req``          in    1     power-off request from the power controller
``pwr_off_ack``          out   1     acknowledge, from a ``pclk`` flop
``scan_en``              in    1     shift enable, also test enable of every clock gate
``scan_mode``            in    1     test mode, holds isolation and slice resets inactive
``scan_in``              in    19    ``[4S+k]`` slice ``S`` chain ``k``, ``[17:16]`` top ``clk``
                                     chains, ``[18]`` top ``pclk`` chain
``scan_out``             out   19    as ``scan_in``
======================== ===== ===== ===============================================================

The top has 2,521 signal ports: 1,704 traversal, 690 AXI, 81 APB, 2 handshake, 4 clock and
reset, and 40 test.


rsm_slice ports
===============

The slice has its traversal ports on its south edge, without the slice index, and all other
ports on its north edge. Every output comes from a flop. Every input goes into a flop, with at
most buffers before it, except ``trv_rspP_ready``, which may drive the load enable of the
response output register. Every output except the ``trv_`` ports passes a clamp in the top
(``scan_out`` included).

========================== ===== ===== ==========================================================
Port                       Dir   Width Description
========================== ===== ===== ==========================================================
``clk``                    in    1     gated clock from the top
``rst_n``                  in    1     synchronous, active low, from the sequencer
``scan_en``                in    1
``scan_mode``              in    1
``scan_in``                in    4     chains, stitched by the flow
``scan_out``               out   4     tied low in the RTL, driven by the last scan flop
``trv_reqP_valid``         in    1     as ``trvS_reqP_*`` at the top, ``P`` = 0, 1
``trv_reqP_ready``         out   1     from a flop
``trv_reqP_op``            in    2
``trv_reqP_first``         in    1
``trv_reqP_slot``          in    6
``trv_reqP_entry0``        in    64
``trv_reqP_entry1``        in    64
``trv_rspP_valid``         out   1     as ``trvS_rspP_*`` at the top
``trv_rspP_ready``         in    1     may drive the output register load enable
``trv_rspP_slot``          out   6
``trv_rspP_status``        out   2
``trv_rspP_entry``         out   64
``cfg_enable``             in    1     accept operations only while 1
``cfg_blocks``             in    5     ``BLOCKS`` in use: 1, 2, 4, 8 or 16
``cfg_flush``              in    1     one-cycle pulse: every slot with spilled blocks discards
                                       them and sets its restart flag
``spill_valid``            out   1     one block, only with a credit
``spill_slot``             out   6
``spill_block``            out   4     block index in the slot's region
``spill_data``             out   256
``spill_credit``           in    1     pulse: the top freed a spill receive entry (2 entries)
``fill_req_valid``         out   1     refill request, only with a credit
``fill_req_slot``          out   6
``fill_req_block``         out   4
``fill_req_credit``        in    1     pulse: the top freed a refill request entry (2 entries)
``fill_rsp_valid``         in    1     refill block, sent by the top only with a credit
``fill_rsp_slot``          in    6
``fill_rsp_error``         in    1
``fill_rsp_data``          in    256
``fill_rsp_credit``        out   1     pulse: the slice freed a refill response entry (2 entries)
``idle``                   out   1     no operation in flight or queued, no pop parked, no
                                       response held, spill buffer empty, no refill request
                                       outstanding
``evt_ops``                out   2     operations accepted this cycle, 0 to 2
``evt_spill``              out   1     a block left on the spill channel
``evt_drop``               out   1     a bottom row was dropped
``evt_restart``            out   2     pops answered RESTART this cycle, 0 to 2
``evt_conflict``           out   1     at least one operation went to the replay queue
========================== ===== ===== ==========================================================

A sender on a credit channel starts after reset with a credit count of 2, spends one for each
cycle in which it asserts valid and gains one for each cycle in which the credit pulse is 1. It
never asserts valid with a count of 0, and a receiver never holds more than 2 entries. While
``rst_n`` of the slice is low, ``trv_reqP_ready``, ``trv_rspP_valid``, ``spill_valid``,
``fill_req_valid`` and ``fill_rsp_credit`` are 0, and the top's receive entries and credit counts
for that slice are cleared by the same reset.


Traversal protocol
==================

Requests
--------

A request is transferred in a cycle in which ``valid`` and ``ready`` are both 1. Once you assert
``trvS_reqP_valid`` you must keep it asserted, with the operands stable, until the transfer.
``trvS_reqP_ready`` comes from a flop and does not depend on ``valid`` in the same cycle. Each
port has its own ready. Both are 0 while the slice is in reset, while its ``cfg_enable`` is 0 and
while the credit rule of *Vinca-RSM Specification*, section Credits for ready, does not hold. Both
fall for one cycle after the two ports hand over operations of one slot in one cycle, so that port
1's operation reaches the pointer stage one cycle after port 0's. Port 1's ready alone falls for one
cycle when the slice takes its pointer-stage lane for a refill or a held operation.

You must not send an operation for a ray while a pop of that ray is outstanding. If you do, the
outcome is still defined (see Where requests meet).

Operations
----------

Each slot has an on-chip count (0 to ``DEPTH``), a spilled-block count (0 to ``BLOCKS``) and a restart
flag. The outcome of an operation depends on them when the operation reaches the slot in
acceptance order.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - Operation
     - Slot state
     - Effect
     - Response
   * - pop
     - count > 0
     - count - 1
     - NODE, top entry
   * - pop
     - count 0, spilled 0, restart 0
     - none
     - EMPTY
   * - pop
     - count 0, spilled 0, restart 1
     - restart flag cleared
     - RESTART
   * - pop
     - count 0, spilled > 0
     - parks and requests block ``spilled - 1``. On its return the row is written, count 3,
       spilled - 1
     - NODE with bits 255:192 of the block, after the refill
   * - pop
     - as above, refill returns with its error bit
     - slot cleared (count 0, spilled 0, restart 0)
     - RESTART
   * - push one
     - count < 20
     - count + 1
     - none
   * - push two
     - count < 19
     - count + 2, ``entry1`` on top
     - none
   * - push one or two
     - count would exceed 20
     - the bottom row (4 oldest entries) is spilled or dropped first, then the push
     - none
   * - push with ``first``
     - any
     - slot cleared (count 0, spilled 0, restart 0), then the push
     - none

The bottom row is spilled when the slice's spill buffer has fewer than 2 blocks stored or
reserved and the slot has fewer than ``BLOCKS`` spilled blocks. Its block index is the spilled
count before the spill, and the spilled count then rises by 1. Otherwise the row is dropped: the
row and all spilled blocks of the slot are discarded, the spilled count becomes 0 and the restart
flag is set. A ``cfg_flush`` sets the spilled count of every slot that has spilled blocks to 0
and sets its restart flag. The on-chip entries are kept.

Responses
---------

Every pop gets exactly one response, on the port that accepted it, and a push gets none. A
response is transferred in a cycle in which ``rsp_valid`` and ``rsp_ready`` are both 1. Once
``rsp_valid`` is 1 it stays 1, with the response stable, until the transfer. ``rsp_ready`` may be
1 without ``rsp_valid``.

The responses of one slot on one port come in the order in which that port accepted the pops.
Between the two ports the order in which responses are presented is free, but the entries
returned follow acceptance order, with port 0 older than port 1 in a cycle. Responses of
different slots may come in any order. ``trvS_rspP_slot`` names the slot, so you match
responses by port and slot.

Pop latency
-----------

The latency of a pop is the number of ``clk`` rising edges from the edge that samples the
request transfer to the first edge that samples ``rsp_valid`` at 1 with its response. A pop that
meets no bank conflict, no held operation and no refill has a latency of 5, whether it is
answered NODE, EMPTY or RESTART. The specification's limit, reported as ``pop_latency_cycles``,
is 9. A pop that waits for a refill has no bound, because it depends on the L1.


AXI
===

======================= ======================================= ======================================
Item                    Writes (spill)                          Reads (refill)
======================= ======================================= ======================================
ID                      0 for every write                       refill tag, 0 to 63, unique among
                                                                outstanding reads
size, burst             32 bytes (5), INCR                      32 bytes (5), INCR
length                  1 to 4 beats, adjacent blocks of one    1 beat
                        ray in ascending order
strobes                 all ones
4 KB                    never crossed                           never crossed
outstanding             up to 32 bursts awaiting their          up to 64
                        response
response ready          ``bready`` 1 outside reset              ``rready`` 1 outside reset
======================= ======================================= ======================================

The block address of slice ``S``, slot ``n`` and block ``b`` is

.. code-block:: text

   addr = base[S] + n * 32 * BLOCKS + b * 32        (40 bits, carries above bit 39 lost)

``base[S]`` is 4 KB aligned and ``BLOCKS`` is 1, 2, 4, 8 or 16, so the region of a ray is
``32 * BLOCKS`` bytes, aligned to its size, inside one 4 KB page. The region of a slice is
``2048 * BLOCKS`` bytes, at most 32 KB, and you must place it below 2^40.

Writes to one address are issued in order with one ID, and the L1 must keep them in order as
AXI4 requires. A refill read of a block is issued only after the write response of the youngest
write of that block has been received. R beats may return in any order across IDs. The engine
reserves a return block for each tag when it issues the read, so it never holds ``rready`` or
``bready`` low outside reset.

``bresp`` and ``rresp`` of 2 (SLVERR) or 3 (DECERR) are errors, and 1 (EXOKAY) is taken as
OKAY.

* A read error returns the refill block with its error bit set. The parked pop is answered
  RESTART and the slot is cleared. ``CNT_RD_ERRORS`` counts it.
* A write error sets an error bit for the ray that spilled the burst, and ``CNT_WR_ERRORS``
  counts the burst. The next refill of that slot is still read from the L1 but returns with its
  error bit set, so the pop is answered RESTART. If a refill read of the slot is in flight when
  the error response arrives, the error goes with the first refill of the slot that is returned
  to the slice after the response, even though its read was issued earlier. The bit is cleared
  only when that refill has been returned, by the flush of a commit and by ``rst_n``. A new ray in the slot does not clear
  it, so its first refill can be answered RESTART too.

``rst_n`` is the AXI reset (ARESETn). The L1 must be reset with it, and it abandons outstanding
transactions.


Registers
=========

The registers are on ``pclk`` behind a 12-bit byte address and 32-bit data. Accesses complete
without wait states, except counter reads and an access whose setup phase falls in the delay of
the ``presetn`` synchronizer (see Resets). Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 10 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: the slices accept operations only while 1 and the configuration copy is
       valid
   * - 0x004
     - ``COMMIT``
     - W, R
     - 0
     - write [0] = 1: commit ``BLOCKS`` and the bases. Read [0]: commit busy
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] ``CFG_VALID``, [1] ``COMMIT_BUSY``, [2] ``SLICES_ON``, [3] ``PWR_OFF_ACK``
   * - 0x00C
     - ``BLOCKS``
     - RW
     - 4
     - [4:0] spilled blocks per ray: 1, 2, 4, 8 or 16
   * - 0x010 + 8S
     - ``BASE_LO`` S
     - RW
     - 0
     - [31:12] ``base[S]`` bits 31:12, [11:0] read 0
   * - 0x014 + 8S
     - ``BASE_HI`` S
     - RW
     - 0
     - [7:0] ``base[S]`` bits 39:32
   * - 0x040
     - ``CNT_OPS``
     - RO
     - 0
     - operations accepted on all eight ports
   * - 0x044
     - ``CNT_SPILLS``
     - RO
     - 0
     - blocks written to the L1 (W beats accepted)
   * - 0x048
     - ``CNT_FILLS``
     - RO
     - 0
     - refill blocks returned to the slices
   * - 0x04C
     - ``CNT_DROPS``
     - RO
     - 0
     - rows dropped (``evt_drop``), a flush not included
   * - 0x050
     - ``CNT_RESTARTS``
     - RO
     - 0
     - pops answered RESTART
   * - 0x054
     - ``CNT_WR_ERRORS``
     - RO
     - 0
     - write bursts answered with an error
   * - 0x058
     - ``CNT_RD_ERRORS``
     - RO
     - 0
     - refill reads answered with an error by the L1
   * - 0x05C
     - ``CNT_CONFLICTS``
     - RO
     - 0
     - slice cycles in which an operation went to a replay queue (up to 4 a cycle)

``STATUS.CFG_VALID`` is 1 while the ``clk`` copy of the configuration is valid, ``SLICES_ON``
while the sequencer is in ``ON``, and ``PWR_OFF_ACK`` mirrors ``pwr_off_ack``.

An access gets ``apb_pslverr`` in these cases, and a refused write changes nothing:

* an address that is not listed, unaligned ones included (read data 0),
* a write to a read-only register,
* a write to ``BLOCKS`` whose field [4:0] is not 1, 2, 4, 8 or 16,
* a write of 1 to ``COMMIT`` while ``CTRL.ENABLE`` is 1, while a commit is busy or while the
  ``clk`` domain is in reset,
* a counter read while the ``clk`` domain is in reset (read data 0).

A write of 0 to ``COMMIT`` has no effect and no error. A register is written at the end of the
access's setup phase, so ``req_ready`` can follow ``CTRL.ENABLE`` before the access completes.

Counters
--------

The counters are 32 bits wide, live in the ``clk`` domain, wrap, and are cleared by ``rst_n``
only. A counter read crosses to ``clk`` and back by a toggle handshake, with ``apb_pready`` low
meanwhile (see Timing bounds). The value is a snapshot taken during the access. Each counter
adds all events of a cycle, from every slice.

Configuration
-------------

Writes to ``BLOCKS`` and the bases change only the APB registers. A write of 1 to ``COMMIT``
with ``CTRL.ENABLE`` at 0 copies them into the committed record, sets the record's valid bit and
sets ``COMMIT_BUSY``. The ``clk`` side waits until the slices and the engine are drained, loads
its copy, flushes the spilled blocks of every slot (``cfg_flush``), marks the copy valid and
acknowledges, and ``COMMIT_BUSY`` then clears. A slice that is not live (powered off or
isolated) counts as drained. The slices accept operations while ``CTRL.ENABLE`` is 1, the copy
is valid and no commit is in progress. A change of ``CTRL.ENABLE`` reaches ``req_ready`` within
the bound given in Timing bounds.

The commit is a level handshake. The request stays high until the acknowledge has been seen,
and the acknowledge stays high until the request has fallen. ``presetn`` clears the request and
the record's valid bit, so it never starts a commit, however many commits came before it. A
commit that the ``clk`` side has not yet loaded is withdrawn, and the copy keeps its values and
validity. After
``rst_n`` the ``clk`` side asks for a reload, and the record is transferred only while its valid
bit is set.

To configure after power-up, you write the bases and ``BLOCKS``, write 1 to ``COMMIT``, wait for
``COMMIT_BUSY`` to clear and then set ``CTRL.ENABLE``.


Power handshake
===============

The power controller raises ``pwr_off_req`` to turn the slices off. The sequencer isolates the
slices, resets them, stops their clocks and then raises ``pwr_off_ack``. The controller may then
remove VDD_RT. To turn the slices on, it restores VDD_RT and drops ``pwr_off_req`` once the supply
is stable. The sequencer starts the clocks with the slices in reset, releases the reset and then
the isolation, and drops ``pwr_off_ack``. The states and cycle counts are given in *Vinca-RSM
Specification*, section Power sequence.

You must request power-off only after every ray has retired, that is with every pop answered and
no refill outstanding. While VDD_RT is off the traversal outputs are unknown, because they are on
VDD_RT. Every always-on output stays known: the slice outputs into the top are clamped to 0, and
``STATUS.SLICES_ON`` reads 0.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - What it does
     - First access after it
   * - ``rst_n`` alone
     - Clears the stacks, the engine and the counters and invalidates the configuration copy.
       AXI outputs go idle and the L1 is reset with it. The sequencer enters ``RESET_RUN``,
       which resets the slices with their clocks running. The APB registers, the committed record
       and ``pwr_off_ack`` keep their values, except that the acknowledge can still complete a
       sequence step that ended before ``rst_n`` was asserted.
     - ``req_ready`` stays 0 until the slices leave reset, the copy has been reloaded from the
       committed record and ``CTRL.ENABLE`` is 1. Without a committed record it stays 0 until a
       commit. The first accepted operation finds every slot empty. AXI valid outputs stay 0
       until the reset synchronizer has released.
   * - ``presetn`` alone
     - Returns the APB registers to their reset values and invalidates the committed record.
       ``CTRL.ENABLE`` falls, so ``req_ready`` falls and the operations in flight complete. The
       ``clk`` copy, the counters, the stacks and the engine are kept. ``pwr_off_ack`` is loaded
       with the synchronized OFF status.
     - An APB access whose setup phase falls in the delay of the reset synchronizer (two
       ``pclk`` cycles after the release) waits with ``apb_pready`` low until the synchronizer
       has released, and then completes with one wait state. It sees reset values.
   * - slice reset alone (power sequence)
     - Clears the slice and, in the top, its receive entries and credit counts. A refill that
       returns for a slice in reset is discarded. Other slices and the engine are not affected.
     - With ``cfg_enable`` at 1, ``req_ready`` of that slice rises on the second edge after the
       slice reset is released, one cycle after the sequencer enters ``ON``.
       The first accepted operation finds every slot empty.

No port accepts a transfer while the logic behind it is in reset. ``req_ready`` and ``rsp_valid``
are 0 while the slice is in reset, the AXI valid and ready outputs are 0 while the ``clk`` domain
is in reset, and ``apb_pready`` is 0 while the ``pclk`` domain is in reset.

Timing bounds
-------------

The testbench checks the ports against these bounds, and the design must keep them. Edges are
rising edges of ``clk`` unless the row names ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Bound
   * - ``rst_n`` falls
     - every ``req_ready`` and ``rsp_valid`` is 0 from the 4th edge after the fall
   * - ``rst_n`` released
     - no request is accepted and every ``rsp_valid`` is 0 for 18 edges after the release
   * - ``rst_n`` low and released
     - the AXI valid outputs are 0 while ``rst_n`` is low and for 2 edges after the release
   * - ``CTRL.ENABLE`` written
     - ``req_ready`` follows within 8 cycles after the APB access completes
   * - ``presetn`` alone falls
     - every ``req_ready`` is 0 within 80 cycles
   * - counter read
     - completes within 8 ``pclk`` cycles while ``clk`` runs
   * - other APB access
     - no wait state, except the one after ``presetn`` described above


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both ports name one slot in one cycle
     - Port 0 is applied first, and port 1's operation one cycle later, so it sees port 0's
       result. A pop on port 1 after a push on port 0
       returns the entry just pushed (``entry1`` for a push two). Each pop is answered on its own
       port.
   * - Push and pop of one slot in one cycle
     - As above, in port order. A pop on port 0 that parks holds the push on port 1 until the
       refill is written, and the push then lands on the three refilled entries.
   * - Two operations need one bank in one cycle
     - The older one gets the bank and the other goes to the replay queue. Later operations of
       that slot follow it. The order of different slots is free.
   * - Operation for a slot with a parked pop
     - Held unapplied in the replay queue and applied in acceptance order after the refill has
       been written. An operation for a slot whose older held operations are still queued is
       held too. A held pop's entry follows the parked pop's in acceptance order, and across the
       two ports the presentation order is free. Other slots are not affected, but the held
       entries count against ``req_ready``.
   * - Spill and refill of one block
     - The slice holds the refill request while its spill buffer holds a block of that slot, and
       the engine issues the read after the write response of the youngest write of that block.
       The refill returns the data last written, even with ``wready`` held low for a long time.
   * - Two slots overflow in one cycle or in adjacent cycles
     - Spill buffer entries are reserved in the order in which the pushes are applied, which for
       a held push is when it is handed back. When 2 blocks are stored or
       reserved, the later overflow drops its row and sets its restart flag, even if an entry
       frees in the next cycle.
   * - Refill write and spill read in one cycle
     - The refill write takes the four banks, and the spill read follows in a later cycle before
       the push that caused it writes. A push whose spill read has been granted writes in the
       next cycle, ahead of a refill write.
   * - Refill response for a slot with no parked pop
     - The slice discards the block and returns its ``fill_rsp_credit``. The slot is unchanged.
   * - Writes to one address
     - Issued with one ID in the order the blocks entered the engine. A refill waits for the
       youngest of them.
   * - APB write to ``BLOCKS`` or a base during traffic or while a commit is busy
     - Changes only the APB registers. Traffic, and a busy commit, use the committed record until
       the next commit.
   * - ``CTRL.ENABLE`` cleared during traffic
     - ``req_ready`` falls (see Timing bounds). Accepted operations complete and their
       responses are delivered.
   * - ``COMMIT`` during traffic
     - Refused with ``apb_pslverr`` while ``CTRL.ENABLE`` is 1. With ``CTRL.ENABLE`` at 0 the
       commit waits until the slices and the engine are drained, then flushes. A ray with spilled
       blocks answers RESTART once its on-chip entries are used up.
   * - ``CTRL.ENABLE`` set while a commit is busy
     - The slices accept nothing until the commit has completed.
   * - Counter read during ``rst_n``
     - Completes with ``apb_pslverr`` and data 0.
   * - ``COMMIT`` during ``rst_n``
     - Refused with ``apb_pslverr``. A commit that was busy when ``rst_n`` was asserted completes
       with the reload after the release, which clears ``COMMIT_BUSY``.
   * - ``COMMIT`` while the slices are off or powering on
     - Completes, because a slice that is not live counts as drained. The copy is valid when
       ``COMMIT_BUSY`` clears, and traffic uses the new configuration once ``req_ready`` rises
       after power-up. The flush reaches no slice, which holds no state after power-up.
   * - ``pwr_off_req`` changes during either reset
     - During ``presetn`` the ``clk`` part keeps following the request, and ``pwr_off_ack``
       equals the synchronized OFF status. During ``rst_n`` the ``clk`` part stays in
       ``RESET_RUN`` and follows the request after the release. The acknowledge can still
       complete a step that ended before ``rst_n`` was asserted, and otherwise holds. It changes
       only when a sequence step completes.
   * - Power off and on
     - Traffic must have stopped. After power-up the slices hold no state, the configuration copy
       and the engine are unchanged, and traffic resumes when ``req_ready`` rises.
