# Vinca-RSM

Vinca-RSM is the ray traversal stack manager of one GPU ray-tracing unit, in ASAP7 at 900 MHz.
It holds the BVH traversal stacks of 192 in-flight rays and serves eight stack operations a cycle
from the traversal pipeline. Four stack slices (`rsm_slice`, 48 ray slots each, stacks in four
256x64 SRAM banks) sit on the switched supply VDD_RT. The always-on top (`rsm_top`, VDD_AON)
spills and refills stacks over a 256-bit AXI4 master through eight 64x64 two-port register
files, and holds the APB registers, the power sequencer and the isolation clamps.

![rsm_top after the clock tree](runs/pictures/rsm_top_cts.png)

The picture shows the top after its clock tree (run at commit dd29796): the four slices along the
south edge above the VDD_RT port-buffer band, and the always-on strip with its eight register
files to the north.

## Targets and results

The design is **not signed off**. The RTL is frozen at commit ca567fb: a later RTL change needs
a reason from a report, a review or a failing test. One change since, for the gate-level
simulation from random starts, makes the slice reset follow the synchronized rst_n at once. Each figure names the run that made it and
the commit of that run's settings (records in `runs/records`, table in `runs/runs.rst`).

The slice was routed and taken to GDS at the settings of commit fbf0223 and went through the
whole sign-off command: **SIGNOFF FAIL**, 21 checks passed (DRC, LVS, routing, crossings,
coverage and mutants among them), with timing, slew, power and IR failed and equivalence, RTL
match and gate-level simulation open (record *Slice, first full sign-off run*). The top was
placed and given its clock tree at commit dd29796; its global route had not converged when this
README was written, so it has no routed database, GDS or sign-off run yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS with OCV | 1.111 ns, setup slack >= 0 | slice **-11.9 ps** routed (27 endpoints, sign-off); top +0.5 ps after the tree (placement parasitics) | Slice, first full sign-off run (fbf0223); Top, clock tree (dd29796) |
| Hold at FF | >= 0 | slice **-1.5 ps** routed (2 endpoints, sign-off); top +1.2 ps after the tree | as above |
| Slice utilization | 56% | **63.4%** routed (54.4% placed): 1,148 BUFx24 clock buffers and 4,267 hold buffers | Slice, routing and GDS (fbf0223) |
| Top channels | 10 um at most | 5.08 um between slices, 5.13 um to the strip | `scripts/check_channels.tcl` on the top after its tree (dd29796) |
| SLVT share | 35% at most at each level | slice 10.3% routed, top 5.2% after its tree | Slice, routing and GDS (fbf0223); top (dd29796) |
| Static IR drop at peak | 0.48% slice, 1.92% top | not measured by sign-off (the workload run fails on the slice's final netlist); PSM estimates on placed databases: slice 0.76%, top VDD_RT 1.57%, VDD_AON **3.41%**, VSS **3.47%** | bump map (7c07a78) |
| Pop to node | 9 cycles at most | 5 cycles | bench run `latency` |
| Throughput | 6 operations a cycle sustained | 6.337 | bench run `workload` (ca567fb) |
| Clamp on every VDD_RT net into VDD_AON | netlist check | passes on the synthesized top: 291 output bits a slice into clamps, 148 traversal bits a slice through port buffers only | `make clamp-check` (dd29796) |
| Four-state power-cycle simulation | no unknown always-on output | passes (POWER-CYCLE PASS) | `make power-cycle` (cad0be6) |
| Scan shift through every chain | a pattern through each chain | slice final netlist: 4 chains of 1,826 flops pass; the top is not routed | `scripts/scan_shift.sh` on the routed slice (fbf0223) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one exclusion | signoff coverage (5aac520) |
| Cells (standard cells, taps apart) | slice about 24,000, top about 15,000 | slice 41,164 placed, 47,342 routed; top 42,312 after its tree | Slice, routing and GDS (fbf0223); top (dd29796) |

## What is closed and what is open

Closed: the specification (*Vinca-RSM Specification* and *Vinca-RSM Interface*, in `doc/`), the
review table (*Vinca-RSM Design Review*), the Murphi models of the spill protocol and the slice
pipeline (`make model`), the RTL of both levels at full size (frozen), the top-level testbench
with its reference model (all twelve runs pass, 100% line and branch coverage), mutants at both
levels, constraints for every mode, clock-domain crossings and structure of the placed top,
scan chains at both levels, the clamp netlist check and the four-state power-cycle simulation.

Open, each listed in `signoff/pending` where a sign-off check measures it:

* The top's routing, GDS and sign-off run, and the flat timing across both levels.
* The slice's routed netlist differs from its synthesized netlist in one register of the replay
  queue, after the clock tree stage's only pin swap, and the workload run on it returns a wrong
  entry bit, so power and IR were not measured. Pin swaps are now off at the slice.
* Gate-level simulation from random starts stops on RTL assertions at the first clock edge,
  before the reset synchronizers have been cleared.
* The slice's setup (-11.9 ps) and hold (-1.5 ps) after routing need an ECO stage on the routed
  database, not yet written.
* Slice utilization: 63.4% against 56%. The next slice run carries a 2.6% larger outline,
  BUFx4 to BUFx12 clock buffers and fewer hold buffers (59.1% after the tree in a trial at the
  old outline), and a buffer at every scan port.
* IR drop of the strip: VDD_AON and VSS estimated at 3.4% against the top's 1.92%, because one
  bump row fits the 49.68 um strip and M6 is kept free for the crossing. The slice grid now has
  a wider M5 and a denser M7 (0.40% in a trial).
* The design is larger than planned: about 47,000 cells per slice routed and 42,000 in the top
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
| `make images` | pictures of the placed levels |

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh
clone. Every stage reruns when the content of its inputs changes.
