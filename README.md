# Vinca-RSM

Vinca-RSM is the ray traversal stack manager of one GPU ray-tracing unit, in ASAP7 at 900 MHz.
It holds the BVH traversal stacks of 192 in-flight rays and serves eight stack operations a cycle
from the traversal pipeline. Four stack slices (`rsm_slice`, 48 ray slots each, stacks in four
256x64 SRAM banks) sit on the switched supply VDD_RT. The always-on top (`rsm_top`, VDD_AON)
spills and refills stacks over a 256-bit AXI4 master through eight 64x64 two-port register
files, and holds the APB registers, the power sequencer and the isolation clamps.

![rsm_top as placed](runs/pictures/rsm_top_placed.png)

The picture shows the top as placed: the four slices along the south edge above the VDD_RT
port-buffer band, and the always-on strip with its eight register files to the north.

## Targets and results

The design is **not signed off**. It has been synthesized and placed at both levels, and clock
trees, routing, GDS and the full sign-off run are still to come. Figures come from commit f175253
unless the row says otherwise, and each names the run that made it (records in `runs/records`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS with OCV | 1.111 ns, setup slack >= 0 | slice +15.8 ps, top +2.7 ps (placed and repaired, placement parasitics) | Slice, slot count, and Top, placement with the real slice views |
| Hold at FF | >= 0 | not run (no clock tree yet) | |
| Slice utilization | 56% | 51.3% at placement (the outline carries 20% growth for the tree and repair) | Slice, slot count |
| Top channels | 10 um at most | 5.18 um between slices, 5.13 um to the strip | Top, placement with the real slice views |
| SLVT share | 35% at most at each level | slice 7.9%, top 4.8% (placed) | Top, placement with the real slice views |
| Static IR drop at peak | 0.48% slice, 1.92% top | not run | |
| Pop to node | 9 cycles at most | 5 cycles | bench run `latency` |
| Throughput | 6 operations a cycle sustained | 6.337 | bench run `workload` |
| Clamp on every VDD_RT net into VDD_AON | netlist check | not written yet | |
| Four-state power-cycle simulation | no unknown always-on output | not written yet (the two-state bench run `power` passes) | |
| Cells (standard cells as placed, taps apart) | slice about 24,000, top about 15,000 | slice 38,482, top 37,457 | Top, placement with the real slice views |

## What is closed and what is open

Closed: the specification (*Vinca-RSM Specification* and *Vinca-RSM Interface*, in `doc/`), the
review table (*Vinca-RSM Design Review*), the Murphi models of the spill protocol and the slice pipeline
(`make model`), the RTL of both levels at full size, the top-level testbench with its reference
model (all twelve runs pass), mutants at both levels, constraints for every mode, and both flows
through global placement and repair with placed timing met at SS.

Open, each listed in `signoff/pending` where a sign-off check measures it:

* Clock trees, routing, GDS, hand-off views, IR drop, scan chains and the project's own checks
  (clamp netlist check, four-state power-cycle simulation, scan shift, flat timing).
* The design is larger than planned: about 38,500 cells per slice and 37,500 in the top as
  placed, against the plan's 24,000 and 15,000. The specification gives the corrected sizes.
* 454 slew violations at the placed top, on `scan_en` and on clamp inputs far from their slice
  pins (record "Top, placement with the real slice views").

## Tools

The project needs these installed tools: `signoff` (the sign-off command, whose SIGNOFF PASS alone
signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, and rumur (Debian package) for `make model`. The ASAP7 platform is used where
OpenROAD-flow-scripts installs it.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench and mutants at both levels through signoff, the slice flow through placement, early sign-off of both levels, and the floorplan and SLVT checks of the placed slice |
| `make model` | the Murphi models (about 8 minutes, outside CI) |
| `make slice-place`, `make top-repair` | each level's flow through placement and repair |
| `make images` | pictures of the placed levels |

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh
clone. Every stage reruns when the content of its inputs changes.
