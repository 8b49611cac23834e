Top, routed on the committed slice views, and the router's tail
===============================================================

The top's global-routed database of record *Top, on the committed slice views, to global route*
was routed in detail by ``make signoff`` at 870bbb0, on twelve threads (the count is now fixed in
the top's flow and hashed into the route stage only, so the earlier stages were kept). The router
reached 0 violations after 40 passes in 5 h 04 min, with the same count after every pass as the
run of record *Top, routed on the 3:1 outline with the clock repair*:

.. code-block:: text

   24606 4841 3520 263 59 25 25 16 16 16 16 15 15 15 15 15 30 18 7 7 7 7 7 20 6 6 6 6 6 6 9 6 6 6 6 6 6 9 9 0

The first five passes took 42, 55, 40, 31 and 17 minutes; the 35 passes of the tail took about
four minutes each, on two to three cores of the twelve.

The tail's cause
----------------

The router's violation reports after passes 5, 15 and 25 (``5_route_drc.rpt-N``) were read and
binned by type, layer, place and net:

.. code-block:: text

   pass 5:  25 violations: 12 Rect Only M4, 10 Metal Spacing M4, 3 Metal Spacing M3
            sources: clkbuf_slice_east_net 14, VSS 8, clkbuf_slice_west_net 3, clkbuf_slice_trunk_net 3, ...
   pass 15: 15 violations: 9 Rect Only M4, 6 Metal Spacing M4
            sources: clkbuf_slice_east_net 12, VSS 3, clkbuf_slice_trunk_net 3, VDD_AON 1
   pass 25: 20 violations: 7 Recheck M2, 6 Rect Only M4, 3 Metal Spacing M4, 3 Recheck M3, 1 Short M4

Every marker of the tail lies on the slice clock trunk's nets, at y = 126 to 133 um where the
trunk's wires come down to the clock gates on the strip's first row, or beside them. The trunk is
routed with a non-default rule of twice the width and twice the spacing on M2 to M7. A wire of
twice the width on M4 cannot jog (Rect Only) and crowds the rails beside it.

The same rule also breaks the deck. The deck allows no M4 to M7 wire end of an even multiple of
the layer's minimum width (M4.W.3, M5.W.3, M6.W.3, M7.W.3: 48 nm on M4 and M5, 64 nm on M6 and
M7, exactly what twice the width gives), and it requires each via to be exactly as wide as the
wire it lands on (V3.M4.AUX.2 to V6.M7.AUX.2), which a trunk of twice the width cannot meet at any
of its vias. The routed top therefore carries such markers on the trunk. The sign-off run's drc
check is where they will be counted, and it had not run when this record was written.

Timing ECO
----------

The swap ECO gave the same figures as before:

.. code-block:: text

   ECO before: setup WNS -11.4 ps, TNS -11.4 ps, hold WNS -16.5 ps, 1 setup and 59 hold endpoints
   ECO after: setup WNS 4.3 ps, TNS 0.0 ps, hold WNS -16.5 ps, 0 setup and 58 hold endpoints

The hold step then ran on the top for the first time, and stopped at its first endpoint:

.. code-block:: text

   Hold ECO: 99 endpoints below the 5 ps margin
   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'u_slice2/trv_rsp1_ready'

That pin's net runs from a traversal port's VDD_RT buffer to the slice, and the floorplan holds it
dont_touch, because an always-on cell on it would need a clamp of its own. The hold step now
leaves an endpoint on a dont_touch net as it is and names it in its log, and the top's final
stage was started again with that change.

The final stage, run again
--------------------------

With the change, the hold step found 99 endpoints below its 5 ps margin and put delay cells in
front of the four it may touch:

.. code-block:: text

   Hold ECO: HB1xp67_ASAP7_75t_R in front of u_slice0/scan_in[2], hold -4.7 -> 11.7 ps, setup 471.5 ps
   Hold ECO: HB3xp67_ASAP7_75t_R in front of u_slice1/scan_in[2], hold -3.9 -> 11.3 ps, setup 444.3 ps
   Hold ECO: HB4xp67_ASAP7_75t_R in front of u_slice1/scan_in[3], hold -0.6 -> 4.0 ps, setup 471.0 ps
   Hold ECO: HB1xp67_ASAP7_75t_R in front of u_slice1/scan_in[3], hold 4.0 -> 14.9 ps, setup 440.9 ps
   Hold ECO: HB1xp67_ASAP7_75t_R in front of u_refill_unit.return_tag_q[2]$_DFF_P_/D, hold 4.8 -> 17.2 ps, setup 188.9 ps
   Hold ECO: 5 delay cells added

The other 95 are slice traversal pins on dont_touch nets: 76 traversal request pins of u_slice2,
13 of u_slice3, and the six response-ready pins of all four slices. 55 of them are below 0, the
worst -16.5 ps at u_slice2/trv_rsp1_ready, then -11.8 ps at u_slice2/trv_rsp0_ready and -11.4 ps
at u_slice2/trv_req0_entry1[3]. These are paths from the traversal input ports through their
VDD_RT port buffers into the slices, and u_slice2 and u_slice3 are the slices whose clk pins the
clock tree stage left latest at FF against their link registers (+17.9 ps and +17.1 ps, against
-0.4 ps and +8.1 ps for u_slice0 and u_slice1). A later capture clock shortens hold on those
inputs, so the misses follow the trunk's balance at FF. The remedy lies in the trunk or in slower
traversal port buffers (they may be sized, and a delay cell of the VDD_RT rows would need no
clamp), not in the hold step.

The router of the hold step then worked over the whole top, not only near the changed nets as
it had on the stock design: it assigned tracks to every net, and its first pass read 0, 282 and
367 violations at 10, 20 and 30% after about six, nine and twelve minutes. The session's time ran
out before the final stage ended, so no final database, sign-off run or own check of the final
top comes from this run. Why the router does not start from the existing wires here is not yet
found.
