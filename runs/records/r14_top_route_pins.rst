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

Not judged yet when this record was written: the detailed route of the top with the new
placement.
