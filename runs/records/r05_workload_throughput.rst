Workload throughput
===================

The testbench's ``workload`` run offers an operation on all eight traversal ports every cycle,
85% pushes (half of them two-entry pushes), for 600 cycles of fill and 3,000 cycles of
spill-saturated traffic, then a pop-heavy phase. Sign-off's bench check read:

::

   figures: bench_ops_per_cycle=5.549 bench_peak_start_ns=1542.1 bench_peak_end_ns=4875.1
            bench_pop_latency_cycles=5

The specification asks for 6 operations a cycle sustained, so this is a miss, and it stands in
``signoff/pending``. The run's own lines show where the cycles go: ``req_ready`` is low on
about 29% of port cycles, and AXI W carries only 0.47 beats a cycle with WREADY held high while
many rows are dropped. Writes almost never combine into bursts, because the four slices'
blocks interleave in the queue.

The bank demand explains most of it. At 85% pushes an operation makes 1.43 bank accesses on
average, so two operations a cycle on a slice use 2.85 of its four bank slots, and each spill
read takes all four banks for a cycle. At 0.47 blocks a cycle over four slices that adds about
0.47 bank slots a slice, 83% of the banks in all. The replay queue then stays near its credit
limit, and ``req_ready`` falls. The top's AXI timing fixes (record "Top, AXI inputs and the
read-after-write compare") raised the figure from 5.41 to 5.66 on the slice as it stood then;
the slice at 48 slots gives 5.549.

Not tried yet: a deeper replay queue, serving two replay entries a cycle in every case, and
letting a drop take the place of a spill when the replay queue is near its limit, which would
save the spill read's four bank slots. Each changes the slice's credit rule and needs the
pipeline model run again.
