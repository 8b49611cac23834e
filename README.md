# Vinca-RSM

Vinca-RSM is the ray traversal stack manager of one GPU ray-tracing unit, in ASAP7 at 900 MHz.
It holds the BVH traversal stacks of 192 in-flight rays and serves eight stack operations a cycle
from the traversal pipeline. Four stack slices (`rsm_slice`, 48 ray slots each, stacks in four
256x64 SRAM banks) sit on the switched supply VDD_RT. The always-on top (`rsm_top`, VDD_AON)
spills and refills stacks over a 256-bit AXI4 master through eight 64x64 two-port register
files, and holds the APB registers, the power sequencer and the isolation clamps.

![rsm_slice routed](runs/pictures/rsm_slice_routed.png)

The picture shows one stack slice after routing (run at commit 13eac8c): the four SRAM banks on
its west and east edges with their pins facing the logic, the traversal pins along the south
edge and the pins to the spill engine along the north edge. The top after its clock tree is in
`runs/pictures/rsm_top_cts.png` (commit dd29796).

## Targets and results

The design is **not signed off**. The RTL is frozen at commit ca567fb: a later RTL change needs
a reason from a report, a review or a failing test. One change since, for the gate-level
simulation from random starts, makes the slice reset follow the synchronized rst_n at once. Each
figure names the run that made it and the commit of that run's settings (records in
`runs/records`, table in `runs/runs.rst`).

The slice was run again from its clock tree at the settings of commit f8e3398 (scan reorder
fixed, global route repair with slew and setup margins), routed with no violation in 3 h 45 min,
taken through the timing ECO (+3.1 ps setup, +5.0 ps hold) and the whole sign-off command:
**SIGNOFF OPEN**, every check passed but `rtl`, which is on the pending list (record *Slice,
third routed run with global route margins*). The cause of the `rtl` miss is known and shown on a
scratch synthesis (see below); it needs a new synthesis of both levels.

The top was rebuilt from its floorplan with the slice's routed views, the strip's M5 grid as the
slice's, its own clock trunk to each slice clock gate and delay cells as port buffers where the
slice pins are hold-bound (record *Top, strip grid, scan links and the slice clock trunk*). It
routed globally without overflow at +10.3 ps setup and +5.0 ps hold (both to margin). Its
detailed route had not ended when these figures were written, so it has no GDS or sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS with OCV | 1.111 ns, setup slack >= 0 | slice **-25.1 ps** routed (41 endpoints, sign-off); top -5.4 ps after global route | Slice, second routed run and sign-off (13eac8c); Top, detailed route stopped at the register-file pins (222fccc) |
| Hold at FF | >= 0 | slice +5.0 ps routed (sign-off); top met with a 5 ps margin at global route | as above |
| Slice utilization | 56% | 55.8% routed | `scripts/check_floorplan.tcl` on the routed slice (13eac8c) |
| Top channels | 10 um at most | 5.08 um between slices, 5.13 um to the strip | `scripts/check_channels.tcl` on the top after its tree (dd29796) |
| SLVT share | 35% at most at each level | slice 10.7% routed, top 5.2% after its tree | `scripts/check_slvt.tcl` (13eac8c; dd29796) |
| Static IR drop at peak | 0.48% slice, 1.92% top | not measured by sign-off (the workload run fails on the slice's final netlist); PSM estimates on placed databases: slice 0.76% (0.40% with the present grid, trial), top VDD_RT 1.57%, VDD_AON **3.41%**, VSS **3.47%** | bump map (7c07a78) |
| Pop to node | 9 cycles at most | 5 cycles | bench run `latency` |
| Throughput | 6 operations a cycle sustained | 6.337 | bench run `workload` (ca567fb) |
| Clamp on every VDD_RT net into VDD_AON | netlist check | passes on the synthesized top: 291 output bits a slice into clamps, 148 traversal bits a slice through port buffers only | `make clamp-check` (222fccc) |
| Four-state power-cycle simulation | no unknown always-on output | passes (POWER-CYCLE PASS) | `make power-cycle` (cad0be6) |
| Scan shift through every chain | a pattern through each chain | slice final netlist: 4 chains of 1,826 flops pass; the top is not routed | `scripts/scan_shift.sh` on the routed slice (13eac8c) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one exclusion | signoff coverage (13eac8c) |
| Cells (standard cells, taps apart) | slice about 24,000, top about 15,000 | slice 45,931 routed; top 42,312 after its tree | Slice, second routed run (13eac8c); top (dd29796) |

## What is closed and what is open

Closed: the specification (*Vinca-RSM Specification* and *Vinca-RSM Interface*, in `doc/`), the
review table (*Vinca-RSM Design Review*), the Murphi models of the spill protocol and the slice
pipeline (`make model`), the RTL of both levels at full size (frozen), the top-level testbench
with its reference model (all twelve runs pass, 100% line and branch coverage), mutants at both
levels, constraints for every mode, clock-domain crossings, scan chains at both levels, the clamp
netlist check, the four-state power-cycle simulation, the slice's utilization and electrical
limits, and the top's global route.

Open, each listed in `signoff/pending` where a sign-off check measures it:

* The top's detailed route, GDS and sign-off run, and the flat timing across both levels. A first
  detailed route stopped on register-file pins that lay off their M4 tracks; the macros now sit on
  the track grid. The second went from 14,504 to 56 violations, all M3 shorts where traversal nets
  climb out of the port-buffer band under its M2-to-M9 via stacks, and had not ended. Those stacks
  now take two cut columns (not yet routed), and the top is rerun from its floorplan.
* The slice must be rerun from its clock tree with the scan-reorder fix (commit ca59bd8). Until
  then equivalence, gate-level simulation on the final netlist, power and IR stay open.
* Slice setup: -25.1 ps on the reset tree after routing, which read +0.05 ps at global route.
  The ECO stage swaps threshold-voltage flavours only, so it cannot rebuffer that tree.
* The slice's RTL match (sign-off `rtl`): 1,470 registers unmatched or different, with the
  pairing of merged lane registers in doubt.
* IR drop of the strip: VDD_AON and VSS estimated at 3.4% against the top's 1.92%. The strip's
  M5 straps are half as wide and twice as far apart as the slice's.
* The design is larger than planned: about 46,000 cells per slice routed and 42,000 in the top
  after its tree, against the plan's 24,000 and 15,000.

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
| `make power-cycle`, `make clamp-check` | the four-state power-cycle simulation and the clamp netlist check |
| `make bumps` | the bump map and the IR sources of both levels, from the slice's LEF |
| `make model` | the Murphi models (about 8 minutes, outside CI) |
| `make slice-final`, `make top-final` | each level's flow to GDS |
| `make images` | pictures of the placed and routed levels |

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh
clone. Every stage reruns when the content of its inputs changes.
