# Vinca-RSM

Vinca-RSM is the ray traversal stack manager of one GPU ray-tracing unit, in ASAP7 at 900 MHz.
It holds the BVH traversal stacks of 192 in-flight rays and serves eight stack operations a cycle
from the traversal pipeline. Four stack slices (`rsm_slice`, 48 ray slots each, stacks in four
256x64 SRAM banks) sit on the switched supply VDD_RT. The always-on top (`rsm_top`, VDD_AON)
spills and refills stacks over a 256-bit AXI4 master through eight 64x64 two-port register
files, and holds the APB registers, the power sequencer and the isolation clamps.

![rsm_slice routed](runs/pictures/rsm_slice_routed.png)

The picture shows one stack slice after routing (run at commit f8e3398): the four SRAM banks on
its west and east edges with their pins facing the logic, the traversal pins along the south
edge and the pins to the spill engine along the north edge. The top after its clock tree is in
`runs/pictures/rsm_top_cts.png` (commit dd29796).

## Targets and results

The design is **not signed off**. The figures below come from runs at the settings of commits
f8e3398 (slice) and 2fa4128 (top). The RTL is frozen at commit ca567fb: a later RTL change needs
a reason from a report, a review or a failing test. One change since, for the gate-level
simulation from random starts, makes the slice reset follow the synchronized rst_n at once. Each
figure names the run that made it and the commit of that run's settings (records in
`runs/records`, table in `runs/runs.rst`).

The slice was run again from its clock tree at the settings of commit f8e3398 (scan reorder
fixed, global route repair with slew and setup margins), routed with no violation in 3 h 45 min,
taken through the timing ECO (+3.1 ps setup, +5.0 ps hold) and the whole sign-off command:
**SIGNOFF OPEN**, every check passed but `rtl`, which is on the pending list (record *Slice,
third routed run with global route margins*). The cause of the `rtl` miss is known, and the synthesis change
that mends it on a scratch run is in the flow since commit d109bd3 (see below).

The top was rebuilt from its floorplan with the slice's routed views, the strip's M5 grid as the
slice's, its own clock trunk to each slice clock gate and delay cells as port buffers where the
slice pins are hold-bound (record *Top, strip grid, scan links and the slice clock trunk*). It
routed with no violation in seven passes and has a final database and a GDS with the slices
merged (record *Top, first routed database*). Its whole sign-off run had passed 18 checks when
these figures were written (equivalence, `rtl`, gate-level simulation, bench, coverage, mutants,
power, macros, crossings and the timing constraints among them), with DRC still running. It
failed grid, routing and LVS (fill cells of the port-buffer band on the wrong supply, mended in
the flow since), electrical (an unbuffered `scan_mode` net and 286 ports without a buffer),
slack (hold at FF on scan inputs and traversal inputs of one far slice, and in `iso`; setup is
met in `func` and `iso` at every corner), clocks (port-register skew) and IR (VSS 2.67% against
1.92%).

![rsm_top routed](runs/pictures/rsm_top_routed.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS with OCV | 1.111 ns, setup slack >= 0 | slice +3.1 ps routed (sign-off); top met in `func` and `iso` routed (sign-off), **-259 ps** in `shift` (rst_n into the reset synchronizer) | Slice, third routed run with global route margins (f8e3398); Top, first routed database (2fa4128) |
| Hold at FF | >= 0 | slice +5.0 ps routed (sign-off); top **-16.9 ps** in `func` (55 endpoints, scan inputs into the slices), **-39.7 ps** in `iso` (sign-off) | as above |
| Slice utilization | 56% | 55.9% routed | `scripts/check_floorplan.tcl` on the routed slice (f8e3398) |
| Top channels | 10 um at most | 5.292 um between slices, 5.130 um to the strip | `scripts/check_channels.tcl` on the routed top (2fa4128) |
| SLVT share | 35% at most at each level | slice 10.8% routed, top 5.1% routed | `scripts/check_slvt.tcl` (f8e3398; 2fa4128) |
| Static IR drop at peak | 0.48% slice, 1.92% top | slice 0.261% VDD, 0.263% VSS (sign-off); top VSS **2.67%** and VDD_RT within the limit (sign-off), VDD_AON not analysed (cut by the band's fill cells), PSM estimate on the placed top VDD_AON **2.97%** | sign-off (f8e3398; 2fa4128); estimate (e345ab5) |
| Power on the workload's peak | none set | slice 33.1 mW (sign-off) | f8e3398 |
| Pop to node | 9 cycles at most | 5 cycles | bench run `latency` |
| Throughput | 6 operations a cycle sustained | 6.337 | bench run `workload` (ca567fb) |
| Clamp on every VDD_RT net into VDD_AON | netlist check | passes on the routed top's final netlist | `scripts/check_clamps.tcl` (2fa4128) |
| Four-state power-cycle simulation | no unknown always-on output | passes (POWER-CYCLE PASS) | `make power-cycle` (cad0be6) |
| Scan shift through every chain | a pattern through each chain | passes on both final netlists: 4 chains of 1,826 flops in the slice, and the top's 3 chains (8,658 flops) with the slices' | `scripts/scan_shift.sh` (f8e3398; 2fa4128) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one exclusion | signoff coverage (f8e3398) |
| Cells (standard cells, taps apart) | slice about 24,000, top about 15,000 | slice 45,967 routed; top 44,256 routed | f8e3398; 2fa4128 |

The IR maps are in `runs/pictures`: the slice's VDD and VSS from sign-off, red at the slice's
3.36 mV limit, and PSM estimates of the placed top's VDD_AON and VDD_RT (`*_estimate.png`),
red at the top's 13.44 mV limit. The estimates spread 30 mW of cells by area and take 32 mW a
slice and 1.5 mW a register file; they are not sign-off figures.

## What is closed and what is open

Closed: the specification (*Vinca-RSM Specification* and *Vinca-RSM Interface*, in `doc/`), the
review table (*Vinca-RSM Design Review*), the Murphi models of the spill protocol and the slice
pipeline (`make model`), the RTL of both levels at full size (frozen), the top-level testbench
with its reference model (all twelve runs pass, 100% line and branch coverage), mutants at both
levels, constraints for every mode, clock-domain crossings, scan chains at both levels, the clamp
netlist check, the four-state power-cycle simulation, and the slice's layout: routed, with GDS
and its hand-off views, and every sign-off check passed but `rtl`. Each of the project's own
checks is seen to fail on a bad input (`make check-cases`, specification section *Own checks*).

Open, each listed in `signoff/pending` where a sign-off check measures it:

* The top's sign-off misses: grid, routing and LVS (mended in the flow, not rebuilt),
  electrical, hold in `func` and `iso`, `shift` setup on rst_n, port-register clock skew, and
  IR; the DRC check of its whole run had not ended. Flat timing across both levels has
  not been run. The top was built with the views of the slice's second routed run.
* The top's clock window at the slice pins is too narrow at FF: on the routed top, traversal
  inputs of `u_slice3` (a far slice) miss hold by about 10 ps, while the near slices need the
  late clock for setup into `trv_req0_valid`.
* The slice's RTL match (sign-off `rtl`): flops of a widened memory and of read registers lost
  their RTL names in synthesis. The synthesis change that pairs them all, shown on a scratch run,
  is in the flow since commit d109bd3, after the routed runs above, so both levels are
  synthesized, placed and routed again at the next `make signoff`.
* IR drop of the strip: VDD_AON estimated at 2.97% and VSS at 2.70% against the top's 1.92%,
  worst at the register files' pins, whose own straps and stacks are the next change.
* The design is larger than planned: about 46,000 cells per slice routed and 43,000 in the top
  after its tree, against the plan's 24,000 and 15,000.
* The slice's stage record was cut when the scan reorder changed for the top (record *Slice,
  third routed run with global route margins*). With the synthesis change above, `make signoff`
  rebuilds both levels from synthesis in any case.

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
| `make check-cases` | the project's own checks on bad inputs, each of which must fail (about 3 minutes; reads the placed slice and top) |

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh
clone. Every stage reruns when the content of its inputs changes.
