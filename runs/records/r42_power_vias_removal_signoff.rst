Whole sign-off runs with the power vias in place and the removal step
=====================================================================

Two changes to the final stages, both made on the routed databases of both levels, with no wire
of the router's changed:

* 587e365 adds a step to the top's final stage (``flow/rsm_top/eco_removal.tcl``) that reads the
  ``shift`` constraints and slows the buffers between a reset port and each asynchronous pin
  that misses removal, by swaps to a slower flavour of the same footprint. The hold step's
  committed margin becomes -2 ps, the setting that made the top of record *Top, the legal slice
  trunk routed in detail*.
* 47546f1 makes each special via of a grown macro power via again at its own place once its pad
  has grown (``flow/common/power_vias.tcl``), the cause of the M4.AUX.3 markers of record *Top,
  whole sign-off run on the legal slice trunk*.

Slice
-----

``make slice-abstract SLICE_ABSTRACT_STAGE=final`` ran the slice's final stage again from its
routed database (13 minutes) and wrote its views:

.. code-block:: text

   ECO before: setup WNS -14.1 ps, TNS -14.1 ps, hold WNS 1.0 ps, 1 setup and 0 hold endpoints
   ECO after: setup WNS 4.1 ps, TNS 0.0 ps, hold WNS 1.6 ps, 0 setup and 0 hold endpoints
   Macro power vias with their M4 pads grown: 1, placed again: 1430
   VIEWS MATCH: 3 files

Before the change, the final database was extracted again with every grown via moved back by
12 nm: the SPEF equalled the committed run's in every line but its date, which is why the LEF and
the SS and FF models still equal the committed views. On the new final database every one of the
1,430 grown pads coincides with the M4 cover of its pin (0 nm offset, against 12 nm before).

``signoff run signoff/rsm_slice.toml -j 6 --record`` on it:

.. code-block:: text

   SIGNOFF PASS rsm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure written to ``runs/signoff.csv`` equals the earlier run's (setup +4.1 ps, hold
+1.6 ps, 32.61 mW, 31,036 timed endpoints).

The slice's drc check draws 36 of the die's 168 windows. A second draw (``--only drc --seed 2``,
on the slice before this change) also passed, and none of its 36 windows held one of the M4
covers over the banks, where the grown pads sit, so the slice's own runs have not looked at
them; the top's runs check the slices' layout as part of the top.

Top
---

``make top-final`` with the committed slice views and the new slice GDS (40 minutes on six
threads):

.. code-block:: text

   ECO before: setup WNS -46.2 ps, TNS -110.0 ps, hold WNS -4.5 ps, 19 setup and 3 hold endpoints
   ECO after: setup WNS 2.5 ps, TNS 0.0 ps, hold WNS -1.5 ps, 0 setup and 2 hold endpoints
   Macro power vias with their M4 pads grown: 1, placed again: 2224
   Hold ECO: no endpoint below the -2 ps margin, database unchanged
   Removal ECO before: shift setup WNS 527.8 ps, min WNS -23.3 ps, 1 min endpoints below 0
   Removal ECO: wire10355 BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L, ... at -16.9 ps
   Removal ECO: input906 BUFx4f_ASAP7_75t_SL to BUFx4f_ASAP7_75t_L, ... at -11.2 ps
   Removal ECO: wire10355 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, ... at 1.4 ps
   Removal ECO: input906 BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R, ... at 5.9 ps
   Removal ECO after: shift setup WNS 527.8 ps, min WNS 5.5 ps, 0 min endpoints below 0

The two endpoints the hold step leaves, ``u_slice1/scan_in[2]`` and ``scan_in[3]``, carry the
flow's 50 ps of extra hold on the clk scan inputs (``flow.sdc``, Scan inputs into the slices):
sign-off reads +50.7 ps and +51.0 ps of hold there at FF. Before the step went into the flow, the
same two swaps were tried in sign-off's own timing sessions on sign-off's parasitics: removal at
the synchronizer's first stage went from -30.7, -15.3 and -7.0 ps to +4.2, +5.5 and +5.0 ps at SS,
TT and FF. Every grown pad of the 2,224 at the top coincides with its cover.

``signoff run signoff/rsm_top.toml -j 8 --record`` ran twice. The first run started while the
slice's run was still writing its folder, and it read no finished slice run: its levels check
failed ("no run of its own has judged this GDS"), and its power (66.66 mW) and VDD_RT drop
(0.077%) left out the slices' own power. ``--only levels`` once the slice's run had ended passed.
The pending rows were then brought to that run's misses, and the top's whole run was repeated:

.. code-block:: text

   SIGNOFF OPEN rsm_top (not signed off): 25 passed; open: ir, drc, clocks, electrical; not
   applicable: frozen, antenna, rebuilt, faults, record

The run took 86 minutes on eight cores, beside a CI replica for its last 25. Power is 197.1 mW on
the workload's peak window, with the four slices' own runs, and the figures written to
``runs/signoff.csv`` are those of the run before except hold, now +4.2 ps (removal in ``shift``
at SS) against -30.7 ps.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result
   * - slack
     - 66 of 66: every mode at every corner, removal in ``shift`` included
   * - ir
     - VDD_AON 1.9229% (13.46 mV at ``u_write_queue.gen_macro[1]``) against 1.92%; VSS 1.743%
       (12.2 mV) and VDD_RT 0.846% (5.92 mV). The run before read 1.9183% on the same grid, with every macro
       power via 12 nm higher and its pad standing 12 nm out of the cover.
   * - electrical
     - 26 pins over 320 ps at SS, as before
   * - clocks
     - 61.4 ps of slew at TT at one link register clock pin, as before
   * - drc
     - 232 of 1,160 windows: no M4.AUX.3 marker, against 646 before; 100 M4.S.2 markers at the
       same places as before, where a signal wire on M4 ends 36 nm from the end of an SRAM bank
       pin's cover inside a slice
   * - passed
     - the other 25, levels and lvs among them

Own checks
----------

On the final databases and netlists of both levels, with the commands of ``make final-checks``:

.. code-block:: text

   Floorplan check passed                      (slice)
   SLVT share of rsm_slice: 5223 of 45943 standard cells, 11.4% (limit 35.0%)
   SLVT share of rsm_top: 2000 of 44712 standard cells, 4.5% (limit 35.0%)
   Channel check passed (limit 10.0 um): 5.184 um between slices, 5.130 um to the strip
   Placed design check passed                  (func and shift at the top; each mode at the slice)
   Flops on chains: 7279 of 7279               (slice, 4 chains of 1,819 and 1,820)
   Flops on chains: 8647 of 8647               (top, chains of 4,180, 4,179 and 288)
   clamp-check: 1160 clamp inputs in all
   CLAMP-CHECK PASS
   POWER-CYCLE PASS                            (RTL, 32 s)
   POWER-CYCLE PASS                            (final netlists of both levels, 589 s)
   SCAN-SHIFT PASS                             (slice, 4 chains, 123 s; top, 19 chains, 375 s)

Views and read-back
-------------------

``make views`` wrote the top's LEF and its SS, FF and TT models from the final database (the
slice's were unchanged) and gathered both levels' views in ``build/views``. ``make
views-readback`` read them back as an integrator would, the top's netlist with the slice's LEF
and Liberty, the SPEF and each mode's SDC:

.. code-block:: text

   views-readback: linked 44724 instances, 4 slices
   views-readback: func at slow, setup WNS 1.6 ps, hold WNS 15.3 ps
   views-readback: func at fast, setup WNS 176.3 ps, hold WNS 5.5 ps
   views-readback: iso at slow, setup WNS 0.7 ps, hold WNS 15.3 ps
   views-readback: iso at fast, setup WNS 175.2 ps, hold WNS 7.6 ps
   views-readback: shift at slow, setup WNS 527.8 ps, hold WNS 4.2 ps
   views-readback: shift at fast, setup WNS 794.8 ps, hold WNS 5.0 ps
   views-readback: the unmatched-port case failed as it must

The first read-back of ``func`` failed on two STA-1010 warnings, no common period of ``clk`` and
``pclk``. The two clocks are asynchronous and every path between them carries a
``set_max_delay`` bound and no hold check, so the script now passes over that warning as it does
over the kit's own Liberty notes; every other warning or error still fails it.

Flat timing
-----------

``scripts/flat_timing.sh --from signoff`` on both levels' sign-off netlists and parasitics of
these runs (six sessions, 30 minutes beside the top's run):

.. code-block:: text

   func   slow  setup  all   -38.8   -4803.5
   func   slow  hold   all    15.3       0.0
   func   fast  hold   all     1.6       0.0
   iso    slow  setup  all   -40.4   -5435.2
   iso    fast  hold   all     1.6       0.0
   shift  slow  setup  all   527.8       0.0
   shift  fast  hold   all     1.6       0.0

The failing endpoints are the slices' response queue registers (``u_responseN.rsp_entry``) on
paths that enter a slice at an input other than the fill response, where the slice alone keeps
+4.1 ps of setup; the start points of those paths have not been read yet. The first run of the
script stopped on every session, because it looked for sign-off's parasitics under the flow's
corner names (f4cae4a).

Top clock report
----------------

``make top-clock-report`` on the final top, ``func``:

.. code-block:: text

   SS: Top registers: 8683 clocked, mean 586.8 ps, from 205.1 to 667.0 ps
   SS: Port registers on clk: 624, mean 594.9 ps, from -17.7 to +47.6 ps about it, 0 beyond 55.6 ps
   SS: Slice u_slice0..3: clk pin 330.3 to 335.9 ps, link registers 576.3 to 605.9 ps
   TT: Register clock slew: worst 61.4 ps at gen_slice[3].u_link.slice_fill_rsp_slot[0]$_DFFE_PP_/CLK
   FF: Port registers on clk: 624, mean 298.7 ps, from -16.5 to +28.4 ps about it
   FF: Slice u_slice0..3: clk pin 176.2 to 179.8 ps, link registers 288.1 to 300.9 ps
