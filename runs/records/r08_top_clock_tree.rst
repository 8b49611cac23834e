Top, clock tree with the slices' insertion delay
================================================

The top's first clock tree was built on the placed top with the slice views written from the
slice after its own tree (``min_clock_tree_path`` 103 ps and ``max_clock_tree_path`` 254 ps at
SS, 63 and 150 ps at FF). The tree builder takes a macro's insertion delay from these arcs and
balances the registers against it. It reported:

.. code-block:: text

   [WARNING CTS-0041] Net "gen_slice\[3\].u_clock_gate.gated_clk" has 1 sinks. Skipping...
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 3000 delay buffers

   Clock clk
   8714.72 source latency u_power_sequencer.slice_clock_enable$_SDFFE_PN1P_/CLK ^
   -181.41 target latency gen_slice[3].u_clock_gate.u_icg/CLK ^

The slice clock pins sit behind the top's slice clock gates, whose nets the builder skips, and
the balancing step put 3,000 delay buffers ahead of the top's registers, about 8.7 ns. A run with
the default buffers had the same 8.7 ns. The run was stopped at the first report.

The fix builds the top's tree with ``-no_insertion_delay`` and gives the slice clock gates a
trunk of their own from the clock port (one BUFx12 at the port, one at the middle of the strip's
south edge, one BUFx8 beside each gate), so the slice pins are reached with about three buffer
delays instead of the full tree depth. The register files take their clock through a buffer
each, from the net of the nearest clock gate, because a first try that hung four register files
on one clock-gate net left 40 to 88 um of clock wire on their pins.

The early clocking of the slice pins is measured at the boundary in the full run, and the
figures go in the runs table.

Two other faults showed in the same trial and were mended before the real run:

- Detailed placement failed (DPL-0033, 678 cells off the site grid) after the clamps were moved
  beside the slice pins once global placement had run. The clamps are now placed on legal sites
  and fixed before global placement.
- The flow's constraints left ``scan_mode`` free, which made false paths from it into the pclk
  registers (WNS -3,992 ps at ``apb_pready``, 9,258 endpoints). The flow now holds it at 0 and
  leaves only ``scan_en`` free.
