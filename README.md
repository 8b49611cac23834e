# Vinca-RSM

Vinca-RSM is the ray traversal stack manager of one GPU ray-tracing unit, in ASAP7 at 900 MHz.
It holds the BVH traversal stacks of 192 in-flight rays and serves eight stack operations a cycle
from the traversal pipeline. Four stack slices (`rsm_slice`, 48 ray slots each, stacks in four
256x64 SRAM banks) sit on the switched supply VDD_RT. The always-on top (`rsm_top`, VDD_AON)
spills and refills stacks over a 256-bit AXI4 master through eight 64x64 two-port register
files, and holds the APB registers, the power sequencer and the isolation clamps.

![rsm_slice routed](runs/pictures/rsm_slice_routed.png)

The picture shows one stack slice after routing (run at commit c713bae): the four SRAM banks on
its west and east edges with their pins facing the logic, the traversal pins along the south
edge and the pins to the spill engine along the north edge. The top after its clock tree is in
`runs/pictures/rsm_top_cts.png` (commit dd29796).

## Targets and results

The design is **not signed off**. Each figure below names its run, with the commit of that run's
settings (records in `runs/records`, table in `runs/runs.rst`). The RTL is frozen at commit
ca567fb: a later RTL change needs a reason from a report, a review or a failing test. One change
since, for the gate-level simulation from random starts, makes the slice reset follow the
synchronized rst_n at once.

The slice's last complete run is its rebuild from the synthesis that keeps memory words and read
registers (record *Slice, rebuilt from the synthesis that keeps memory words and read registers*,
settings of c713bae): routed with no violation, and a whole sign-off run that passed 27 checks,
`rtl` among them for the first time, and failed `drc` on two M4.AUX.3 markers at one grown
bank power via pad. The miss is listed in `signoff/pending` with its cause.

The top's last complete run is its first routed database (settings of 2fa4128), taken through
the ECO stage again with the port-buffer band's fill cells on VDD_RT and through the whole
sign-off command (record *Top, whole sign-off run on the ECO database*): **SIGNOFF FAIL**, 20
checks passed, and electrical, slack, clocks, IR, DRC, levels and record missed, each listed in
`signoff/pending` with its figure and cause. The fixes found from that run are in the flow:
port nets kept through placement (58a4417), no pin swaps in placement repair (160ff14), a tree
that balances the top's own clock gates (f846152), a slice clock trunk timed against the link
registers (f452829), a step that brings the port registers near their mean clock arrival
(4df5151), grown power via pads (c713bae) and a denser strip grid (2f082ba). Trial builds to
global route on views of the rebuilt slice's clock tree stage (record *Top, trial build to
global route*) met setup with no overflow and put every port register within 36.8 ps of the
mean (limit 55.6 ps), with hold at -21.6 ps on a few AXI port registers still open. The top is
being rebuilt to GDS on the routed slice's views.

![rsm_top routed](runs/pictures/rsm_top_routed.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS with OCV | 1.111 ns, setup slack >= 0 | slice +2.4 ps; top +2.2 ps in `func`, met in `iso` and `shift` | Slice, rebuilt (c713bae); Top, whole sign-off run (2fa4128) |
| Hold at FF | >= 0 | slice +3.2 ps; top **-16.9 ps** in `func` (scan input and far-slice traversal inputs), **-52.9 ps** (SS) and **-39.7 ps** (FF) in `iso` | as above |
| Slice utilization | 56% | 55.5% routed | `scripts/check_floorplan.tcl` (c713bae) |
| Top channels | 10 um at most | 5.292 um between slices, 5.130 um to the strip | `scripts/check_channels.tcl` (2fa4128) |
| SLVT share | 35% at most at each level | slice 11.2%, top 5.1% | `scripts/check_slvt.tcl` (c713bae; 2fa4128) |
| Static IR drop at peak | 0.48% slice, 1.92% top | slice 0.245% VDD, 0.255% VSS; top **VDD_AON 2.997%**, **VSS 2.674%**, VDD_RT within its limit; PSM estimate with the grid of 2f082ba: VDD_AON 1.82%, VSS 1.61% (estimate) | sign-off (c713bae; 2fa4128); estimate on the placed top |
| Power on the workload's peak | none set | slice 33.3 mW, top 64.3 mW | sign-off (c713bae; 2fa4128) |
| Pop to node | 9 cycles at most | 5 cycles | bench run `latency` |
| Throughput | 6 operations a cycle sustained | 6.337 | bench run `workload` (ca567fb) |
| Clamp on every VDD_RT net into VDD_AON | netlist check | passes on the routed top's final netlist | `scripts/check_clamps.tcl` (2fa4128) |
| Four-state power-cycle simulation | no unknown always-on output | passes (POWER-CYCLE PASS) | `make power-cycle` (cad0be6) |
| Scan shift through every chain | a pattern through each chain | passes on both final netlists: 4 chains of 1,820, 1,820, 1,820 and 1,819 flops in the slice (c713bae); the top's 3 chains (8,658 flops) with the slices' (2fa4128) | `scripts/scan_shift.sh` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one exclusion | signoff coverage |
| Cells (standard cells, taps apart) | slice about 24,000, top about 15,000 | slice 45,842 routed; top 44,256 routed | c713bae; 2fa4128 |

The IR maps in `runs/pictures` come from sign-off: the slice's VDD and VSS, red at its 3.36 mV
limit, and the top's VDD_AON, VDD_RT and VSS, red at its 13.44 mV limit. The PSM estimates
spread 30 mW of cells by area and take 32 mW a slice and 1.5 mW a register file; they are not
sign-off figures.

## What is closed and what is open

Closed: the specification (*Vinca-RSM Specification* and *Vinca-RSM Interface*, in `doc/`), the
review table (*Vinca-RSM Design Review*), the Murphi models of the spill protocol and the slice
pipeline (`make model`), the RTL of both levels at full size (frozen), the top-level testbench
with its reference model (all twelve runs pass, 100% line and branch coverage), mutants at both
levels, constraints for every mode, clock-domain crossings, scan chains at both levels, the clamp
netlist check, the four-state power-cycle simulation, and a routed database and GDS of each
level with a whole sign-off run. Each of the project's own checks is seen to fail on a bad input
(`make check-cases`, specification section *Own checks*).

Open, each listed in `signoff/pending` where a sign-off check measures it:

* The top's sign-off misses: port buffers and slew (electrical), hold in `func` and `iso`,
  port-register clock skew, IR on VDD_AON and VSS, 198 DRC markers (M4.W.3) at the slices' bank
  power vias, levels (the slice views it was built with have no passing run) and record. Their
  fixes are in the flow and not yet through a routed top.
* The slice's `drc`: two M4.AUX.3 markers where a grown bank power via pad meets the bank's
  supply pin (the pad growth that mends M4.W.3 at the top).
* Three surviving mutants in the slice (replay queue free-entry logic, refill stage's
  `staged_applied`), above the mutant check's bar but without a test that catches them.
* Hold at global route on a few AXI port registers of the trial top (-21.6 ps), and, on the
  routed slice's views, the slice trunk reaching the two outer slices about 40 ps later than their
  link registers ask for (record *Top, trial build to global route*).
* Flat timing across both levels has not given a result on a routed top yet.
* The design is larger than planned: about 46,000 cells per slice and 44,000 in the top, against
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
| `make power-cycle`, `make clamp-check` | the four-state power-cycle simulation and the clamp netlist check |
| `make bumps` | the bump map and the IR sources of both levels, from the slice's LEF |
| `make model` | the Murphi models (about 8 minutes, outside CI) |
| `make slice-final`, `make top-final` | each level's flow to GDS |
| `make images` | pictures of the placed and routed levels |
| `make check-cases` | the project's own checks on bad inputs, each of which must fail (about 3 minutes; reads the placed slice and top) |

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh
clone. Every stage reruns when the content of its inputs changes.
