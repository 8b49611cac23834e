# Vinca-RSM

Vinca-RSM is the ray traversal stack manager of one GPU ray-tracing unit, in ASAP7 at 900 MHz.
It holds the BVH traversal stacks of 192 in-flight rays and serves eight stack operations a cycle
from the traversal pipeline. Four stack slices (`rsm_slice`, 48 ray slots each, stacks in four
256x64 SRAM banks) sit on the switched supply VDD_RT. The always-on top (`rsm_top`, VDD_AON)
spills and refills stacks over a 256-bit AXI4 master through eight 64x64 two-port register
files, and holds the APB registers, the power sequencer and the isolation clamps.

![rsm_slice routed](runs/pictures/rsm_slice_routed.png)

The picture shows one stack slice after routing (run at commit a912598): the four SRAM banks on
its west and east edges with their pins facing the logic, the traversal pins along the south
edge and the pins to the spill engine along the north edge. The slice is 139.104 x 115.56 µm,
shaped so that four slices in a row with the always-on strip above make a block of 574.56 x
191.97 µm (2.99:1). The routed top is in `runs/pictures/rsm_top_routed.png` (routed at 9ad36df; the final stages
since changed no wire): the always-on strip with its eight register files above the row of four slices.

## Targets and results

The design is **not signed off**. The slice passes its whole sign-off run. The top's whole
sign-off run ends SIGNOFF OPEN (record *Whole sign-off runs with the power vias in place and the
removal step*, flow of 47546f1): setup, hold and removal are met in every mode at every corner,
and its misses (drc, VDD_AON drop, one clock pin's slew, test-port slew) are listed in
`signoff/pending` and under *What is closed and what is open*, as is the one miss of the
project's own checks: flat timing across both levels misses setup at SS (-38.8 ps in `func`,
-40.4 ps in `iso`). The figures of this README come
from that record unless a row names another run. Each figure names its run (records in `runs/records`, table in `runs/runs.rst`, sign-off
figures in `runs/signoff.csv`).

The RTL was frozen at commit ca567fb. Two changes followed: the slice reset follows the
synchronized rst_n at once, for the gate-level simulation from random starts, and 803d69c mends
the top's write queue, which linked a ray's block 15 and its next block 0 into one burst (BLOCKS
16), the read-after-write match behind it, and CNT_CONFLICTS, which counted a cycle of conflicts
in several slices once. The testbench checks every W beat against the ray its address names and
has a run of each case; both fail on the earlier RTL. In `shift` both levels hold scan_en at 1 on
the scan flops' SE pins rather than at the port, so that every register is clocked, and the
placed-design check fails on any endpoint left unconstrained in any mode.

Both levels were built from synthesis on the 3:1 outline: the slice in record *Slice, rebuilt a
fourth time, with shift constraints that clock every register*, the top on the RTL of 803d69c and
the committed slice views in record *Top, the legal slice trunk routed in detail* (0 router
violations after eight passes). Their final stages then ran again from the routed databases with
two changes, and no wire of the router's changed: every macro power via stays at its own place
when its M4 pad grows (47546f1), which removes the 646 M4.AUX.3 markers of the top's first whole
run (record *Top, whole sign-off run on the legal slice trunk*), and the top's removal step
(587e365) swaps two reset buffers so that rst_n meets removal at its synchronizer in `shift`
(-30.7 ps before, now met). The slice's views stayed the same byte for byte, so the top was not
rebuilt. `make signoff` builds the top on the slice views committed in `flow/rsm_slice/views`
while it builds the slice, then checks that the slice build wrote the same files (plan, section
*Build order*).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS with OCV | 1.111 ns, setup slack >= 0 | slice +4.1 ps; top +0.7 ps in `iso`, +1.6 ps in `func`, every mode met; flat across both levels -38.8 ps in `func` and -40.4 ps in `iso`, open | sign-off of both levels, record *Whole sign-off runs with the power vias in place and the removal step* (47546f1) |
| Hold at FF | >= 0 | slice +1.6 ps; top +5.5 ps in `func` and `shift`, +7.6 ps in `iso`; top removal in `shift` +4.2 ps at SS | as above |
| Outline | about 3:1; slice at most 16,200 µm², top at most 111,000 µm² | slice 139.104 x 115.56 µm = 16,075 µm²; block 574.56 x 191.97 µm = 110,298 µm², 2.99:1 | sign-off goals (a912598); `scripts/check_floorplan.tcl` |
| Slice utilization | 56% | 55.6% routed (61.3% cells and macros over the core) | `scripts/check_floorplan.tcl` (a912598) |
| Top channels | 10 µm at most | 5.184 µm between slices, 5.130 µm to the strip | `scripts/check_channels.tcl`, record *Whole sign-off runs with the power vias in place and the removal step* (47546f1) |
| SLVT share | 35% at most at each level | slice 11.4%, top 4.5% | `scripts/check_slvt.tcl`, record *Whole sign-off runs with the power vias in place and the removal step* (47546f1) |
| Static IR drop at peak | 0.48% slice, 1.92% top | slice 0.316% (2.21 mV), 0.316% to 0.317% at the four slices' bump offsets; top VDD_AON **1.9229%** (13.46 mV), VSS 1.743%, VDD_RT 0.846% | slice sign-off (0f027b7, unchanged in the slice run of the same record); top sign-off, record *Whole sign-off runs with the power vias in place and the removal step* (47546f1) |
| Power on the peak window | none set | slice 32.6 mW on the full-rate push phase (8.000 operations and 1.000 W beats a cycle); top 197.1 mW with the four slices | sign-off, record *Whole sign-off runs with the power vias in place and the removal step* (47546f1) |
| Pop to node | 9 cycles at most | 5 cycles | bench run `latency` |
| Throughput | 8 operations a cycle peak, 6 sustained | 8.000 in the conflict-free phase; 6.337 sustained | bench run `workload` (7fd976e) |
| Clamp on every VDD_RT net into VDD_AON | netlist check | passes on the top's final netlist, 1,160 clamp inputs | `scripts/check_clamps.tcl`, record *Whole sign-off runs with the power vias in place and the removal step* (47546f1) |
| Four-state power-cycle simulation | no unknown always-on output | passes on the RTL and on both final netlists (589 s in Icarus) | `make power-cycle`; `scripts/power_cycle.sh` on the final netlists, record *Whole sign-off runs with the power vias in place and the removal step* (47546f1) |
| Scan shift through every chain | a pattern through each chain | passes on the slice's final netlist (4 chains) and on the top's with the slices' (19 chains) | `scripts/scan_shift.sh`, record *Whole sign-off runs with the power vias in place and the removal step* (47546f1) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one exclusion | signoff coverage |
| Cells (standard cells, taps apart) | slice about 24,000, top about 15,000 | slice 45,943 routed; top 44,712 routed | `scripts/report_cells.tcl`, record *Whole sign-off runs with the power vias in place and the removal step* (47546f1) |

The IR maps in `runs/pictures` are from sign-off, the slice's from its rebuilt run (0ded40d),
red at its limit, and the top's from its whole run in record *Whole sign-off runs with the power
vias in place and the removal step* (`rsm_top_ir_*.png`, red at 13.44 mV);
`rsm_top_ir_estimate_*.png` are from the PSM estimate of the strip grid, which is not a sign-off
figure. The design is about
228,000 cell instances against the requirements' first estimate of about 111,000, because the
slice's ports, replay queue and response buffers scale with the 128-bit operations and not with
the slot count. Each slice has 48 slots, so the block holds 192 rays.

## What is closed and what is open

Closed: the specification (*Vinca-RSM Specification* and *Vinca-RSM Interface*, in `doc/`), the
review table (*Vinca-RSM Design Review*, R1 to R19 and the second review's cases), the Murphi
models of the spill protocol and the slice pipeline (`make model`), the RTL of both levels at full
size, the top-level testbench with its reference model (all twelve runs pass, 100% line
and branch coverage, a peak and a full-rate push phase, and the reset and commit cases of R15 and
R16, and the cases of the mended write queue and conflict counter), mutants at both levels (the
top's run catches 29 of 30), constraints for every mode, clock-domain crossings, scan chains,
the clamp netlist check, the four-state power-cycle simulation, and the slice: routed on its 3:1
outline and signed off. Each of the project's own checks is seen to fail on a bad input
(`make check-cases`, specification section *Own checks*). Integration notes are in
*Vinca-RSM Integration Notes*.

Also closed on the current layout: the top's hand-off views and their read-back in every mode
(`make views`, `make views-readback`), the top's clock report (`make top-clock-report`), and the
clamp, power-cycle, scan and SLVT checks on both final netlists.

Open, each listed in `signoff/pending` where a sign-off check measures it:

* DRC at the top: 100 M4.S.2 markers (40 nm) in 232 of 1,160 windows, where a signal wire on M4
  ends 36 nm from the end of an SRAM bank pin's cover inside a slice. The router's rules allow
  that spacing to a wide shape and the deck does not, and the slice's own runs draw no window
  over its banks. Shortening the covers at those ends was tried on the slice and fails its own
  sign-off, which draws the banks' LEF pins and judges the bend that each pin then makes out of
  its cover (M4.AUX.3), so the mend is on the wire's side: a keep-out for the router at the cover
  ends, through both levels' routing again.
* IR drop on VDD_AON at the top: 1.9229% (13.46 mV) against 1.92%, at a write queue register
  file. The grid there was designed to the limit; 1.9183% before the power vias were put back in
  place.
* Clock slew: one link register clock pin of u_slice3's link at 61.4 ps at TT against 60 ps; its
  leaf wire sets it, so the mend is in the clock repair after global route.
* Slew: 26 pins over 320 ps at SS, on the long wires between the test ports (scan_in[8] to
  scan_in[11], several scan outputs) and their port buffers, worst 593 ps; the mend is a
  placement of those buffers at their pins.
* Flat timing across both levels (`scripts/flat_timing.sh --from signoff`): hold is met in every
  mode (+1.6 ps at FF) and `shift` is met, but setup at SS misses by 38.8 ps in `func` and
  40.4 ps in `iso`. The paths were read, and the miss has two parts. The script takes each port
  budget from the mean clock arrival over every register, the slices' included, while the top's
  sign-off leaves the slices and register files out; at SS that moves the budgets 12 ps later, and
  `m_axi_wready` into the write data registers, a path inside the top, reads -10.6 ps flat
  against +1.6 ps in sign-off. The rest lies behind the eight `trvS_rspP_ready` inputs, in the
  slices' response queues: the slice's timing model gives each input one setup figure taken with
  no transition at the pin, and at the 118 ps edge of the top's delay cell there the two levels
  together are 54 ps slower than the model (-26.6 ps once the budgets match).
* The clean-checkout `make signoff` has not run from end to end: the slice's part takes about
  three hours and the top's detailed route 3.5 hours, so it is longer than a working session.
* Three surviving slice mutants, argued equivalent in use (record *Slice, the three surviving
  mutants*), and a test gap found with them: no run holds an applied operation in the replay
  queue for a whole refill round trip.
* The design is larger than planned: about 46,000 cells per slice and 45,000 in the top, against
  the plan's 24,000 and 15,000.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, whose SIGNOFF PASS alone
signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, and rumur (Debian package) for `make model`. The ASAP7 platform is used where
OpenROAD-flow-scripts installs it.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants at both levels through signoff, the slice flow through placement, early sign-off of both levels, and the floorplan, SLVT and scan chain checks of the placed slice |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, and the project's own checks, with a summary that fails on any miss |
| `make views` | the hand-off views of both levels in `build/views`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and the UPF |
| `make views-readback` | the views read back as an integrator would, each mode at SS and FF, and a case that must fail |
| `make power-cycle`, `make clamp-check` | the four-state power-cycle simulation and the clamp netlist check |
| `make power-cycle-netlist` | the power-cycle simulation on the top's and the slice's netlists (`TOP_NETLIST`, `SLICE_NETLIST`, the final ones by default) |
| `make bumps` | the bump map and the IR sources of both levels, from the slice's LEF |
| `make top-clock-report` | clock insertion, skew and slew at the slice pins and the port registers, each mode and corner (`CLOCK_REPORT_ODB`, `CLOCK_GLOBAL_ROUTE=1` for a global route's parasitics) |
| `make top-ir-estimate` | a PSM estimate of the top's static IR drop on each net from the bump map (`IR_ESTIMATE_ODB`) |
| `make model` | the Murphi models (about 8 minutes, outside CI) |
| `make slice-final`, `make top-final` | each level's flow to GDS |
| `make slice-views-commit`, `make slice-views-check` | copy the routed slice's LEF and SS and FF models into `flow/rsm_slice/views`, on which `make signoff` builds the top; compare them with the slice build's |
| `make images` | pictures of the placed and routed levels |
| `make check-cases` | the project's own checks on bad inputs, each of which must fail (about 3 minutes; reads the placed slice and top) |

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh
clone. Every stage reruns when the content of its inputs changes.
