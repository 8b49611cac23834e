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
191.97 µm (2.99:1). The last routed top, on the earlier square slice, is in
`runs/pictures/rsm_top_routed.png` (commit 2fa4128).

## Targets and results

The design is **not signed off**: the slice passes its whole sign-off run, and the top has no
sign-off run on the 3:1 outline. Each figure below names its run, with the commit of that run's
settings (records in `runs/records`, table in `runs/runs.rst`, sign-off figures in
`runs/signoff.csv`). The RTL was frozen at commit ca567fb. Two changes followed: the slice reset
follows the synchronized rst_n at once, for the gate-level simulation from random starts, and
803d69c mends the top's write queue, which linked a ray's block 15 and its next block 0 into one
burst (BLOCKS 16), the read-after-write match behind it, and CNT_CONFLICTS, which counted a cycle
of conflicts in several slices once. The testbench checks every W beat against the ray its
address names and has a run of each case; both fail on the earlier RTL.

In `shift` both levels now hold scan_en at 1 on the scan flops' SE pins rather than at the port,
because a static timer passes no clock through a clock gate whose test enable is a constant 1:
held at the port, 6,913 endpoints of the slice and 12,847 of the top were left unclocked. The
placed-design check runs each mode's constraints and fails on any unconstrained endpoint (CI for
the slice; final checks for both levels).

The slice trunk of the top is now legal in the deck: minimum width with twice the spacing, a
repeater in every span over 50 um, and the clock's inner nets on M5 to M7 (record *Top, a legal
slice trunk*, 52cfb75). On the global route of a top built from synthesis on the mended RTL, both
spans reach their branch buffers within 2.2 ps and the four slice clk pins lie within 6.4 ps at
SS and 4.3 ps at FF. The repair before detailed route now aims hold at 10 ps and gives each
traversal input below 15 ps the slowest delay cell that keeps 30 ps of setup as its port buffer:
setup +10.4 ps and hold +4.9 ps on the global route, against -6.2 ps of hold before. That top has
not yet been routed in detail.

The slice was rebuilt from synthesis on its 3:1 outline (record *Slice, reshaped for the 3:1
block*, settings of a912598): routed with no violation in six passes, and its whole sign-off run
with `--record` gives **SIGNOFF PASS** at `rsm_slice`. Its drc miss of the last run is mended by
covering each bank supply pin with one M4 shape as tall as the grown via pads. Rebuilt from an
empty build folder with the committed flow (record *Slice, rebuilt from an empty build folder*,
sign-off at 0ded40d), it gave SIGNOFF PASS again with every recorded figure unchanged, and a
third build from an empty folder (record *Slice, rebuilt a third time from an empty build folder,
and its views committed*, sign-off at f7744b5) gave the same router counts, ECO figures and
SIGNOFF PASS. A fourth build from an empty folder, signed off with the shift constraints that clock
every register (record *Slice, rebuilt a fourth time, with shift constraints that clock every
register*, sign-off at 0f027b7 with the constraints of 36277d3), gave the same router counts and
ECO figures and SIGNOFF PASS, with shift setup +4,246.7 ps and hold +1.6 ps. Its LEF and SS and FF models are now committed in `flow/rsm_slice/views`, and
`make signoff` builds the top on them while it builds the slice, then checks that the slice build
wrote the same files (plan, section *Build order*).

The top's last complete run is still its first routed database on the square slice (settings of
2fa4128, record *Top, whole sign-off run on the ECO database*): SIGNOFF FAIL, with electrical,
slack, clocks, IR, DRC, levels and record listed in `signoff/pending`. On the 3:1 outline the top
was rebuilt from synthesis on the passing slice's views (record *Top, rebuilt on the signed-off
slice's views, to global route*, settings of e0bf53e) and routed globally with no overflow, setup
+2.2 ps and hold +5.0 ps. Its clock slew on the global route, 200 ps at TT on the leaves behind
the link registers' clock gates and 85.7 ps at the register files, is now mended by a step of its
own between global and detailed route (record *Top, clock repair on the global route*, settings
of bdb2fc8): 39.2 ps at worst at TT on register clock pins, 38.2 ps at the register files, and
every port register within 42.8 ps of the mean at SS, on the global route's parasitics. That database
routed in detail with 0 violations (record *Top, routed on the 3:1 outline with the clock
repair*), and after the timing ECO the flow reads setup +4.3 ps and hold -16.5 ps on 58
endpoints. Its whole sign-off run, the project's checks on it and its views are not yet done,
and that database is no longer at hand: the top is being built again from synthesis on the
rebuilt slice's views. The top's final stage now adds a hold step after the flavour swaps, which
puts delay cells in front of the endpoints the swaps leave and routes the changed nets again
(plan, section *Timing ECO*); it has not yet run on the top.

The top on the committed slice views was then routed in detail by `make signoff` at 870bbb0 on
twelve threads: 0 violations after 40 passes in 5 h 04 min, pass by pass as in the run before
(record *Top, routed on the committed slice views, and the router's tail). The router's 35-pass
tail lies wholly on the slice clock trunk's nets, whose rule of twice the minimum width the deck
forbids on M4 to M7 (wire ends of an even multiple of the minimum width, and vias narrower than
their wire); sign-off's drc check will count those markers, and the top's drc stays open. Two
trials of a trunk of minimum width lost 50 to 70 ps of boundary setup at global route (record
*Top, trials of a slice trunk of minimum width*), so the trunk needs rebalancing before the rule
can change. The hold step of the final stage stopped on its first run on the top at a dont_touch
traversal net (RSZ-3017); it now leaves such endpoints as they are. Run again, it mended 4
endpoints and left 95 on traversal pins of u_slice2 and u_slice3 and on the response-ready pins,
55 of them below 0 and the worst -16.5 ps, which follows those slices' late clk pins at FF. Its
router then worked over the whole top rather than near the changed nets, and the final stage did
not end within the session, so the top still has no final database or sign-off run on the 3:1
outline.

The top was built again to global route on the committed slice views (record *Top, on the
committed slice views, to global route*, f7744b5): no overflow, and the clock repair's figures
equal those of the run before line for line. The PSM estimate on that database reads VDD_AON
12.61 mV and VSS 13.04 mV against the 13.44 mV limit, within it but above the 12.1 mV the strip
grid was designed for. A trial top routed on the slice's clock-tree-stage views (record *Top,
trial to detailed route on the slice's clock-tree-stage views*) shows where the route's time
goes: global route's over-full edges all lie in and under the register-file column, and the
router's first three passes took 66, 88 and about 75 minutes on six threads (18,040, 4,054 and
3,156 violations).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS with OCV | 1.111 ns, setup slack >= 0 | slice +4.1 ps; top +2.2 ps in `func` (square outline) | sign-off (a912598; 2fa4128) |
| Hold at FF | >= 0 | slice +1.6 ps; top **-16.9 ps** in `func`, **-52.9 ps** (SS) and **-39.7 ps** (FF) in `iso` (square outline) | as above |
| Outline | about 3:1; slice at most 16,200 µm², top at most 111,000 µm² | slice 139.104 x 115.56 µm = 16,075 µm²; block 574.56 x 191.97 µm = 110,298 µm², 2.99:1 | sign-off goals (a912598); `scripts/check_floorplan.tcl` |
| Slice utilization | 56% | 55.6% routed (61.3% cells and macros over the core) | `scripts/check_floorplan.tcl` (a912598) |
| Top channels | 10 µm at most | 5.184 µm between slices, 5.130 µm to the strip (computed on the 3:1 outline) | `flow/rsm_top/outline.tcl` |
| SLVT share | 35% at most at each level | slice 11.4%, top 5.1% (square outline) | `scripts/check_slvt.tcl` (a912598; 2fa4128) |
| Static IR drop at peak | 0.48% slice, 1.92% top | slice 0.316% (2.21 mV) on the full-rate push window, 0.316% to 0.317% at the four slices' bump offsets (record *Slice, IR at each slice's bump offset*); top on the square outline **VDD_AON 2.997%**, **VSS 2.674%**; PSM estimate of the new strip grid on a trial placement: VDD_AON 1.71%, VSS 1.69%, VDD_RT 0.74%, and on the top's global-routed database VDD_AON 1.80%, VSS 1.86%, VDD_RT 0.74% (estimates, not calibrated) | sign-off (a912598; 2fa4128); records *Top, strip grid for the peak window (estimate)* and *Top, on the committed slice views, to global route* (f7744b5) |
| Power on the peak window | none set | slice 32.6 mW on the full-rate push phase (8.000 operations and 1.000 W beats a cycle) | sign-off (a912598) |
| Pop to node | 9 cycles at most | 5 cycles | bench run `latency` |
| Throughput | 8 operations a cycle peak, 6 sustained | 8.000 in the conflict-free phase; 6.337 sustained | bench run `workload` (7fd976e) |
| Clamp on every VDD_RT net into VDD_AON | netlist check | passes on the routed top's final netlist (square outline) | `scripts/check_clamps.tcl` (2fa4128) |
| Four-state power-cycle simulation | no unknown always-on output | RTL passes, also on the RTL of 803d69c (POWER-CYCLE PASS, 5.4 µs, 1,240 pushes and 1,744 pops after the cycle); the top's synthesized netlist with the slice's final netlist passes too (7 minutes in Icarus); both final netlists not yet run | `make power-cycle` (7fd976e); `make power-cycle-netlist`, record *Slice, rebuilt from an empty build folder* (a221d37) |
| Scan shift through every chain | a pattern through each chain | passes on the slice's final netlist (4 chains of 1,819 to 1,820 flops, a912598); the top's 3 chains with the slices' on the square outline (2fa4128) | `scripts/scan_shift.sh` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one exclusion | signoff coverage |
| Cells (standard cells, taps apart) | slice about 24,000, top about 15,000 | slice 45,943 routed; top 44,256 routed (square outline) | a912598; 2fa4128 |

The IR maps in `runs/pictures` are from sign-off, the slice's from its rebuilt run (0ded40d) and
the top's from the square outline, red at each level's limit, and from the PSM estimate of the
new strip grid (`rsm_top_ir_estimate_*.png`), which is not a sign-off figure. The design is about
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

Open, each listed in `signoff/pending` where a sign-off check measures it:

* The top on the 3:1 outline and the passing slice's views, to GDS and through its whole sign-off
  run. Until then the top's rows in `signoff/pending` carry the square outline's figures.
* Top clock slew and port-register skew: mended on the global route's parasitics (record *Top,
  clock repair on the global route*), not yet measured on a routed top.
* Top IR: the new grid's estimate is not yet calibrated against sign-off, which measures IR only
  on a routed top, and on the top's global-routed database it leaves only 3% to 6% of the limit
  (VSS 13.04 mV, VDD_AON 12.61 mV, against 13.44 mV).
* Flat timing across both levels has not given a result on a routed top yet.
* The clean-checkout `make signoff`: both levels from synthesis take longer than one working
  session on this machine, and the build folder has not outlasted a session. `make signoff` now
  builds the top beside the slice on the committed slice views, which saves the slice's four
  hours on the top's path, but the top's detailed route (40 passes and about five hours on twelve
  threads, 35 of the passes in a tail of 30 to 6 violations) still makes the whole run longer
  than a session. The tail lies wholly on the slice clock trunk's wide wires (record *Top, routed
  on the committed slice views, and the router's tail*).
* The legal slice trunk (record *Top, a legal slice trunk*) has been taken to global route only.
  Its detailed route, and whether the router's tail is gone with the wide rule, are not yet
  seen. The slice's part of `make signoff` has been run from an empty build folder four times and
  passes. The stages rerun only when their inputs' content changes, so such a run can go on from
  the stages it has finished.
* The top's hold after routing. The repair before detailed route now leaves +4.9 ps on the global
  route, with the traversal inputs met by their port buffers' cells. The hold step of the final
  stage works to 0 ps at the top and leaves the database untouched when it adds no cell, because
  its router reworks the whole top on every pass. Neither has run on a routed top yet.
* Three surviving slice mutants, argued equivalent in use (record *Slice, the three surviving
  mutants*), and a test gap found with them: no run holds an applied operation in the replay
  queue for a whole refill round trip.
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
| `make views-readback` | the views read back as an integrator would, each mode at SS and FF, and a case that must fail (not yet run: it needs the routed top) |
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
