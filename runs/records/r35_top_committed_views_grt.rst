Top, on the committed slice views, to global route
==================================================

The top was built from synthesis on the committed slice views (``make signoff-top-route`` at
f7744b5, the stage that ``make signoff`` runs beside the slice build) and stopped when its
detailed route began, because that route could not end within the session and a stopped route
starts again from global route. Synthesis to the end of the clock repair took 52 minutes (clock
tree stage 12 minutes, global route 24 minutes). Global route had no overflow.

The clock repair gave, line for line, the figures of the top built on the slice build's own
views in the run before (record *Top, rebuilt to global route from an empty build folder*):

.. code-block:: text

   Clock ECO before round 1: 1619 clock nets, 158 pins above their bound on 33 nets, worst 314.2 ps, register files 127.3 ps at SS
   Clock ECO after: 1629 clock nets, 1 pins above their bound on 1 nets, worst 117.8 ps, register files 48.0 ps at SS
   Clock ECO: 2 port registers moved to nearer leaves, 0 of them moved back, mean 506.5 ps, largest offset 51.6 ps at SS
   Clock ECO: setup WNS -0.6 ps, hold WNS -38.8 ps after the change

so the committed views stand for the slice build's views in the top's flow as they should.

IR estimate on this database
----------------------------

``make top-ir-estimate IR_ESTIMATE_ODB=.../5_1_grt.odb`` (PSM on the global-routed database, the
peak window's activity, bumps of ``signoff/rsm_top.bumps.toml``):

.. code-block:: text

   Standard cells: 39.94 mW on VDD_AON, 0.54 mW on VDD_RT (input activity 0.50)
   Macros: 8 register files at 1.50 mW, 4 slices at 33.30 mW
   IR VDD_AON  worst  12.61 mV (1.802% of 0.7 V) at PHY_EDGE_ROW_619_6_Left_1551 (301.2, 168.2) um, 47046 terminals
   IR VDD_RT   worst   5.16 mV (0.737% of 0.7 V) at u_slice3 (503.7, 65.7) um, 1834 terminals
   IR VSS      worst  13.04 mV (1.863% of 0.7 V) at hold10723 (269.4, 170.1) um, 48880 terminals

Both always-on rails are within the 13.44 mV limit but above the 12.1 mV (10% under the limit)
that the strip grid was designed for: the same grid read 11.96 mV and 11.85 mV on the trial
placement of record *Top, strip grid for the peak window (estimate)*. The worst points lie in
the register-file column near the strip's north edge, the VSS one at a hold buffer in a pin
channel. This is an estimate, not calibrated against sign-off, which measures IR only on a routed
top; the margin is thinner than the issue's aim, and the grid is not changed by this run.
