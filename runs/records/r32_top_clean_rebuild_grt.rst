Top, rebuilt to global route from an empty build folder
=======================================================

With the slice rebuilt (record *Slice, rebuilt from an empty build folder*), the top was built
again from synthesis on that slice's views with ``make top-route SLICE_ABSTRACT_STAGE=final`` at
0ded40d, whose top flow up to detailed route equals that of 387072b. Synthesis to the repaired
global route took 55 minutes on six threads. Global route ends with no overflow on any layer
(M2 28.8%, M4 26.9% and M6 21.8% used). The clock repair step:

.. code-block:: text

   Clock ECO before round 1: 1619 clock nets, 158 pins above their bound on 33 nets, worst 314.2 ps, register files 127.3 ps at SS
   Clock ECO after: 1629 clock nets, 1 pins above their bound on 1 nets, worst 117.8 ps, register files 48.0 ps at SS
   Clock ECO: 2 port registers moved to nearer leaves, 0 of them moved back, mean 506.5 ps, largest offset 51.6 ps at SS
   Before detailed route, repaired: setup WNS 11.2 ps, hold WNS 5.0 ps

These are the figures of record *Top, clock repair on the global route*, to the tenth of a
picosecond, so the top's flow also repeats exactly at its pinned thread counts. The stage
hashes of synthesis to global route, computed by hand from the committed inputs, equal the ones
the build wrote. The mismatch noted in record *Top, routed on the 3:1 outline with the clock
repair* came from results installed from a trial folder whose slice views were written at
another time; it does not occur in a build from an empty folder.

Detailed routing started on twelve threads after this. It takes about five hours, so it did not
end in this run and is not reported here. Global route and the clock repair are now a stage of
their own (``make top-grt``), so that a stopped detailed route starts again from this database.
