Top, detailed route stopped at the register-file pins
=====================================================

The top with the 64.8 µm strip and sized port buffers (222fccc, slice views from the slice after
its clock tree) routed globally without overflow and was repaired after the global route to
-5.4 ps setup (two endpoints at ``u_slice2/trv_req0_valid``) with its hold margin met. The
detailed route stopped 30 minutes in, at 60% of its first pass with 14,093 violations:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_refill_unit.gen_macro\[1\].u_sram.read_data\[39\]
     in worker of routeBox ( 219450 159600 ) ( 223440 163590 ).
   Failed to find a path between pin u_refill_unit.gen_macro\[1\].u_sram.u_macro/rdata_out[39] ...

Ten nets failed, all at pins of register files, and every register-file pin had drawn a warning
in pin access:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term
     u_write_queue.gen_macro\[0\].u_sram.u_macro/wmask_in[9]

The register file's pins are 24 nm squares on M4, 0.108 µm above its lower edge at a 0.096 µm
pitch, and the M4 tracks lie at 0.012 µm plus multiples of 0.048 µm. The macros were centred in
the strip on the row grid, at y = 156.06 µm, which puts every pin 12 nm off its track. The
slice's banks happen to sit on tracks (y = 19.44 and 65.472 µm) and routed clean.

Fix
---

The register files' lower edge is now snapped to 2.16 µm, a multiple of both the row height and
the M4 pitch, which puts every pin on an M4 track (y = 155.52 µm).

Second detailed route
---------------------

With the pins on track (ac303b4), pin access drew no warning and the route ran through its passes,
six threads beside the slice's sign-off:

================ ====== ====== ====== ===== ===== ===== ===== ===== ===== =====
Pass             0      1      2      3     4     5     6     7     8     9, 10
================ ====== ====== ====== ===== ===== ===== ===== ===== ===== =====
violations after 14,504 2,058  1,294  179   110   90    90    60    60    56
================ ====== ====== ====== ===== ===== ===== ===== ===== ===== =====

After 3 h 30 min it was in its eleventh pass with 56 left, every one a short on M3 between a
supply and a traversal net at the upper edge of the port-buffer band:

.. code-block:: text

   violation type: Short
     srcs: net:VDD_RT net:req_entry0\[440\]
     bbox = (88.8120, 2.9530) - (88.8300, 2.9870) on Layer M3

The band's rails reach the VDD_RT straps on M9 through stacks of vias (``add_pdn_connect -layers
{M2 M9}``) under every 2 um strap, so a third of the band's width has supply metal on M3 to M8 at
each rail. A traversal net climbs on M3 from its buffer in the band to the slice pin 2 um above,
and under a strap it has no free track. The band's stacks now take two cut columns a strap
(``-max_columns 2``). Built on the same floorplan, the band's M3 supply shapes under y = 3.4 µm
shrink from 2,966 µm of total width (widest 1.98 µm) to 223 µm (widest 0.15 µm), with the same
1,504 stacks. The route has not been run with it.

The route had not ended when this session closed, so the top has no final database, GDS or
sign-off run. The top's clock tree was also built with the scan reorder fault of record *Slice,
second routed run and sign-off*, so it is rerun from its clock tree in any case.
