Top, routed on the 3:1 outline with the clock repair
====================================================

The database of record *Top, clock repair on the global route* (settings of 387072b) was routed in
detail on twelve threads. The router reached 0 violations after 40 passes (24,606, 4,841, 3,520,
263, 59, then a tail between 30 and 6) in about five hours. An earlier attempt on six threads,
without the clock repair, was stopped after its second pass (18,798 violations) to keep the
machine's memory for this one; two routers of the top at once used 44 of 47 GB.

The timing ECO on the routed database:

.. code-block:: text

   ECO before: setup WNS -11.4 ps, TNS -11.4 ps, hold WNS -16.5 ps, 1 setup and 59 hold endpoints
   ECO after: setup WNS 4.3 ps, TNS 0.0 ps, hold WNS -16.5 ps, 0 setup and 58 hold endpoints

The flow's own figures, on its extraction, leave 58 hold endpoints down to -16.5 ps, which the
flavour swaps could not mend. The final database and GDS were written. The session ended before
the whole sign-off run, the project's own checks, the clock report and the views of this
database could run; none of them is reported here. The stage hashes of the earlier stages did not
match the committed inputs when the results were installed, which was not traced.
