=======================
Vinca-RSM Design Review
=======================

The specification was reviewed twice from the requirements and the specification alone. The
first review, before any design work, found R1 to R14. The second review, of the revised
specification, found cases 1 to 6. The findings of a further review at RTL freeze are listed in
their own table at the end. Every finding was fixed in *Vinca-RSM Specification* or
*Vinca-RSM Interface*. The last column names the testbench run, model run or flow run that
covers the finding and gives its result, or says that it has not yet run. Testbench results
come from the twelve runs through sign-off's bench check, and model results from the runs of
``make model`` (*Vinca-RSM Specification*, section Model checking).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and result
   * - R1
     - With ``req_ready`` set from stored replay entries alone, six operations already past the
       ports lose their banks to three refill writes in a row and overflow the queue. An 8-entry
       queue also held throughput near 5.5 operations a cycle.
     - high
     - ``req_ready`` counts stored entries, operations in flight and two more. The replay queue
       has 16 entries. The response buffer is counted the same way.
     - ``replay`` passes, and the model run ``pipeline_credit`` passes. ``workload`` gives
       6.337 operations a cycle.
   * - R2
     - Two slots that overflow in adjacent cycles both see one free spill buffer entry. The
       second block is lost while its pointers still count it, and its refill later returns
       entries that were never written.
     - high
     - The pointer stage reserves the spill buffer entry, and a push drops when stored plus
       reserved blocks reach 2.
     - ``wstall`` passes, and the model run ``pipeline`` passes.
   * - R3
     - With ``wready`` low for 200 cycles, a refill reads stale memory while its block still
       sits in the slice's spill buffer. After a drop, a refill could also wait for an older
       write of the same address and overtake the newer one.
     - high
     - The slice holds a refill request while its spill buffer contains a block of that slot.
       The engine checks its input entries, arbiter stage, queue and writes awaiting a response,
       and waits for the youngest matching write.
     - ``wstall`` passes, and the model runs ``spill_two_slots`` and ``spill_two_blocks``
       pass.
   * - R4
     - With ``BLOCKS`` = 12 and a 4 KB base, a combined burst of slot 10 spans bytes 4032 to
       4159 and crosses a 4 KB boundary.
     - medium
     - ``BLOCKS`` is 1, 2, 4, 8 or 16 and each base is 4 KB aligned.
     - ``blocks`` passes, with AXI protocol assertions.
   * - R5
     - A parked pop that kept a replay entry for its whole refill round trip let three parked
       pops close a slice's ports during a drain (3.1 against 5.8 operations a cycle).
     - medium
     - Parked pops live in the pointer table, and since case 3 they are answered from the refill
       block. Only operations that the pipeline sends against the rules wait in the replay
       queue.
     - The drain phase of ``replay`` passes, and its rate is recorded in *Vinca-RSM
       Specification*, section Verification figures.
   * - R6
     - The PDK's model of ``fakeram_256x64`` ORs writes into memory and drives X without
       ``ce_in``, and its model of ``fakeregfile_64x64`` has single-port pins, so no netlist
       simulation can pass.
     - medium
     - Own behavioural models of both macros, with the Liberty pin names and plain overwrite.
       Read data is used only in the cycle after a read.
     - Every testbench run uses the own models and passes. Gate simulation has not yet run.
   * - R7
     - ``presetn`` alone while the slices are off dropped the captured request, so isolation was
       released on an unpowered domain and X reached the AXI outputs. ``rst_n`` alone with the
       request held low never saw a falling edge, so traffic never started.
     - high
     - The ``clk`` part follows the synchronized request level. The request passes no
       ``presetn`` flop, and the acknowledge changes only when a step completes.
     - ``power`` and ``reset`` pass.
   * - R8
     - Changing ``BLOCKS`` from 16 to 4 with 6 blocks spilled sent slot 0's next block onto slot
       1's block 2. ``presetn`` alone also loaded reset values into the engine, and ``rst_n``
       alone lost its copy.
     - high
     - A ``clk`` copy beside the AXI logic is loaded only by an explicit commit while
       ``CTRL.ENABLE`` is 0. No reset alone commits, and the copy is reloaded after ``rst_n``.
     - ``commit`` and ``reset`` pass against the reference model.
   * - R9
     - ``rst_n`` alone cleared the refill tags while the L1 still owed R and B responses. A
       stale R with a reused ID landed in a new ray's slot, and a half-sent burst took the next
       write's beats.
     - high
     - ``rst_n`` is also ARESETn, and the L1 is reset with it.
     - ``reset`` passes.
   * - R10
     - An even split of the IR budget gave the top 1.2% at peak, while its M9 between bumps
       alone takes 1.6% to 2.4%. The workload's average power also included the fill phase.
     - high
     - Slice 0.6% and top 2.4% at 1.25 times peak (0.48% and 1.92% at peak). The power window
       covers only the spill-saturated phase.
     - Sign-off power and IR on the first top grid: not yet run.
   * - R11
     - A 30 µm strip had about 690 usable east-west tracks over the macros for about 730 wires.
     - high
     - Strip raised to 38 µm, and the configuration copy moved beside the AXI logic. Case 1
       later raised the strip again.
     - Global route of the top: not yet run.
   * - R12
     - About 1,700 traversal ports met only a slice pin, while sign-off's electrical check
       needs a buffer at every port that switches.
     - high
     - One buffer for each traversal bit in a band of VDD_RT rows along the south edge, placed
       in PD_RT.
     - The port buffers are in the RTL and placed in the band. The electrical check and the clamp
       netlist check have not yet run.
   * - R13
     - A 95 x 96 µm slice leaves room for 2,972 µm² of cells at 56%, against about 3,830 scan
       flops and 16,700 logic cells. A 100 µm slice pitch cannot absorb growth either.
     - medium
     - The outline follows from the first scan netlist plus 20%. Utilization is defined once,
       and slice IR is analysed at the worst of four bump offsets.
     - The floorplan check passes on the placed slice and prints both utilization figures.
       Slice IR at each offset has not yet run.
   * - R14
     - Flop to flop across a 5 µm channel, with the slice's insertion delay after the top's
       tree, misses hold by about 55 ps at FF on every bit into a slice, about 4,300 hold
       buffers.
     - medium
     - The top clocks each slice pin early by that slice's insertion delay at each corner. The
       boundary is budgeted at zero skew.
     - Flat timing at FF with both netlists: not yet run.
   * - Case 1
     - The eight top register files were rotated by 90 degrees to face their pins south. The
       gate direction of a FinFET process is fixed, so only ``R0``, ``MX``, ``MY`` and ``R180``
       are legal. Upright macros at 38 µm leave about 600 adjusted tracks for about 600 wires.
     - high
     - The macros stand upright in facing pairs with pins east or west, and the strip height
       follows from the track count (*Vinca-RSM Specification*, section Top strip and
       channels).
     - The top flow places them as ``R0`` and ``MY`` only. The floorplan check of the top is
       not yet written, and global route has not yet run.
   * - Case 2
     - ``rst_n`` put the sequencer in a state with the slice clocks stopped. The slice flops
       reset synchronously, so the slices never sampled their reset and came up with random
       pointers.
     - high
     - The reset state keeps the slice clocks running with the reset asserted. Power-off runs
       the clocks 8 more cycles in reset, and power-on holds reset for 16 cycles.
     - ``power`` and ``reset`` pass.
   * - Case 3
     - The ready credit counted the accept and pointer stages but not the schedule stage. Two
       operations that lose their banks there could overflow a replay queue that the credit
       showed as safe.
     - high
     - The credit counts the schedule stage too. A parked pop is answered from the refill
       block, so it takes no replay entry.
     - ``replay`` and ``conflict`` pass. The model run ``pipeline_old_credit`` finds the
       overflow under the old rule.
   * - Case 4
     - A registered ready across the registered slice boundary arrives one cycle after the
       sender used it, so the sender transfers into a full receiver. A combinational ready would
       break the registered boundary.
     - high
     - Spill, refill request and refill response use credit channels with 2 entries and
       one-cycle credit pulses, reset together on both sides.
     - ``backpressure``, ``wstall`` and ``random`` pass with credit assertions, and the
       message model runs pass.
   * - Case 5
     - After ``rst_n`` alone the ``clk`` copy of the bases was lost, and the slices could accept
       pushes and spill to base 0 before the configuration returned.
     - high
     - The copy is invalid after ``rst_n`` and ``cfg_enable`` stays 0 until it has been reloaded
       from the committed record.
     - ``reset`` passes.
   * - Case 6
     - A commit with ``CTRL.ENABLE`` at 0 could change ``BLOCKS`` or a base while rays still
       had spilled blocks, so their refills would read other addresses.
     - high
     - The commit waits until the slices and the engine are drained, then flushes every slot's
       spilled blocks and sets its restart flag.
     - ``commit`` passes. The models do not reach this case.

Review at RTL freeze
====================

The specification, the interface and this table were reviewed once more at RTL freeze, for
faults at limits, resets and mode changes and against the budgets in what had changed since.
Each finding that concerns function was checked against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and result
   * - R15
     - With a toggle handshake, ``presetn`` alone after an odd number of commits returns the
       toggle to 0, which the ``clk`` side reads as a new commit. It loads reset values and
       flushes every spilled slot.
     - checked, not a fault
     - The RTL uses a level handshake and a record-valid bit that ``presetn`` clears, so no reset
       alone loads the copy. *Vinca-RSM Specification*, section Configuration and commit, and
       *Vinca-RSM Interface*, section Configuration, now say so.
     - ``reset`` passes with ``presetn`` alone after one and after two commits (copy still
       valid, 8 refills and no RESTART from the rays spilled before it), then ``rst_n`` alone
       (``CFG_VALID`` 0, no request accepted and no AXI request for 400 cycles, until a
       commit), and ``rst_n`` alone after one and after two counter reads (reload, counters
       exact).
   * - R16
     - A commit while the slices are off waits for ``idle``, which the clamps hold at 0, so the
       commit never completes.
     - checked, not a fault
     - The RTL counts a slice that is not live as drained. Both documents now say so.
     - ``power`` passes with a commit while the slices are off and with ``COMMIT`` written from
       10 ns before to 30 ns after ``pwr_off_req`` falls, each followed by a spill and refill at
       the new bases.
   * - R17
     - The power window was the workload's spill phase at 6.3 operations a cycle and 0.55 W
       beats a cycle, not the peak that the requirements define (all slices pushing at full
       rate, spill traffic saturating AXI). A design that just meets IR in that window reaches
       about 3.5% at 1.25 times the peak.
     - high
     - A full-rate push phase in ``workload``, in which every port pushes one entry each cycle
       onto full stacks, and the power window of both levels on it
       (``power_peak_start_ns`` to ``power_peak_end_ns``).
     - ``workload`` passes and prints 8.000 operations a cycle and 1.000 W beats a cycle while
       ``wready`` is high, over 720 cycles from 5472.8 to 6272.7 ns. Its conflict-free phase
       prints 8.000 operations a cycle against the peak of 8. Sign-off ``power`` and ``ir`` on
       the new window have not yet run at either level.
   * - R18
     - The 2.58:1 outline came from a square slice, not from a constraint. A slice core of
       about 137 x 113 µm at the same area gives a 575 x 192 µm block, 3.0:1, and widens both
       pin-dense slice edges by 13 µm.
     - high
     - The slice is 139.104 x 115.56 µm (core 136.944 x 113.4 µm at the same 12,085 µm² free
       area), which gives a block of 574.56 x 191.97 µm, 2.99:1. The outline goals are 16,200 µm²
       for the slice and 111,000 µm² for the top, and the floorplan check fails outside 2.8:1 to
       3.2:1.
     - The floorplan check passes on the placed slice (2.99:1) and fails on the square slice
       (2.58:1, check case ``floorplan_aspect``). The slice is rebuilt on the new outline; the
       top is not yet routed on it.
   * - R19
     - The boundary hold margin left out the 5% OCV on the clock paths that the two levels do
       not share, about 27 ps at FF with 270 ps of insertion on each side, and the slice trunk
       was tuned at SS only.
     - medium
     - The trunk is an H-tree of matched wires and buffers from the port to the four slice clock
       gates, and its delay cells are chosen by the worse of the boundary's hold slack at FF and
       setup slack at SS, both with OCV on the unshared paths. The clock report gives the skew at
       each slice pin at SS and FF.
     - The clock report on the last square top at global route read +2 to +42 ps at SS and +19
       to +50 ps at FF between each slice's registers and its link registers. Flat timing at FF
       on a routed top: not yet run.
