Runs
====

Each row is a run that decided something. Timing is setup at SS (0.63 V, 100 C) with 5% OCV,
the 10% derate on the typical-only SRAM views and 30 ps uncertainty, on placement parasitics
unless the stage says otherwise. Hold is not judged before the clock tree is built. The record
of each run is in ``runs/records``, under the title given here.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 10 10 8 8 8 10

   * - Run (record)
     - Level, stage reached
     - Standard cells
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - Slice, first placement at 64 slots
     - slice, placed and repaired
     - 36,675
     - -16.6
     - -76.2
     - not judged
     - not run
     - not run
     - 5,540 cells
   * - Top, AXI inputs and the read-after-write compare (before)
     - top, placed, repair_design
     - 34,359
     - -354.2
     - -88,088
     - not judged
     - not run
     - not run
     - not recorded
   * - Top, AXI inputs and the read-after-write compare (after)
     - top, placed and repaired
     - not counted
     - +15.3
     - 0
     - not judged
     - not run
     - not run
     - not recorded
   * - Slice, slot count (48 slots)
     - slice, placed and repaired
     - 38,468
     - +15.8
     - 0
     - not judged
     - not run
     - not run
     - 5,778 with taps
   * - Top, placement with the real slice views
     - top, placed and repaired
     - 37,457
     - +2.7
     - 0
     - +0.08 (before the tree)
     - not run
     - not run
     - 5,244 cells
   * - Slice, clock tree and hold: first tree (fbf0223 before its last hook changes)
     - slice, clock tree, repair stopped
     - 41,164 placed
     - 0
     - 0
     - -55.3 after 8,402 hold buffers (RSZ-0060)
     - not run
     - not run
     - not recorded
   * - Slice, clock tree and hold (fbf0223), placement
     - slice, placed and repaired
     - 41,164
     - +11.3
     - 0
     - not judged
     - not run
     - not run
     - 6,127 with taps (54.4%)
   * - Slice, clock tree and hold (fbf0223), after the tree
     - slice, clock tree and repair
     - 47,101
     - 0
     - 0
     - +7.9 (margin 8)
     - 0 at global route
     - not run
     - 7,123 with taps (63.2%)
   * - Slice, clock tree and hold: trial with BUFx4 to BUFx12 clock buffers and a 5 ps margin
     - slice, clock tree and repair
     - 45,288
     - 0
     - 0
     - +4.9 (margin 5)
     - not run
     - not run
     - 6,659 with taps (59.1%)
   * - Top, clock tree with the slices' insertion delay
     - top, clock tree, stopped
     - not counted
     - not read
     - not read
     - not read
     - not run
     - not run
     - not recorded
   * - Top, clock tree (dd29796), after the tree
     - top, clock tree and repair
     - not counted
     - +0.5
     - 0
     - +1.2 (margin 5, 1,647 hold buffers)
     - not read
     - not run
     - not recorded
   * - Slice, routing and GDS (fbf0223)
     - slice, routed, GDS
     - 47,342
     - -11.9 (extracted, flow report)
     - -32.3
     - -2.9
     - 0
     - 0 (router)
     - 7,148 with taps (63.4%)
   * - Top, placement, clock tree and a global route that did not converge (dd29796)
     - top, global route stopped
     - not counted
     - +0.5 (after the tree)
     - 0
     - +1.2
     - not converged
     - not run
     - not recorded
   * - Top, overflow map of the 49.68 µm strip (dd29796 database)
     - top, global route, 3 rounds
     - not counted
     - not read
     - not read
     - not read
     - 10,516
     - not run
     - not recorded
   * - Top, overflow map: placed top with the 64.8 µm strip (b70c407)
     - top, global route of the placement, 3 rounds
     - not counted
     - not read
     - not read
     - not read
     - 0
     - not run
     - not recorded
   * - Top, detailed route stopped at the register-file pins (222fccc)
     - top, detailed route stopped (DRT-0255)
     - not counted
     - -5.4 (global route)
     - -7.4
     - +5.0 (margin 5)
     - 0
     - 14,093 at 60% of the first pass
     - not recorded
   * - Slice, second routed run and sign-off (13eac8c, ECO of a7191ac)
     - slice, routed, GDS, sign-off
     - 45,931
     - -25.1 (sign-off; -39.9 before the ECO)
     - -535.6
     - +5.0
     - 0
     - 0 (router); sign-off rule misses from lost patch wires
     - 6,730.5 with taps (55.8%)
   * - Top, second detailed route with the register files on track (ac303b4)
     - top, detailed route unfinished (pass 11)
     - not counted
     - -4.9 (global route)
     - -6.4
     - +5.0 (margin 5)
     - 0
     - 56 (M3 shorts in the port-buffer band)
     - not recorded
   * - Top, strip grid, scan links and the slice clock trunk: one trunk buffer (1bf835f)
     - top, global route, stopped for hold
     - not counted
     - +10.5 (global route, to a 10 ps margin)
     - not read
     - -64.9 (883 endpoints)
     - 0
     - not run
     - not recorded
   * - Top, strip grid, scan links and the slice clock trunk: branch a gate (2fa4128)
     - top, global route
     - 43,135 after the tree
     - +10.3 (global route, to a 10 ps margin)
     - not read
     - +5.0 (margin 5)
     - 0
     - see the next row
     - not recorded
   * - Slice, third routed run with global route margins (f8e3398)
     - slice, routed, GDS, sign-off (OPEN: rtl)
     - 45,967
     - +3.1 (sign-off; -4.2 before the ECO)
     - 0
     - +5.0
     - 0
     - 0
     - 6,689.0 cells (55.9%)
   * - Top, first routed database (2fa4128)
     - top, routed, GDS, six sign-off checks
     - 44,256
     - +2.2 (ECO); sign-off met in func and iso, -259 in shift
     - 0 (func)
     - -16.9 (func, FF, sign-off); -9.5 after the ECO
     - 0
     - 0
     - 6,798.1 cells
   * - Top, whole sign-off run on the ECO database (2fa4128)
     - top, routed, GDS, whole sign-off (FAIL)
     - 44,256
     - +2.2 (sign-off, func); met in every mode
     - 0
     - -52.9 (iso, SS); -16.9 (func, FF)
     - 0
     - 198 (M4.W.3, in the slices)
     - 6,798.1 cells
   * - Top, trial to global route with the fixed trunk (58a4417, slice clock-tree-stage views)
     - top, global route
     - not counted
     - -47.8 (global route)
     - not recorded
     - -14.2 (global route)
     - 0
     - not run
     - not recorded
   * - Top, trial with the timed slice trunk (f452829, same views)
     - top, global route
     - not counted
     - +10.2 (global route, 10 ps margin)
     - 0
     - +0.2 (global route, 5 ps margin)
     - 0
     - not run
     - not recorded
   * - Top, trial with the port register step (4df5151, same views)
     - top, global route
     - not counted
     - +10.2 (global route, 10 ps margin)
     - 0
     - -21.6 (global route)
     - 0
     - not run
     - not recorded
   * - Slice, rebuilt from the synthesis that keeps memory words (c713bae)
     - slice, routed, GDS, whole sign-off (FAIL: drc)
     - 45,842
     - +2.4 (sign-off; -7.1 before the ECO)
     - 0
     - +3.2
     - 0
     - 2 (M4.AUX.3, in 36 of 169 windows)
     - 6,649.6 cells (55.5%)
   * - Top, build on the routed slice's views (4df5151)
     - top, global route
     - not counted
     - -13.0 (global route, 3 clock gate enables)
     - -18.3
     - -11.0 (global route)
     - 0
     - not run
     - not recorded
   * - Top, trial C on the 3:1 outline, H-tree trunk (e7c3407, slice tree-stage views)
     - top, global route
     - not counted
     - -4.1 (global route, 10 ps margin)
     - not recorded
     - -10.4 (global route)
     - 0
     - not run
     - not recorded
   * - Top, trial D, tree leaves within 20 um (same placement and views as trial C)
     - top, global route
     - not counted
     - -23.7 (global route, 10 ps margin)
     - -211.2
     - +5.0 (global route)
     - 0
     - not run
     - not recorded
   * - Top, trial E, trunk tuned on global-route-corrected errors (63b9cd4, trial C's placement)
     - top, global route
     - not counted
     - -5.9 (global route, 10 ps margin)
     - -5.9
     - -22.5 (global route)
     - 0
     - not run
     - not recorded
   * - Slice, reshaped for the 3:1 block (a912598)
     - slice, routed, GDS, whole sign-off (PASS)
     - 45,943
     - +4.1 (sign-off; -14.1 before the ECO)
     - 0
     - +1.6
     - 0
     - 0 beyond stock rules
     - 6,713.2 cells with taps (55.6%)
   * - Top, rebuilt on the signed-off slice's views (e0bf53e)
     - top, global route (detailed route cut off)
     - not counted
     - +2.2 (global route, 10 ps margin)
     - 0.0
     - +5.0 (global route)
     - 0
     - not run
     - not recorded
   * - Top, clock repair on the global route (bdb2fc8, rebuild's global route)
     - top, global route, clock repair and repair before detailed route
     - not counted
     - +11.2 (global route, 10 ps margin)
     - 0.0
     - +5.0 (global route)
     - 0
     - not run
     - not recorded
   * - Slice, IR at each slice's bump offset (a912598, three offsets)
     - slice, power and ir at u_slice0, u_slice1 and u_slice3
     - 45,943
     - not run
     - not run
     - not run
     - not run
     - not run
     - IR 0.317% at worst (limit 0.48%)
   * - Top, routed on the 3:1 outline with the clock repair (387072b)
     - top, routed, timing ECO, GDS (sign-off not run)
     - not counted
     - +4.3 (flow extraction, after the ECO)
     - 0.0
     - -16.5 (58 endpoints)
     - 0
     - 0 router violations
     - not recorded
   * - Slice, rebuilt from an empty build folder
     - slice, routed, timing ECO, GDS, whole sign-off (SIGNOFF PASS)
     - 45,943
     - +4.1 (sign-off)
     - 0.0
     - +1.6 (sign-off)
     - 0
     - 0
     - 16,075 die
   * - Top, rebuilt to global route from an empty build folder
     - top, global route with the clock repair, timing repair before detailed route
     - not counted
     - +11.2 (global route)
     - not recorded
     - +5.0 (global route)
     - 0
     - not run
     - 110,298 die
   * - Slice, rebuilt a third time from an empty build folder, and its views committed
     - slice, routed, timing ECO, GDS, whole sign-off (SIGNOFF PASS)
     - 45,943
     - +4.1 (sign-off)
     - 0.0
     - +1.6 (sign-off)
     - 0
     - 0
     - 16,075 die
   * - Top, trial to detailed route on the slice's clock-tree-stage views
     - top, global route, two passes of detailed route (stopped)
     - not counted
     - +13.1 (global route)
     - not recorded
     - +5.0 (global route)
     - 0
     - 18,040 router violations after the first pass
     - 110,298 die
   * - Top, on the committed slice views, to global route
     - top, global route with the clock repair (stopped at detailed route)
     - not counted
     - -0.6 (global route, after the clock repair)
     - not recorded
     - -38.8 (global route, after the clock repair)
     - 0
     - not run
     - 110,298 die
   * - Top, routed on the committed slice views, and the router's tail
     - top, detailed route and swap ECO (hold step stopped, RSZ-3017)
     - not counted
     - +4.3 (flow extraction, after the swap ECO)
     - 0.0
     - -16.5 (flow extraction, 58 endpoints)
     - 0
     - 0 router violations after 40 passes
     - 110,298 die
   * - Top, trials of a slice trunk of minimum width
     - top, global route with the clock repair (two trials)
     - not counted
     - -52.5 and -73.0 (global route, after the clock repair)
     - not recorded
     - -32.5 and -35.5 (global route, after the clock repair)
     - 0
     - not run
     - 110,298 die
   * - Top, a legal slice trunk
     - top, global route with the clock repair, and the repair before detailed route on copies
     - not counted
     - -53.5 after the clock repair, +10.4 after the repair before detailed route (global route)
     - not recorded
     - -39.4, then +4.9 (global route)
     - 0
     - not run
     - 110,298 die
   * - Slice, rebuilt a fourth time, with shift constraints that clock every register
     - slice, signed off
     - 45,943
     - +4.1 (sign-off)
     - 0.0
     - +1.6 (sign-off, FF)
     - 0
     - pass
     - 16,075 die
   * - Top, the legal slice trunk routed in detail
     - top, routed and final stage; sign-off timing and layout groups
     - 44,712
     - +0.7 (sign-off timing group, iso, SS)
     - 0.0
     - +5.5 (sign-off timing group, FF); removal in shift -30.7 (SS)
     - 0
     - 0 router violations after 8 passes; drc check not run
     - 110,298 die
   * - Top, whole sign-off run on the legal slice trunk
     - top, whole sign-off run with ``--record`` (SIGNOFF FAIL)
     - 44,712
     - +0.7 (sign-off, iso, SS)
     - 0.0
     - +5.5 (sign-off, FF); removal in shift -30.7 (SS)
     - 0
     - 646 M4.AUX.3 and 100 M4.S.2 markers in 232 of 1,160 windows
     - 110,298 die
   * - Whole sign-off runs with the power vias in place and the removal step
     - slice final stage and sign-off (SIGNOFF PASS); top final stage and whole sign-off run
       (SIGNOFF OPEN)
     - 45,943 and 44,712
     - slice +4.1; top +0.7 (iso) (sign-off, SS)
     - 0.0
     - slice +1.6; top +5.5 (sign-off, FF); removal in shift +4.2 (SS)
     - 0
     - slice pass; top 100 M4.S.2 markers in 232 of 1,160 windows
     - 110,298 die
