=======================
Vinca-RSM Specification
=======================

Vinca-RSM holds the BVH traversal stacks of one ray-tracing unit. Every shader core of a
64-core GPU has one such unit with up to 192 rays in flight, and each ray needs a stack of the
BVH nodes that it still has to visit. The traversal pipeline pushes nodes onto these stacks and
pops them back at up to eight operations a cycle. A stack that grows past its on-chip depth
spills its oldest entries to the L1 over AXI and gets them back when the ray pops down to them.

The block is built as two hardened levels. Four identical stack slices (``rsm_slice``,
instances ``u_slice0`` to ``u_slice3``) sit on the switched supply VDD_RT. The always-on top
(``rsm_top``) on VDD_AON contains the spill engine with its AXI4 master, the APB registers, the
power sequencer and the isolation clamps. Ray ``r`` lives in slice ``r mod 4``, slot
``r div 4``. The ports, the registers and the outcome of every collision of requests are
specified in *Vinca-RSM Interface*.

=================== ======= ====================================================================
Parameter           Value   Meaning
=================== ======= ====================================================================
``SLOTS``           48      ray slots per slice, set by the first synthesis (see Slot count)
``DEPTH``           20      on-chip stack depth, ``4 * floor(256 / SLOTS)``
``ROWS``            5       rows of a slot in each bank, ``DEPTH / 4``
``MAX_BLOCKS``      16      largest number of spilled blocks of a slot
``RQ_DEPTH``        16      replay queue entries of a slice
``RESPONSE_BUFFER`` 6       response buffer entries of a port, ahead of its output register
``SPILL_BUF``       2       spill buffer blocks of a slice
``SPILL_RX``        2       top receive entries for one slice's spill channel
``FILL_REQ_RX``     2       top receive entries for one slice's refill requests
``FILL_RSP_RX``     2       slice receive entries for refill responses
=================== ======= ====================================================================


Function
========

Entries, banks and blocks
-------------------------

An entry is 64 bits, with the node offset in bits 31:0 and the FP32 entry distance in bits
63:32. Each slice stores its stacks in four banks of ``fakeram_256x64`` (256 words of 64 bits,
single port). Stack position ``p`` (0 to ``DEPTH - 1``) of slot ``n`` is held in bank
``p mod 4`` at address ``n * ROWS + p div 4``. With 48 slots of five rows, words 240 to 255 of
each bank are unused. The two entries of a two-entry push land in different banks, and a row
of four positions is spread over all four banks.

The stack is circular over its ``DEPTH`` positions. Its bottom moves by whole rows only, so a
spilled or refilled block is one row read from or written to all four banks in one cycle. In a
256-bit block the entry of bank ``k`` is at bits ``64k+63:64k``, and bits 63:0 hold the oldest
entry of the row.

Each slot has a pointer entry of 16 flops: the bottom row (3 bits), the on-chip count (0 to
``DEPTH``, 5 bits), the number of spilled blocks (0 to 16, 5 bits), a restart flag, a
refill-pending flag and the port of the parked pop. The top entry is at position
``4 * bottom + count - 1``, taken modulo ``DEPTH``.

Operations and statuses
-----------------------

Each slice has two traversal ports (0 and 1), and each port takes one operation a cycle. An
operation is a pop, a push of one entry or a push of two entries. A push with ``first`` set
clears the slot before it pushes, which starts a new ray in that slot. A push two writes
``entry0`` and then ``entry1``, so ``entry1`` ends on top.

A pop is answered with one of three statuses:

* NODE, with the top entry, when the slot has an entry on chip or gets one back by a refill.
* EMPTY, when the slot holds nothing on chip or in the L1.
* RESTART, when the slot ran empty after entries were dropped, or when its refill failed. The
  traversal pipeline then replays the ray from its own trail.

Pushes have no response. The full table of operations against slot state is in *Vinca-RSM
Interface*, section Operations.

Slice pipeline
--------------

An operation accepted in cycle ``t`` moves through these stages.

========= ========== ===========================================================================
Cycle     Stage      Work
========= ========== ===========================================================================
t         accept     valid and ready meet, and the operands go into the accept registers
t+1       pointer    read the slot's pointers, apply the operation and write them back
t+2       schedule   grant the banks, with the winners loaded into the bank command flops
t+3       memory     command flops drive the SRAM pins, which sample at the end of the cycle
t+4       return     read data (218 ps clock to output, typical view) crosses to its port
t+5       respond    ``rsp_valid`` with the answer
========= ========== ===========================================================================

The pointer stage is the one loop that cannot be pipelined. A slot's new pointers must reach
the next operation on that slot in the following cycle, so the stage holds only the table read,
the update and the forwarding. When both ports hand over operations of one slot in one cycle,
port 1's operation enters the pointer stage one cycle after port 0's, and the stage never
applies two updates to one slot in a cycle. The bank grant is registered before the SRAM
address, so the loop and the grant never share a path.

A pop that meets no bank conflict, no held operation and no refill is answered from the
respond stage, whether with NODE, EMPTY or RESTART. Its latency is defined in *Vinca-RSM
Interface*, section Pop latency. Up to four stages can be added for timing before the latency
reaches its limit, and none has been added.

Ordering
--------

Bank accesses of one slot happen in the order in which their operations were accepted, and
port 0 is older than port 1 within a cycle. An operation that loses a bank goes to the replay
queue. A later operation of a slot that already has an entry in the replay queue goes in behind
it, even if its banks are free. The replay queue is served oldest first and ahead of new
operations. There is no data bypass, so a read reaches its bank only after the write of the
same entry.

Spill, drop and restart
-----------------------

A push that would take the on-chip count above ``DEPTH`` first moves the bottom row out. It
spills the row when the spill buffer has a free entry (stored plus reserved blocks below 2) and
the slot holds fewer than ``BLOCKS`` spilled blocks. The block leaves on the spill channel with
its slot and block index, which is the spilled count before the spill.

Otherwise the slice drops the row. It discards the row and every spilled block of the slot,
sets the spilled count to 0 and sets the restart flag. Pops then return the remaining entries
as usual, and the pop that finds the slot empty answers RESTART and clears the flag. A push two
never needs more than one row out, because ``DEPTH`` is a multiple of 4.

Refill
------

A pop that finds no entry on chip while the slot has spilled blocks parks in the pointer table.
It sets the refill-pending flag, records its port and requests block ``spilled - 1``. The slice
holds that request while its own spill buffer may still contain a block of the same slot, to
avoid a read of the L1 before the block is written (design review, R3).

The refill block is written as one row to the four banks. The slot's pointers become a count
of 3 and ``spilled - 1``, and the parked pop is answered directly from the top entry of the
block (bits 255:192) with NODE. A parked pop therefore takes no replay queue entry. A refill
that returns with its error bit set answers the parked pop RESTART and clears the slot (count,
spilled blocks and restart flag all 0).

The traversal pipeline sends no operation for a ray while a pop of that ray is outstanding. If
it does and the pop is parked, the operation is held unapplied in the replay queue and applied
after the refill, in the order of acceptance. Other slots keep their order and data, but the
held entries reduce the credits of that slice until they drain.

Registered slice boundary
-------------------------

Every slice output comes from a flop, and every slice input goes into a flop, with at most a
clamp and buffers between them in the top. No combinational path crosses the boundary. A
valid/ready handshake cannot work across it, because a registered ready arrives one cycle after
the sender has already used it (design review, case 4). The three channels between a slice and
the engine therefore use credits.

=============== ================ ========= ===========================================
Channel         Direction        Entries   Credit returned by
=============== ================ ========= ===========================================
spill           slice to top     2         ``spill_credit`` pulse from the top
refill request  slice to top     2         ``fill_req_credit`` pulse from the top
refill response top to slice     2         ``fill_rsp_credit`` pulse from the slice
=============== ================ ========= ===========================================

The sender starts with the receiver's entry count after reset, spends one credit for each
transfer and gains one for each one-cycle credit pulse. The receiver sends a pulse when it frees
an entry. Both ends of a channel are reset together. The slice reset from the sequencer also
clears the top's receive entries and credit counters for that slice, because the top uses the
same reset signal on its always-on side.

The traversal ports are not part of this boundary. ``trv_rspP_ready`` may drive the load enable
of the response output register directly.


Slice micro-architecture
========================

Pipeline registers and forwarding
---------------------------------

The accept registers hold two lanes. Lane 0 takes port 0's operation, or port 1's operation
one cycle late when both ports named one slot. Lane 1 takes port 1's operation, a refill block
from the refill buffer, or a held operation that the replay queue hands back. Both lanes name
one slot only when lane 1 carries a refill or a held operation, and lane 0's operation is then
held behind it.

The pointer stage reads the table for both lanes and registers its results. The table itself is
written one cycle later, so the results of the last two cycles are forwarded over the table
read. The loop runs from the result registers through one lane's update, and the table read
stays outside it. The results go into the schedule registers, which are also the format of a
replay queue entry.

Grant order
-----------

In the schedule stage the requests are granted in this order:

1. a finishing push, which is the write of a push whose spill read was granted in the cycle
   before,
2. the refill write,
3. the replay head,
4. lane 0,
5. lane 1,
6. the second replay head.

A request is granted when none of the requests above it has taken one of its banks or the
answer path of its port in the memory stage. An operation also waits while an older operation
of its slot waits in the replay queue or as a refill write. An operation of lane 0 or 1 that is
not granted enters the replay queue. The second replay head never starts a spill read.

Replay queue
------------

The replay queue has ``RQ_DEPTH`` entries. An age matrix records, for every pair of entries,
which was written first. The two oldest entries that may be applied sit in head registers, so
the schedule stage starts from flops. Two read ports find the next two oldest entries, so that
both heads are refilled in a cycle in which both issue. The first port also hands a held
operation back to lane 1. Both schedule-stage operations are written into free entries before
the grant is known, and only their valid bits wait for it. The occupancy is counted from the
valid bits, so the credit rule below does not wait for the grant.

Credits for ready
-----------------

Each port has its own ``req_ready``, and each is a flop output. It is 1 in a cycle only if
all of these held in the cycle before:

* the slice is out of reset, and ``cfg_enable`` was 1 in the cycle before that, because it is
  registered on entry and the readies follow it two cycles later,
* ``Q + L + S + H + 2 <= RQ_DEPTH``, where ``Q`` is the number of replay queue entries, ``L``
  the operations in the accept registers, ``S`` the operations in the schedule registers and
  ``H`` the handshakes of that cycle on both ports,
* ``O + p - c + 1 <= RESPONSE_BUFFER + 1`` on each port, where ``O`` is the number of pops
  that the port has accepted and whose response has not been taken (parked and held pops
  included), ``p`` is 1 when the port accepts a pop in that cycle and ``c`` is 1 when a
  response is taken from it in that cycle.

The readies also fall for one cycle after the two ports hand over operations of one slot, and
``req1_ready`` alone when lane 1 takes a refill or a held operation. *Vinca-RSM Interface*,
section Requests, gives both cases.

The two extra replay entries cover the operations that can be accepted in the cycle in which
``req_ready`` is still 1 from the count before. An operation in the schedule registers can still
lose its bank, which is why it is counted (design review, case 3). With six operations in the
accept and schedule registers and at the ports, the queue admits new work while it holds up to
8 entries.

Response buffers
----------------

Each port has a response output register behind a response buffer of ``RESPONSE_BUFFER``
entries, so a port holds up to 7 answers. An answer goes straight into the output register when
the buffer is empty and the register is free or being read, and otherwise into the buffer. ``trv_rspP_ready`` drives
the load enable of the output register.

Spill read and drop
-------------------

The pointer stage reserves a spill buffer entry for an overflowing push and moves the slot's
bottom row up by one. The spill read is the push's own first step and keeps the slot's order.
When the push is granted, the bottom row is read from all four banks into the spill buffer, and
the push's write follows in the next cycle ahead of every other request. The buffer's head
block is offered on the spill channel whenever the slice holds a spill credit.

A dropped row needs no bank access. The pointer stage moves the bottom row up, sets the spilled
count to 0 and sets the restart flag, and the push writes as usual.

Refill requests and injection
-----------------------------

The slice requests the refill of the lowest-numbered slot that has a parked pop and no request
sent yet. It picks the slot in one cycle, spends a request credit, and looks up the block index
in the next. A slot's request is held while the spill buffer stores a block of that slot, and
while any spill reservation is outstanding, because a reserved block does not yet carry its
slot.

A refill response is captured into a refill buffer of two blocks. Its head is injected into
lane 1 when no refill write is waiting and the slot has no applied operation in the replay queue
or the schedule registers. The decision is taken one cycle ahead and drops ``req1_ready`` for
that cycle, and one injection is in flight at a time. In the pointer stage the refill sets the
count to 3 and decrements the spilled count, or clears the slot on an error. The row write then
waits in the refill write register, where only a finishing push comes before it. The write
answers the parked pop on that pop's port with bits 255:192 of the block and NODE, or with
RESTART and no bank write on an error. A refill response for a slot with no parked pop is
discarded, and its credit is returned.

Held operations
---------------

An operation from a port for a slot with a parked pop, or for a slot with older held operations
still queued, enters the replay queue unapplied with its parked bit set. After the refill's
pointer update, the held operations of that slot are handed back through lane 1, oldest first
and one at a time, and applied. A held pop can park the slot again. Held entries count in the
credit rule, so they slow every slot of the slice until the refill returns.


Spill engine
============

============================= ===================================================================
Unit                          Contents
============================= ===================================================================
clamps (``rsm_iso_clamp``)    one ``AND2x2_ASAP7_75t_R`` for each bit of every slice output into
                              the top, forced to 0 while ``iso_en`` is asserted
spill input                   receive entries for each slice's spill and refill request channels,
                              at the south edge of the strip above that slice
spill arbiter                 round robin among the four slices, one block a cycle
write-combining queue         four ``fakeregfile_64x64``, 64 blocks of 256 bits, from which
                              adjacent blocks of one ray leave as one burst of up to four beats
refill unit                   round robin among refill requests, tag table of 64 reads
refill return buffer          four ``fakeregfile_64x64``, 64 blocks, written by R beats in any
                              order and read out to the slices
AXI master                    AXI4, 256-bit data, 40-bit address
APB registers                 on ``pclk``: control, spill bases, ``BLOCKS``, commit, status,
                              counters
configuration copy            on ``clk``, beside the AXI address logic: bases and ``BLOCKS`` in
                              use
power sequencer               ``pclk`` handshake part and ``clk`` part for isolation, slice reset
                              and slice clock enable
============================= ===================================================================

A spilled block of slice ``s``, slot ``n``, block ``b`` is stored at
``base[s] + n * 32 * BLOCKS + b * 32``. ``BLOCKS`` is 1, 2, 4, 8 or 16 and each base is 4 KB
aligned, so the region of a ray, and any burst within it, stays inside one 4 KB page.

Read after write
----------------

A refill read must not overtake the write of the same block. The slice covers its own spill
buffer, as described under Refill. The engine compares the refill address with the blocks in the
spill input entries, the arbiter stage, the write-combining queue and the writes that have no
write response yet. On a match it waits for the response of the youngest matching write before
it issues the read. After a drop, an older write of the same address can still be in flight, and
waiting for the youngest one covers it. Nothing else is ordered between the read and write
channels.

AXI use
-------

All writes use one ID, so that writes to one address stay in order at the L1. A write burst
carries one to four adjacent blocks of one ray, 32 bytes a beat. Each refill is a single-beat
read with the refill tag as its ID, and R beats may return in any order. ``rst_n`` is also the
AXI reset, and the L1 abandons outstanding transactions with it (design review, R9). The IDs,
sizes, burst rules and error handling are specified in *Vinca-RSM Interface*, section AXI.

An error response on a refill returns the block to the slice with its error bit set. An error
response on a spill write sets an error bit for that ray in the engine, and the next refill of
that ray returns with its error bit set. Both answer the parked pop RESTART. When the engine
clears the bit is given in *Vinca-RSM Interface*, section AXI.


Configuration and commit
========================

The APB registers on ``pclk`` hold ``CTRL.ENABLE``, ``BLOCKS`` and the four spill bases. The
engine does not use them directly. It works from a ``clk`` copy of ``BLOCKS`` and the bases
beside the AXI address logic, so that only a commit handshake crosses the strip from the APB
registers at its west end.

To change the configuration, you clear ``CTRL.ENABLE``, write ``BLOCKS`` and the bases, and then
write ``COMMIT``. The write copies the registers into a committed record on ``pclk`` and sends a
commit request across to ``clk``. The ``clk`` side takes the request only when the slices and
the engine are drained:

* every live slice reports ``idle``, and a slice that is not live (powered off or isolated)
  counts as drained, because it holds no work while its clamped ``idle`` reads 0,
* the spill input entries, the arbiter stage and the write-combining queue are empty,
* no write is waiting for its response, no refill tag is in use and the refill return buffer is
  empty.

It then loads its copy from the record, pulses ``cfg_flush`` to all slices, marks the copy valid
and acknowledges. ``STATUS.COMMIT_BUSY`` clears on the acknowledge. The flush makes every slot
with spilled blocks discard them and set its restart flag, because their addresses were computed
with the old ``BLOCKS`` and bases (design review, case 6). A ray keeps its on-chip entries and
answers RESTART when it runs out of them.

The commit is a level handshake, not a toggle. The ``pclk`` side holds its request high until
the synchronized acknowledge rises and then drops it, and the ``clk`` side holds the
acknowledge until the request has fallen. The record has a record-valid bit, which a commit sets
and ``presetn`` clears. Because ``presetn`` only returns the request to 0, it can never be taken
for a commit, whatever number of commits came before it (design review, R15). A commit also
completes while the slices are powered off or powering on, since a slice that is not live counts
as drained (design review, R16). Its flush then reaches no slice, and none is needed, because a
slice holds no state after power-up.

The slices see ``cfg_enable``, which is the synchronized ``CTRL.ENABLE`` AND the copy valid AND
no commit in progress. ``COMMIT`` is refused while ``CTRL.ENABLE`` is 1, so a commit never meets
operations that are being accepted. It is also refused while the ``clk`` side is in reset.

After ``rst_n`` alone the copy is invalid, and the ``clk`` side asks the ``pclk`` side for a
reload. The ``pclk`` side answers with the committed record, never with register values that
were not committed. It answers with a transfer only while the record-valid bit is set, so if
nothing has been committed since ``presetn``, the copy stays invalid until a commit. While the
copy is invalid ``cfg_enable`` is 0, so no slice accepts a push that could spill to an unset
base (design review, case 5).


Registers
=========

The APB registers fall into three groups: control and status (``CTRL``, ``COMMIT``, ``STATUS``),
configuration (``BLOCKS`` and a low and high base word for each slice), and eight event counters.
The counters live in the ``clk`` domain, beside the logic that they count, and only ``rst_n``
clears them. A counter read is carried to ``clk`` and back by a toggle handshake, so it takes wait
states. The offsets, fields, reset values and error responses are given in *Vinca-RSM
Interface*, section Registers.


Clocks
======

======== ====================== ====================================== ========================================
Clock    Source                 Period                                 Logic
======== ====================== ====================================== ========================================
``clk``  port ``clk``, north    1.111 ns (900 MHz), 10 ns in ``shift`` slices, engine, AXI, sequencer ``clk`` part
         edge, centre
``pclk`` port ``pclk``, west    10 ns, asynchronous to ``clk``         APB registers, power handshake
         edge
======== ====================== ====================================== ========================================

Clock uncertainty is 30 ps for setup and 8 ps for hold. Timing is closed at SS (0.63 V, 100 C)
with 5% OCV on cells and nets, and hold also at FF (0.77 V, 0 C). The SRAM views are typical
only, so their instances take a 10% derate and every figure that rests on them is an estimate.

Each slice gets its own gated ``clk`` from a clock gate (``rsm_clock_gate``) at the south edge
of the strip above it. The sequencer drives the enable, and ``scan_en`` is the test enable.

Three kinds of signals cross between ``clk`` and ``pclk``:

* The committed configuration crosses as held data behind a level request and acknowledge, and
  a counter value as held data behind a toggle, each through two-flop synchronizers
  (``rsm_sync2``). Each held-data path is bounded by ``set_max_delay -ignore_clock_latency`` of
  1.111 ns, with ``set_false_path -hold``, because the data must settle before the request or
  toggle has passed the two synchronizer stages.
* ``CTRL.ENABLE``, the status bits and the power handshake cross as levels through two-flop
  synchronizers.
* ``pwr_off_req`` enters a ``clk`` synchronizer directly from its port.


Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is asserted
asynchronously and released through a two-flop reset synchronizer (``rsm_reset_sync``) in its
own domain. Functional flops use a synchronous reset on the synchronized signal, because no
ASAP7 scan flop has an asynchronous reset. A slice has its own reset, which the sequencer drives
synchronously to ``clk``. The slice reset is also asserted whenever the synchronized ``rst_n`` is,
so a slice is held in reset from the first clock edge after power-up, before the sequencer's own
register has been reset.

No port accepts a transfer while the logic behind it is in reset. ``req_ready``, ``rsp_valid``
and the AXI valid and ready outputs are 0, and ``apb_pready`` stays 0 until the ``presetn``
synchronizer has released.

``rst_n`` alone
   clears the stacks, the engine, its AXI state and the counters, invalidates the ``clk`` copy of
   the configuration and puts the sequencer in its reset state, which resets the slices with
   their clocks running. The APB registers and the committed record keep their values. When
   ``rst_n`` is released the ``clk`` side reloads the configuration and the sequencer follows the
   power request again.

``presetn`` alone
   returns the APB registers to their reset values (``CTRL.ENABLE`` 0, committed record invalid).
   The ``clk`` copy keeps its values and validity, and the counters keep counting. The cleared
   ``CTRL.ENABLE`` reaches the slices through its synchronizer, so ``req_ready`` falls and the
   operations in flight complete. The power request does not pass through a ``presetn`` flop,
   and ``pwr_off_ack`` is loaded with the synchronized OFF status, so the handshake is not
   disturbed.

slice reset alone
   comes from the sequencer during a power sequence. It clears that slice and, in the top, that
   slice's receive entries and credit counters. The engine and the other slices keep running.

The outcome at the ports, including the first access after each reset, is given in *Vinca-RSM
Interface*, section Resets.


Modes
=====

============ =========== ============================== ==================================================
Mode         Level       Clocks                         Case analysis
============ =========== ============================== ==================================================
``func``     both        ``clk`` 1.111 ns, ``pclk`` 10  ``scan_mode`` 0, ``scan_en`` 0
                         ns
``iso``      ``rsm_top`` as ``func``                    as ``func``, and ``iso_en`` 1 at the sequencer's
                                                        output flop
``shift``    both        ``clk`` and ``pclk`` 10 ns     ``scan_mode`` 1, ``scan_en`` 1 at the scan flops'
                                                        SE pins
============ =========== ============================== ==================================================

In ``iso`` the clamp outputs are constant, so paths from the slices into the top are not timed,
while the engine, AXI, APB and the sequencer are. In ``shift`` the scan paths are timed at 10 ns
and ``scan_mode`` holds ``iso_en`` and the slice resets inactive. ``scan_en`` is held at the scan
flops rather than at the port, because a static timer passes no clock through a clock gate whose
test enable is a constant 1. The clock gates therefore pass the clock, and ``scan_en`` itself is
timed as an input with the budget of the scan ports.


Power sequence
==============

The slices form the domain PD_RT on VDD_RT and the top the domain PD_AON on VDD_AON. VSS is
shared and joined in metal. No state is retained, because the power controller turns VDD_RT
off only after every ray has retired. The traversal pipeline is on VDD_RT as well, so its ports
need no clamp.

The power controller and the sequencer use a four-phase handshake on ``pclk``. The controller
raises ``pwr_off_req`` and waits for ``pwr_off_ack``, then turns VDD_RT off. To power up, it
turns VDD_RT on, drops ``pwr_off_req`` once the supply is stable and waits for ``pwr_off_ack``
to fall.

The ``clk`` part of the sequencer follows the synchronized level of ``pwr_off_req``, not its
edges.

=============== ========== ============= ==============
State           ``iso_en`` slice reset   slice clocks
=============== ========== ============= ==============
``RESET_RUN``   1          asserted      running
``OFF``         1          asserted      stopped
``ON``          0          released      running
=============== ========== ============= ==============

* With the request at 1, from ``RESET_RUN`` or ``ON``: assert ``iso_en`` and the slice reset on
  the same ``clk`` edge, keep the slice clocks running for 8 more cycles, stop them and enter
  ``OFF``. The clamps close at once, while the slice flops reset only at the next edge, so the
  slice outputs are already clamped when they change.
* With the request at 0, from ``OFF`` or ``RESET_RUN``: start the slice clocks with the reset
  held for 16 cycles, release the reset, then release ``iso_en`` and enter ``ON``.

``RESET_RUN`` is the reset state. Its clocks run because the slice flops reset synchronously and
must see clock edges while their reset is asserted (design review, case 2).

``pwr_off_ack`` is a ``pclk`` flop. It is set when the synchronized request is 1 and the
synchronized state is ``OFF``, cleared when the request is 0 and the state is ``ON``, and held
otherwise. On ``presetn`` it is loaded with the synchronized ``OFF`` status. The synchronizers
of the status into ``pclk`` have no reset. Either reset alone therefore leaves the sequencer in
the state that the request asks for and never moves the acknowledge against the handshake
(design review, R7).

The four-state power-cycle simulation drives every slice output to X while VDD_RT is off and
checks that no always-on output becomes unknown and that traffic resumes after power-up.


Scan
====

Full scan applies at both levels.

============= ======== =========================================== ==============================
Level         Chains   Top ports                                   Clock
============= ======== =========================================== ==============================
``rsm_slice`` 4        ``scan_in[4S+k]``, ``scan_out[4S+k]``       ``clk`` of slice ``S``
``rsm_top``   2        ``scan_in[17:16]``, ``scan_out[17:16]``     ``clk``
``rsm_top``   1        ``scan_in[18]``, ``scan_out[18]``           ``pclk``
============= ======== =========================================== ==============================

No chain crosses a power or clock domain. No chain ends on the first stage of a synchronizer,
because that stage may be metastable in ``func`` and would drive a port. The slice chains leave
through the clamps, which ``scan_mode`` keeps open. The scan outputs are tied low in the RTL and
driven by the last flop of each chain after stitching.

The flow builds the chains in three steps:

#. Before the floorplan, every plain flop is swapped for its scan twin (``SDFHx*``), with the
   scan enable on ``scan_en``. The first stage of each synchronizer and the reset synchronizers
   (``DFFASRHQNx1``, which have no scan twin) stay plain flops and are left out of the chains.
   At the top these are 16 flops, listed in the floorplan log. The slice has none.
#. After global placement, the flops of each clock are split into bands of equal size across
   their longer side, one band a chain, and each band is taken in lanes that snake away from the
   chain's scan input.
#. After the clock tree, each chain keeps its flops but takes them in falling bins of 15 ps of
   clock arrival at the fast corner, each bin in lanes. A link then never runs into a flop clocked
   more than one bin later, so the chains need few hold buffers even where gated and ungated
   branches of the tree differ by 60 ps.

``SDFHx*`` has only an inverted output, so the value inverts at every link. The scan shift
simulation takes the polarity of each chain from the netlist.


Clock gating
============

Synthesis infers register clock gates from ordinary enables and maps them to
``ICGx1_ASAP7_75t_R`` with the test enable on ``scan_en``, so the RTL contains plain enabled
registers. The only clock gates written in the RTL are the four slice clock gates in the top.
Clock gates, SRAMs and synchronizers are instantiated through wrappers (``rsm_clock_gate``,
``rsm_sram_256x64``, ``rsm_sram_64x64_2p``, ``rsm_sync2`` and ``rsm_reset_sync``).



Floorplan
=========

The four slices stand in a row along the south edge in slice order, and the top strip runs
along the north edge. Along the south edge, 2.16 µm below the slices, runs a band of eight
VDD_RT rows (2.16 µm) that holds one ``BUFx2_ASAP7_75t_R`` for each traversal port bit. The
band is placed in PD_RT by the UPF, so no always-on cell touches a traversal net (design review,
R12). The rows between the band and the strip are removed, so the slice row and its channels
hold no top cells.

Slice
   The banks are ``fakeram_256x64`` macros of 16.72 x 42 µm with all pins on one 42 µm edge on
   M4. Two stand flush with the west core edge, mirrored (``MY``) with their pins facing east,
   and two flush with the east core edge (``R0``) with their pins facing west. Each pair is
   centred vertically with two halos between its banks. The banks sit flush with the core edge
   because a row narrower than 14 µm beside a bank would get no tap cells, so each bank has its
   2 µm halo on its inner sides only. The crossbar and the SRAM hold buffers sit in free rows
   along the pin edges. The pointer table and the request stage sit in the south centre near
   the traversal pins, and the spill and refill logic in the north centre near the pins to the
   engine.

Top strip
   The clamps, the spill input entries and the refill response registers run along the south
   edge of the strip above each slice, together with the slice clock gates. The eight
   ``fakeregfile_64x64`` macros stand upright in the middle of the strip in four pairs that
   face each other across a pin channel, the refill return buffer west of the die centre and
   the write-combining queue east of it (see Top strip and channels below). The AXI logic and
   the configuration copy sit north of them below the ``m_axi_`` pins, and the APB registers
   and the sequencer at the west end.

============ ==================================================================================
Edge         Pins
============ ==================================================================================
south        traversal ports, below their slice in slice order (426 for each slice)
north        AXI (690) and ``clk`` at the centre
west         APB, power handshake, ``pclk``, resets and scan (126), within the strip's height
slice north  spill, refill, credits, configuration, events, clock, reset and scan (572)
============ ==================================================================================

Slice signals route on M1 to M6 and top signals on M1 to M7. M8 and M9 carry power. The slice
grid has rails and straps from M1 to M8, with its VDD and VSS pins on M8. The top adds M9 over
the whole block and M7 and M8 over the strip. Bumps stand on a 50 µm array, VDD_RT and VSS in a
checkerboard over the slices and VDD_AON and VSS over the strip.

The SRAM banks and the register files bring their supplies on M4 pins 0.096 µm tall, and the grid
reaches them through M4 to M5 vias. The ECO stage grows the M4 pad of each such via to 0.120 µm,
because the rule deck rejects an M4 shape whose height is an even multiple of the 0.024 µm
minimum width (M4.W.3). A grown pad alone would step out of its pin, which the deck rejects as a
bend (M4.AUX.3, two markers on the last square slice), so the grid stage also covers each of these
pins over its whole length with an M4 shape 0.120 µm tall, and pin, cover and pads merge into one
rectangle.


Sizes and margins
=================

Figures in this section are derived from the PDK's LEF and Liberty data or measured in the
project's runs, and a measured figure names its run record where one holds it. Figures that
rest on the typical-only SRAM views are estimates.

Slot count
----------

The slot count could be set from 48 to 64, and it was chosen to bring a slice nearest the
planned 24,000 cells. The same RTL was synthesized at both ends of the range (run record
*Slice, slot count*), and it gave 40,349 cells after synthesis at 64 slots and 39,609 at 48.
``SLOTS`` is therefore 48, and the unit holds 192 rays. The slot count moves the size far less
than planned, because the pointer table is under 1,000 of the slice's 7,300 flops. The rest
scales with the port and bank width: the accept, pointer and schedule registers carry two
128-bit operations, each replay queue entry is about 150 bits wide, and each port has its
response buffer.

Cell counts
-----------

The planned sizes are corrected to the measured ones.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - Level
     - First plan
     - Corrected
     - Measured in
   * - slice, standard cells as placed, without taps
     - 24,000
     - about 38,500
     - 38,468 at 48 slots (*Slice, slot count*)
   * - top's own cells after synthesis
     - 15,000
     - about 34,500
     - 34,484 (*Top, AXI inputs and the read-after-write compare*)
   * - block, cell instances
     - 111,000
     - about 188,500
     - four slices and the top

The top's own cells comprise 8,674 flops, 4,934 inverters on flop outputs, 1,704 port buffers
and 1,160 clamps. The inverters are there because ``DFFHQNx1_ASAP7_75t_R`` has only an
inverted output. The block as now planned has about 188,500 cell instances and 24 macros,
against about 111,000 cells in the requirements.

Slice area
----------

Slice utilization is 56%. It is defined once, as standard-cell area over the core area less the
macros and their halos. Standard-cell area counts taps, clock tree and repair buffers, and
leaves out fill and decap.

====================================== ===================================================
Term                                   Value
====================================== ===================================================
one bank, ``fakeram_256x64``           16.72 x 42 µm = 702.24 µm²
one bank with its inner halos          18.72 x 46 µm = 861.12 µm²
four banks with halos, ``A_macro``     3,444 µm²
standard cells after the tree, trial   6,659 µm² (48 slots, second replay read port)
allowance for routing repair           about 1.5%, so ``A_std`` = 6,760 µm²
core, ``A_core``                       ``A_std / 0.56 + A_macro`` = 15,515 µm²
core as built                          136.944 x 113.4 µm = 15,529 µm² (2,536 sites, 420 rows)
die as built                           139.104 x 115.56 µm = 16,075 µm² (1.08 µm margin)
====================================== ===================================================

The core's shape is set by the block's aspect, not by the slice. The block is four slices wide
and one slice plus a fixed 76.41 µm high (margins, band, channel and the 64.8 µm strip), so with
a die of width ``W`` and height ``H``

.. math::

   4W + 18.1 = 3\,(H + 76.41), \qquad W H \approx 16{,}075\ \mu m^2
   \;\Rightarrow\; H \approx 115.4\ \mu m, \quad W \approx 139.3\ \mu m

where 18.1 µm is the three channels and the side margins. ``W`` is rounded to the 0.432 µm
slice step and ``H`` to whole rows. The square slice of the first three routed runs (126.468 x
126.9 µm) gave a block of 2.58:1 at the same area (design review, R18). The wider north and
south edges also give the 572 engine pins and the 426 traversal pins more room, and the banks
keep their places on the west and east edges.

The first outline (123.228 x 123.66 µm) was sized from the first scan netlist (5,257 µm² at 64
slots) with 20% for growth. The slice then grew by the second replay read port (+2.9 points at
placement), and the first clock tree used BUFx24 throughout and 4,267 hold buffers, which gave
63.2% after the tree (run record *Slice, clock tree and hold*). With BUFx4 to BUFx12 clock
buffers and a 5 ps hold margin a trial on the same placement reached 6,659 µm² (59.1%), and the
outline is now sized from that figure. The 56% target applies to the final database. Both
figures are printed by the floorplan check.

Top strip and channels
----------------------

The ``fakeregfile_64x64`` is 8.36 x 28 µm with its 208 signal pins on one 28 µm edge on M4, and
it obstructs M1 to M4 over its whole area. In a FinFET process the gate direction is fixed, so
the macro may take only ``R0``, ``MX``, ``MY`` or ``R180``, and its pins face east or west. The
macros therefore stand upright, 28 µm tall, in four pairs that face each other across a pin
channel, and the pairs stand back to back with only their halos between them. The channel is
set to 10.368 µm. Each macro is snapped to the 0.432 µm site grid, which widens the channel to
10.648 µm as placed, with 4.6 µm between pairs. The span is 123.3 µm and is centred on the die.

About 600 wires must cross the macro span east to west.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Wires through the macro span
     - Count
   * - merged spill bus (data 256, slot 6, block 4, slice 2, valid 1)
     - 269
   * - refill return bus (data 256, slot 6, slice 2, error 1, valid 1)
     - 266
   * - merged refill requests (slot 6, block 4, slice 2, valid 1)
     - 13
   * - credits, ``idle``, events, configuration, reset and clock enable of the two slices on
       the far side
     - 40
   * - commit handshake, ``iso_en`` and top scan chains
     - 10
   * - total
     - 598

The east-west layers are M4 (0.048 µm pitch) and M6 (0.064 µm pitch) in the PDK's technology
LEF. M2 is left to the cells, and M8 carries power. Over the macro span M6 is free across the
whole strip height ``H``, and M4 only outside the 28 µm of the macros. The global router keeps
25% of each layer in reserve, and the crossing may use at most two thirds of what remains.

.. math::

   T(H) = \frac{H - 28}{0.048} + \frac{H}{0.064}, \qquad
   0.75 \, T(H) \ge 1.5 \times 600 \;\Rightarrow\; T(H) \ge 1200 \;\Rightarrow\; H \ge 48.9\ \mu m

======================================= ========= ======== ======= ========== ======
Case                                    Strip     M4       M6      after 25%  used
======================================= ========= ======== ======= ========== ======
macros rotated (not legal)              38 µm     617      593     908        66%
macros upright                          38 µm     208      593     601        100%
macros upright (as placed)              49.68 µm  451      776     920        65%
======================================= ========= ======== ======= ========== ======

The first global route of the placed top (run record *Top, overflow map of the 49.68 µm strip*)
showed that the count above is far too low. The spill inputs of the two far slices, the refill
return bus, the write-combining queue's read data and the AXI write path all pass the east half
of the macro span, and about 1,880 nets cross a line at x = 310 µm, against the 598 planned. In
the global router's terms a column of gcells over a macro has about 1,470 tracks across the
strip and the channel below it (24 in a free gcell of 0.57 µm, 6 over a macro, where only M6 is
open), so it overflowed by about 430 wires. Each micrometre of strip adds about 42 tracks, and
15 µm more give about 2,100, 12% above the demand.

The strip is 64.8 µm high, 240 rows of 0.27 µm. The macros are centred in it, which leaves about
18 µm below them for the clamps, the input entries and the slice clock gates and about 18 µm
above them for the AXI logic, each including a 2 µm halo. With the slice shaped for it (Slice
area above), the block is 574.56 x 191.97 µm, 3.0:1.

The channels are 5.184 µm between slices and 5.13 µm between the slice row and the strip,
against a limit of 10 µm. The slice pitch is rounded up to the 0.432 µm grid so that the
slices' M5 pins stay on the top's M5 tracks, and the channel to the strip is rounded up to whole
rows. The slice buses run straight north through the channel on vertical layers, and nothing
runs along a channel except power.

Outline
-------

The top's outline follows from the slice's LEF by a fixed rule. The width is rounded up to the
0.432 µm grid. The first column is the scratch slice of the early top placement (run record
*Top, AXI inputs and the read-after-write compare*), the second the slice of the first routed
run with the 49.68 µm strip, the third the square slice with the 64.8 µm strip, and the last
the slice as now built.

========== ============================================= =========== =========== =========== ===========
Dimension  Rule                                          Scratch     First route Square      Now
========== ============================================= =========== =========== =========== ===========
width      ``2 x 1.296 + 3 x pitch + W_slice``           438.048 µm  511.056 µm  524.448 µm  574.56 µm
height     ``1.08 + 2.16 + 2.16 + H_slice + channel +    171.45 µm   184.95 µm   203.31 µm   191.97 µm
           H_strip + 1.08``
area                                                                             106,626 µm² 110,298 µm²
aspect                                                   2.55:1      2.76:1      2.58:1      2.99:1
========== ============================================= =========== =========== =========== ===========

The first three are short of the 3:1 in the requirements, because the slice was nearly square.
The outline goals are 16,200 µm² for the slice and 111,000 µm² for the top, and the floorplan
check holds the block's aspect between 2.8:1 and 3.2:1. The slice pitch (144.288 µm) is not a
multiple of the 100 µm bump period, so the bump pattern differs between slices. Slice IR drop is
analysed at the worst of its four bump offsets (design review, R13).

The bump columns are centred on the die. The rows are placed as near the centre as they can be
while every pad stays at least 2.5 µm off the strip's south edge, because a pad across it would
join VDD_RT and VDD_AON. On this outline the rows are at y = 13.59, 63.59, 113.59 and 163.59 µm,
and the last is the strip's row.

IR drop
-------

Static IR drop may reach 3% of the supply on each rail at 1.25 times peak power. The drop inside
a slice, fed from where the top's M9 crosses its M8 pins, adds to the drop in the top's grid from
the bumps. Most of the resistance is the top's M9 between bumps, so the top takes the larger
share. IR drop is linear in current, so sign-off analyses the peak power and holds each level to
its share divided by 1.25.

========= ============== ================== =====================
Level     At 1.25 x peak At peak (limit)    At 0.7 V, at peak
========= ============== ================== =====================
slice     0.6%           0.48%              3.4 mV
top       2.4%           1.92%              13.4 mV
total     3.0%           2.4%               16.8 mV
========= ============== ================== =====================

VDD_AON is held to the top's share. The strip's M5 straps are as wide and as close as the
slice's (0.216 um every 5.4 um) and lie between the M7 straps. With half the width at twice the
pitch, the placed strip was estimated at 3.4% on VDD_AON. The power window covers the full-rate
push phase of the workload run, in which every port pushes each cycle and AXI carries a W beat
every cycle, so the analysed power is the peak that the requirements define (design review,
R17). The SRAM power for IR is an estimate from an abstract model: 2.0 mW for each
``fakeram_256x64`` (8.0 mW a slice) and 1.5 mW for each ``fakeregfile_64x64`` (12.0 mW in the
top).

Port budgets at the top
-----------------------

Budgets are input and output delays against the mean clock arrival at the registers.

============================= ========= ======================= ===============================
Ports                         Clock     Delay, max / min        Modes
============================= ========= ======================= ===============================
``trv*``                      ``clk``   450 / 0 ps              ``func``, ``iso``
``m_axi_*``                   ``clk``   610 / 0 ps              ``func``, ``iso``
``apb_*``, ``pwr_*``          ``pclk``  5 / 0 ns                all
``scan_in[17:0]``             ``clk``   250 / 0 ps              ``func``, ``iso``
``scan_in[18]``               ``pclk``  2.5 / 0 ns              ``func``, ``iso``
``scan_*``                    chain     2.5 / 0 ns              ``shift``
``rst_n``, ``presetn``        none      asynchronous            all
============================= ========= ======================= ===============================

Each scan input gets a quarter of its clock's period. The scan outputs are timed only in
``shift``. In ``func`` and ``iso`` no flop shifts and nothing outside reads them, so paths to
them are false there; without that exception the clamps of the east slices would be timed to the
west edge at 1.111 ns. A traversal path inside the block has
1,111 - 30 - 450 = 631 ps, an AXI path 471 ps and an APB path 4.97 ns.

Slice partition budgets
-----------------------

On the traversal side a slice port sits behind one port buffer in the band. The buffer and the
short wire across the band are given 50 ps (a ``BUFx2_ASAP7_75t_R`` at SS is about 25 ps at
this load). On the engine side the boundary is registered on both sides, and the 1,081 ps left
after setup uncertainty is split evenly between the slice and the top.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Slice ports
     - Delay, max / min
     - Left inside the slice
   * - ``trv_reqP_*`` inputs, ``trv_rspP_ready``
     - in 500 / 0 ps
     - 581 ps
   * - ``trv_rspP_*`` outputs, ``trv_reqP_ready``
     - out 500 / 0 ps
     - 581 ps
   * - ``fill_rsp_*``, ``spill_credit``, ``fill_req_credit``, ``cfg_*``, ``rst_n``
     - in 540 / 20 ps
     - 541 ps
   * - ``spill_*``, ``fill_req_*``, ``fill_rsp_credit``, ``idle``, ``evt_*``, ``scan_out``
     - out 540 / 0 ps
     - 541 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 5 / 0 ns
     -

The minimum input delay of 20 ps on the engine side is about half the clock to output of the
top's launching flop at FF. The slice's Liberty model carries its side into the top's timing,
and flat timing checks the sum.

Drivers and loads
-----------------

Drive strengths stay at 8 or below, clocks included.

==================================== ================================ ============ ==================================
Interface                            Driver of inputs                 Output load  Reason
==================================== ================================ ============ ==================================
top ``trv*``                         ``BUFx2_ASAP7_75t_R``            4 fF         pipeline flop beside the block
top ``m_axi_*``                      ``BUFx2_ASAP7_75t_R``            4 fF         first stage of the L1's wire
top ``apb_*``, ``pwr_*``             ``BUFx2_ASAP7_75t_R``            4 fF         peripheral bus on ``pclk``
top ``scan_*``                       ``BUFx2_ASAP7_75t_R``            4 fF         chip scan routing
top ``clk``, ``pclk``                ``BUFx4_ASAP7_75t_R``                         clock roots
top ``rst_n``, ``presetn``           ``BUFx2_ASAP7_75t_R``
slice ``trv_*``                      ``BUFx2_ASAP7_75t_R`` (band)     3 fF         port buffer (0.6 fF) and band wire
slice engine side                    ``BUFx2_ASAP7_75t_R``            3 fF         clamp (0.5 fF) and channel wire
slice ``clk``                        ``BUFx4_ASAP7_75t_R``                         top tree after the slice clock gate
==================================== ================================ ============ ==================================

Hold at the SRAM inputs
-----------------------

The command flops drive the SRAM pins directly, and the macros ask for 50 ps of hold (55 ps with
the derate), which a flop alone cannot meet when the SRAM is clocked with the registers. The
SRAM clock pins therefore leave the tree while it is built and then join it on the net of the
nearest clock gate. The SRAM is clocked with the gates, one gate and two to three buffers (about
60 ps at FF) ahead of the command flops behind them, which meets the input hold without buffers.
The read data (218 ps, 240 ps with the derate) gains the same 60 ps towards the return stage, and
the inputs still have several hundred picoseconds of setup slack. The figures are estimates,
because the SRAM hold and its derate come from the typical-only view.

Clock plan
----------

The ``clk`` tree of the top starts at the north centre and balances the registers of the strip.
The four slice clock gates are taken off that tree and fed from the port through a trunk of their
own, so that each slice's ``clk`` pin is reached ahead of the top's registers by about the
slice's own insertion delay, and the registers on both sides of the boundary are clocked together
(design review, R14). The slice clock gates leave the tree before it is built, so the tree builder
never reads the slices' insertion delay, which had delayed the top's registers by thousands of
buffers (run record *Top, clock tree with the slices' insertion delay*). It then balances the
top's own clock gates by the delay of their subtrees. Built with no insertion delay at all, the
first routed top reached the registers behind a clock gate up to 160 ps after the free ones, and
its port registers sat up to 168 ps from the mean arrival that the port budgets count from. The
insertion delays of both levels are measured after clock tree synthesis and kept in the
project's run records.

The boundary is budgeted at zero skew, with 20 ps left for what the timing model does not
capture. The hold margin of a boundary path at FF is then about 35 ps of clock to output plus
14 ps of clamp or buffer, less 10 ps of flop hold, 8 ps of uncertainty and 20 ps of skew, that is
about +11 ps. Repair adds hold buffers only where the measured skew exceeds that budget. Without
early clocking the same paths would miss hold by about 55 ps.

The trunk is an H-tree. The port drives a buffer beside it, which drives a buffer at the middle
of the strip's south edge. That buffer drives one buffer halfway between each pair of slices,
and each of those drives the two slice clock gates beside it, which stand on the strip's first
row straight above their slices' ``clk`` pins. Every path has the same wire (65 µm down, 144.3
µm along and 72.1 µm to the gate) and the same buffers (BUFx12, ICGx3), so the four pins are
reached within 1 ps of each other at SS and at FF (run record *Top, trial builds on the 3:1
outline*). The trunk's nets are routed at twice the width and spacing, and the global route
keeps the clock's inner nets on M5 to M7.

That width is wrong and is to be replaced. The deck allows no M4 to M7 wire end of an even multiple
of the layer's minimum width (M4.W.3 to M7.W.3) and requires every via to be exactly as wide as
its wire (V3.M4.AUX.2 to V6.M7.AUX.2), and the router's 35-pass tail on the routed top lay wholly
on the trunk's M4 (run record *Top, routed on the committed slice views, and the router's tail*).
At the minimum width the east span, which crosses the register-file column, routed 16 ps slower
than the west one, and the root delay cells chosen at FF then cost the boundary 50 to 70 ps of
setup at SS (run record *Top, trials of a slice trunk of minimum width*). The trunk at the
minimum width needs its spans kept on the upper layers alike, and its root delay chosen against
both corners, before it replaces the present rule. Those trials also showed that u_slice2 and
u_slice3, the latest slices at FF, are where the traversal inputs miss hold on the routed top.

The top's registers must be clocked together with the slices' registers, which lie behind the
trunk (about 240 to 260 ps at SS and 130 to 145 ps at FF to the pins) and the slice's own tree
(280.8 ps at SS and 160.5 ps at FF in the routed 3:1 slice, run record *Slice, reshaped for the 3:1
block*). The strip therefore needs an insertion delay of about 500 ps at SS to its link
registers. A tree that the builder balances for the top's own sinks reached them after 485 ps on
the square outline but after only 375 ps on placement estimates in a trial of the 3:1 outline, so
its insertion is not a figure that the flow can rely on. Once the trunk is built, the tree stage
compares each slice's pin with its link registers less the slice's insertion at SS and FF. The
placement estimate put the top's tree about 57 ps earlier at SS than the global route did, so
the stage routes the built tree globally once and corrects each slice's error by the difference.
Delay cells at the root of the top's tree then move every top register later together, where all
four slices would otherwise be late, and delay cells beside a gate move one slice later. Both are
chosen at FF, where the boundary's hold is decided, to bring each slice within 5 ps; setup at SS
has hundreds of picoseconds to spare on the boundary's short paths. In trial E each slice came out
within 15 ps of its link registers at FF on the global route.

The boundary's hold margin must cover OCV on the clock paths that the two levels do not share,
about 5% of each side's insertion, 25 ps at FF. A traversal input that still misses the hold
margin at the slice pin and has more than 150 ps of setup slack takes a delay cell (HB4xp67) as
its port buffer. The traversal nets themselves are never buffered (see *Port budgets at the top*).

The flow times one set of constraints for all three modes. It starts from ``func``, leaves
``scan_en`` and ``scan_mode`` free so that the shift paths and the test mode's tree are timed and
buffered, and gives each ``clk`` port the ``iso`` mode's reference as well, on the side that it
makes harder (the minimum input delay and the maximum output delay). In ``iso`` the link
registers are gated off and the mean arrival moves 25 to 40 ps earlier, which cost 52.9 ps of
hold on the first routed top. The repair after the tree, the repair at global route and the
timing ECO all read these constraints. Paths that only the test mode's reset bypass opens, from
the reset and test mode ports to the outputs and to every register other than the reset
synchronizers, are left out of them, because sign-off times them in ``shift`` alone.

Port budgets count from the mean clock arrival at the registers on port paths, and each of
those registers must lie within 5% of the period (55.6 ps) of that mean at every corner. The
tree builder clusters sinks by place, so a few port registers end on a leaf far from its parent.
After the scan chains are reordered, which settles their end registers, every port register
more than 35 ps from the mean moves to a leaf within 40 um behind the same clock gate whose
registers are clocked nearest the mean. An early register with no such leaf takes BUFx2 delay
buffers on its clock pin instead. Timing is then repaired again.

The tree is built for M5's wire resistance, but global route gives the clock's layer range (M4 to
M7) only to the tree's inner nets, and the leaves route on M2 and M3 at two to two and a half
times the resistance. The builder's sink clustering also leaves a few leaves and inner nets that
span 60 to 140 µm, mostly behind the link registers' clock gates. On the global route of the top
rebuilt on the signed-off slice, 43 register clock pins were above sign-off's 60 ps at TT (200 ps
at worst), and the register files' clock pins, two 25 fF pins behind one BUFx4 each, reached
85 ps. A repair step after global route therefore reads the clock pins' slew at SS from the global
route's parasitics and holds register and macro clock pins to 50 ps and the tree's own buffer
inputs to 120 ps. A register more than 25 µm from its leaf buffer moves to the nearest leaf of the
same subtree and depth that has room, the far registers that are left get one buffer of their own
at their centre, a slow net with no far register has its driver sized up, and each register
file's clock buffer is sized up until its pins meet the bound; three rounds at most. The tree's
own buffers never get a new level: run first inside the global route's session, the step added
buffers on inner nets and chained them over its rounds, a link register subtree reached 760 ps
and hold fell to -232.7 ps. Port registers more than
40 ps from the mean then move to a nearer leaf as at the tree stage, and a late one with none
moves up to the net that feeds its own leaf buffer, one buffer earlier. Only the changed nets are
routed again. The step runs on its own between global and detailed route, and timing is repaired
once more at the start of detailed routing, on the database the step writes; a repair in the
step's own session stopped with EST-0104 (inconsistent parasitics state). The same change after detailed routing made the router route the whole top again (about
four hours), so it is made on the global route.

``pclk`` enters at the west edge and reaches only the APB registers, the handshake and their
synchronizers.

In the slice, the tree builder puts the clock gates on one tree and the ungated registers on
another, and balances the two with a chain of delay buffers at the register tree's root. That
chain overshoots, so buffers are taken off it after the tree is built until the mean arrival of
the ungated registers meets that of the gated ones at the fast corner. The SRAM clock pins leave
the tree before it is built and join it beside the nearest clock gate, each through a buffer of
its own.

Timing ECO
----------

Repair at global route works from estimated wire parasitics, and on a long net near the slew
limit the routed delay can be much larger. Each level therefore rebuffers at global route every
net above 240 ps, 25% inside the library's 320 ps limit, and repairs setup to 10 ps. Repaired to
zero, the slice's second routed run lost 40 ps on its reset tree between global and detailed
route.

After routing, each level goes through a timing ECO before its final report. Its parasitics are
extracted and read for each corner, and the cells of the failing paths are swapped between the
three threshold-voltage flavours, faster for setup and slower for hold, the launching register
included. The flavours of a cell share one footprint and identical pin shapes, so no wire changes,
which the stage checks for every swapped cell. Setup is repaired to 2 ps and hold to the 5 ps
margin, and a swap stays only where the other check keeps its floor. At the slice, a path that
needs more than a swap is left as it is and shows in sign-off.

At the top a second step follows the swaps. The first routed top on the 3:1 outline kept 58 hold
endpoints down to -16.5 ps whose cells were already of the slowest flavour, so the step puts HB
delay cells in front of each endpoint below the margin, sized up from the smallest and chained up
to three deep, as long as the endpoint keeps 2 ps of setup. The new cells are placed at the pin
with every other cell locked, the wires of each net whose pins changed are removed, and the
router starts from the remaining wires. The step reads the swap step's parasitics rather than
extracting again, because extraction in the same session drops the router's patch wires from the
database it would write. It fails on an unrouted net or any routing violation, and reports the
slack of its own extraction afterwards. It has run only on a small stock design with inflated
margins so far, not on the top.

Build order
-----------

The slice takes about four hours from synthesis to its views, and the top about seven on those
views, with detailed routing five of them on twelve threads; the two in a row are longer than a session on the
build machine, whose build folder does not outlast it. ``make signoff`` therefore builds the top
on slice views committed in the repository (``flow/rsm_slice/views``: the LEF and the SS and FF
timing models of the routed slice) while it builds the slice beside it. The slice flow is
deterministic at its pinned thread count: three builds from an empty folder gave the same router
violation counts pass by pass and the same timing ECO figures, and the views of the third equal,
byte for byte, the LEF that the same slice gave at its clock tree stage. When the slice is built, its views are compared byte for
byte with the committed ones, and a difference stops the run before the top's final stage, which
merges the slice's GDS. The slice's sign-off run and the top's final stage then run side by side,
and the top's sign-off run, which reads the slice's result for its level check, comes last.

The top's stage hashes read the slice views by file name and content, not by folder, so the
committed views and the same files from the slice build give the same hashes.


Queues and credits
------------------

============================ ============ ================================================================
Item                         Size         Derivation
============================ ============ ================================================================
replay queue                 16           8 stored entries, 6 in the accept and schedule registers and at
                                          the ports, and 2 more (see Credits for ready)
response buffer              6 a port     with the output register, 7 answers a port
spill buffer                 2            one block leaving and one being read, and a third overflow drops
receive entries              2 each       a credit round trip of about 4 cycles allows 0.5 blocks a cycle
                                          to one slice, against 0.25 when AXI is shared by four slices
write-combining queue        64 blocks    four ``fakeregfile_64x64`` of 64 x 64 bits
refill tags and return       64           one return block reserved for each tag at AR
pop latency                  5 cycles     against a limit of 9, leaving four stages for timing
============================ ============ ================================================================

The credit round trip of 4 cycles is an estimate and has not been measured on the RTL.


Own checks
==========

Sign-off does not measure every target, so the project's own scripts check the rest, and each of
them is seen to fail on a bad input. You run these cases with ``make check-cases``, which writes
every bad input, runs the script on it and expects a non-zero exit together with the script's
failure line. The target fails at the end if any case passes or fails for another reason. It takes
about 3 minutes on one thread. ``make signoff`` runs it with the other checks, and ``make test``
does not, because CI places no top.

The layout cases are written at run time from the placed slice and the placed top
(``CASES_SLICE_ODB`` and ``CASES_TOP_ODB``, by default the flow's placed databases), which are
only read. The small netlists, parasitics and result folders are written by generators in
``tests/cases``, where the voltage tables and the clamp netlist are kept. The figures below come
from the rebuilt slice after its clock tree and from the placed top.

.. list-table::
   :header-rows: 1
   :widths: 17 28 28 27

   * - Script
     - What it holds
     - Bad input
     - Result seen
   * - ``check_floorplan.tcl``
     - slice utilization 44 to 56%, bank type, orientation, edge and pin side, halos, port sides
       and layers, routing layers
     - the west bank turned to ``R0``
     - exit 1, bank "is R0, not MY" and has its pins facing west
   * -
     -
     - 1,000 µm² of buffers added at the core centre
     - exit 1, "utilization 63.9% outside 44 to 56%"
   * - ``check_slvt.tcl``
     - SLVT at most 35% of standard cells
     - RVT and LVT cells swapped to SLVT up to 40%
     - exit 1, "SLVT share above the limit" (40.0%)
   * - ``check_channels.tcl``
     - channels of 10 µm at most between slices and between the slices and the strip
     - ``u_slice3`` moved 6 µm east
     - exit 1, channel between ``u_slice2`` and ``u_slice3`` of 11.292 µm
   * - ``check_scan.tcl``
     - every scan flop on exactly one chain from its scan input to its scan output, on the
       chain's clock
     - the scan input of one flop disconnected
     - exit 1, chain 2 breaks after 903 flops, 923 flops on no chain
   * - ``report_cells.tcl``
     - cells by kind, and fails on a level without standard cells
     - every standard cell removed
     - exit 1, "no standard cells in rsm_slice"
   * - ``check_clamps.tcl``
     - every slice output into the top crosses a clamp driven by the isolation enable
     - ``clamp_bypass_tied.v``, with one output bypassed and one clamp enable tied high
     - exit 1, both violations reported
   * - ``power_cycle.sh``
     - no always-on output unknown through the power cycle, and traffic resumes
     - fault ``iso_early``: isolation released while VDD_RT is off
     - exit 1, ``scan_out[15:0]`` turned unknown in the power-off phase
   * -
     -
     - fault ``no_x``: slice outputs left known while VDD_RT is off
     - exit 1, "439 known output bits while VDD_RT is off"
   * - ``scan_shift.sh``
     - a pattern shifted through every chain comes out with the chain's length and polarity
     - a netlist of four chains of four flops, with one scan input cut
     - exit 1, chain 1 "reaches 0 scan inputs or outputs after 2 flops"
   * -
     -
     - the same netlist with one scan enable tied low
     - exit 1, chain 1 mismatches in 267 of 512 bits
   * - ``flat_timing.sh``
     - no negative slack in the whole design or across a slice boundary
     - a top with four two-register slices, clocked at 10 ps
     - exit 1, negative slack (setup −126.8 ps into the slices)
   * -
     -
     - the same design without the top's SPEF
     - exit 1, "missing input"
   * -
     -
     - the same design with its SPEF, allowed no loaded driver without parasitics
     - exit 1, "43 loaded drivers have no parasitics"
   * -
     -
     - the same design with no clock
     - exit 1, "no setup path is timed, so the constraints clock nothing"
   * - ``ir_map.py``
     - a complete voltage table
     - no Voltage column
     - exit 1, "has no voltage column"
   * -
     -
     - an empty voltage on one line
     - exit 1, "line 3 can't be read"
   * -
     -
     - a voltage of ``nan`` on one line
     - exit 1, "holds a value that is not a number"
   * - ``signoff_summary.sh``
     - every named check exits with 0, and every level ends with ``SIGNOFF PASS``
     - a check that exited with 1
     - exit 1, "FAIL failed_check"
   * -
     -
     - a check without a result
     - exit 1, "FAIL absent_check: no result"
   * -
     -
     - a level whose run ends with ``SIGNOFF FAIL``
     - exit 1, "OPEN rsm_top.signoff"
   * -
     -
     - no check named
     - exit 1, usage message

Each script also passes on the matching good input. The slice after its clock tree has 55.7%
utilization, 10.6% SLVT and four chains of 1,826 flops. The placed top has channels of 5.292 µm
and 5.130 µm, 4.9% SLVT and chains 16 to 18 complete. The clamp netlist without faults, the
power-cycle run without a fault, the scan netlist without a fault, the test design at 1,000 ps
(setup +863.2 ps, hold +52.0 ps), a four-point voltage table and a folder of passing results all
pass.

Three of these cases passed when first run, and the scripts were mended. Flat timing reported a
design that no clock reaches as ``none`` and passed it, as it would with constraints whose clocks
match nothing in the netlist. It now stops when the whole design has no timed setup or hold path.
The IR map took ``nan`` as a voltage and now rejects any value that is not a finite number. The
summary passed when it was given no check, which an empty list of names in the Makefile would do,
and now needs a folder and at least one name. Note also that ``SLVT_LIMIT_PCT`` and
``CHANNEL_LIMIT_UM`` in the environment relax their checks' limits, that ``check_scan.tcl`` does
not look at the scan enable pins, which only the shift simulation covers, and that a plain flop
left off every chain in the slice would pass both scan checks.

The power-cycle cases use the testbench's own fault switches, because the script always
simulates the RTL of the checkout. Negative slack in flat timing is shown only on the small test
design, because the top has no routed database yet. The fault switches of ``scan_shift.sh`` on the
final netlists were not run for this table.


Verification figures
====================

The top-level testbench tests the slices where they stand. Its run ``workload`` has four phases
after reset and configuration.

1. A random phase offers an operation on all eight ports every cycle, mostly pushes, so that
   spill traffic builds up. It prints ``FIGURE ops_per_cycle X`` between
   ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``. X is the number of operations accepted
   on the eight ports divided by the ``clk`` cycles of the phase. Sign-off reads it as
   ``bench_ops_per_cycle``, at least 6.
2. A conflict-free phase keeps every port busy with pushes and pops that never meet in a bank
   (port 0 only in bank 1, port 1 only in bank 3) and prints ``FIGURE peak_ops_per_cycle``
   against the peak of 8.
3. A full-rate push phase has every port push one entry each cycle onto stacks of 17 to 20
   entries, so that each slice moves a row out every other cycle and spills or drops it. Each
   port turns over twelve stacks (port 0 slots 0 to 11, port 1 slots 12 to 23), filled to 16
   entries and then to 17 to 20. The counts step by one from slot to slot and port 1's are two
   further on, so that the two lanes of a slice never write one bank. The testbench's L1 keeps
   ``awready`` and ``wready`` high and answers each write burst 4 cycles after its last W beat. The phase prints
   ``FIGURE power_ops_per_cycle`` and ``FIGURE power_w_beats_per_cycle`` (W beats over cycles
   with ``wready`` high) between ``FIGURE power_peak_start_ns`` and
   ``FIGURE power_peak_end_ns``, which set the power window of both levels (design review,
   R17).
4. A pop-heavy phase brings the spilled blocks back.

The run ``latency`` prints ``FIGURE pop_latency_cycles N``, the longest latency of isolated pops
that hit on-chip entries, as defined in *Vinca-RSM Interface*, section Pop latency. Sign-off reads
it as ``bench_max_pop_latency_cycles``, at most 9.

The testbench has twelve runs: ``workload``, ``latency``, ``conflict``, ``wstall``, ``replay``,
``blocks``, ``axi_error``, ``commit``, ``reset``, ``power``, ``backpressure`` and ``random``
(seed 7). All of them pass their own checks through sign-off's bench check, in about 15 s of
simulation. The figures are these.

=========================== ============ =================== ==========
Figure                      Run          Result              Limit
=========================== ============ =================== ==========
``ops_per_cycle``           ``workload`` 6.337               at least 6
``peak_ops_per_cycle``      ``workload`` 8.000               peak 8
``power_ops_per_cycle``     ``workload`` 8.000
``power_w_beats_per_cycle`` ``workload`` 1.000
power window                ``workload`` 5472.8 to 6272.7 ns
``pop_latency_cycles``      ``latency``  5                   at most 9
=========================== ============ =================== ==========

Runs of ``workload`` with other seeds give 6.29 to 6.36 operations a cycle in the random phase.
There the replay queue holds 7 to 11 entries, so the replay credit still holds ``req_ready`` low
on about 21% of port-cycles. AXI W carries 0.55 beats a cycle while ``wready`` is high, because
a spill buffer entry stays reserved while its push waits in the replay queue, and the remaining
overflows drop. Writes almost never combine into bursts. The full-rate push phase avoids that
queueing: no port sees ``req_ready`` low, half of the rows spill and half drop, and each slice
spills a block every fourth cycle, which fills AXI W. The same phase with pushes of two entries
gave 6.4 to 6.7 operations and 0.59 to 0.80 W beats a cycle, because each overflow's spill read
takes all four banks. In the drain phase of ``replay`` the slices accept 2.6 operations a cycle
with L1 reads of 60 to 300 cycles, and 3.7 with reads of 8 to 40 cycles.

Model checking
==============

The spill and refill protocol and the slice pipeline are checked in Murphi. ``make model``
compiles each model with rumur, stops any run after five minutes, and takes about 7.5 minutes
in all. It is not part of CI. Every run below passes, and ``pipeline_old_credit`` passes by
reporting the overflow that it must find.

The message model covers one slice, the engine and AXI with unbounded delays. It checks that
every refill returns the data last written, that each parked pop gets one refill, that no
receive entry overflows and no credit is lost, and that no state deadlocks. The pipeline model
covers the slice cycle by cycle, with its pointer table, replay queue, response buffers, spill
buffer and credit counters. It checks every answer and the pointers against a reference stack,
the order of each slot's operations, and the replay queue, response buffers and spill buffer
against overflow.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Run
     - Size
     - States
     - Time
   * - ``spill_two_slots``
     - message model: one slice, two slots, ``BLOCKS`` 1, spill buffer 2, receive entries 2 on
       each channel, write-combining queue 2, one burst awaiting B, two tags
     - 4,960,016
     - 196 s
   * - ``spill_two_blocks``
     - message model: one slot, ``BLOCKS`` 2, with commits that switch between 1 and 2
     - 258,464
     - 19 s
   * - ``pipeline``
     - pipeline model for data and order: two slots, two banks, ``DEPTH`` 4, ``BLOCKS`` 1, replay
       queue 4, response buffer 3 a port, every start height, at most 3 operations
     - 4,943,825
     - 158 s
   * - ``pipeline_credit``
     - pipeline model where the replay credit binds: replay queue 3, response buffer 8, at most
       5 operations, any traffic
     - 2,228,871
     - 51 s
   * - ``pipeline_old_credit``
     - as ``pipeline_credit`` with the credit rule that leaves out the schedule stage, which
       must report the replay queue overflow
     - overflow at about 1.1 million
     - 22 s

What the models leave out
-------------------------

The message model has one slice, so the arbitration between slices is not exercised. A credit
returns in the step that frees its entry, the spill buffer takes a row in one step, the L1
updates its memory when it sends B, and one write burst at a time awaits its response. The
restart flag, the ``first`` bit, the resets, power-down and the APB side of the commit are not
modelled. Its liveness property shows that the engine can drain and answer every parked pop,
not that it must.

The pipeline model has two banks, not four, so a row and a block hold two entries, and
``BLOCKS`` is 1 with a bounded number of operations. The engine is reduced to one stored block
for each slot, which answers a refill request after any delay, with or without an error. The
memory and return stages are merged. ``first``, ``cfg_flush``, ``cfg_enable`` and reset are
left out, and data is checked with one marked entry. It has no deadlock or liveness check,
because rumur's liveness check did not finish at this size.

Neither model reaches a ``BLOCKS`` change that aliases one slot's blocks onto another's, so the
drain rule of the commit is not checked by the models. The testbench run ``commit`` covers it.

Counterexamples and rules
-------------------------

Each counterexample found while the models were written set a rule, which the RTL follows, and
became a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Counterexample
     - Rule
     - Testbench runs
   * - A replay credit that leaves out the schedule stage overflows the queue. A parked pop and a
       held push and pop of its slot sit in the queue, the old count raises ``req_ready``, and a
       refill write takes every bank, so the queue needs one more entry.
     - The credit counts the schedule stage (see Credits for ready).
       ``pipeline_old_credit`` keeps the counterexample.
     - ``replay``
   * - Without the slice's hold on the refill request (design review, R3), a refill reads stale
       data from the L1.
     - The slice holds a slot's request while its spill buffer may contain a block of that slot.
     - ``wstall``
   * - A read-after-write check that leaves out the input registers and the arbiter stage lets a
       refill read stale data.
     - The engine checks every stage and waits until no write of the block remains.
     - ``wstall``, ``random``
   * - A refill sent into the pointer stage while an older operation of the same slot is still
       queued breaks the order of responses. It needs traffic that breaks the rule of one pop
       outstanding for each ray.
     - A refill is injected only when its slot has no applied operation in the replay queue or
       the schedule registers.
     - ``conflict``, ``backpressure``

Two more points were settled while the models were written. The spill read is the spilling
push's own first step and keeps the slot's order, rather than a separate request of higher
priority (see Spill read and drop). The models also showed that the held operations of a
parked slot slow every slot of the slice (see Held operations), which costs throughput but not
correctness.
