Top, placement, clock tree and a global route that did not converge
===================================================================

The top was run with the slice views written from the slice after its clock tree, at the
settings of commit dd29796 (its global placement at those of 8ead05e, whose constraints gave
``scan_en`` an input delay of 0 without the 5 ns bound). Placement repair met setup:

.. code-block:: text

   repair_timing -repair_tns 100 -setup -verbose
       final |       4 |      76 |        2 |      3 |     3 |    +0.0% |    0.129 |   -25490.0 |        0.0 |      0 | engine_drained$_SDFF_PN0_/D

The clock tree fed the four slice clock gates from the port trunk (110 to 239 um from the
port) and the register files through their own buffers (6 to 35 um from the nearest clock
gate). At SS the slice pins were reached at about 214 ps, against up to 541 ps at the top's
registers:

.. code-block:: text

    540.95 source latency gen_slice[2].u_link.slice_fill_rsp_data[192]$_DFFE_PP_/CLK ^
   -213.50 target latency u_slice2/clk ^

After the chains were reordered by arrival, repair met setup (+0.5 ps) and hold (+1.2 ps
against a 5 ps margin) with 1,647 hold buffers.

Global routing did not converge. FastRoute ran 30 extra iterations, removed the non-default
rule from a clock net, ran 30 more, removed it from another, and was still iterating after
2 h 25 min, when the run was stopped. No congestion report was written. The strip holds the
clamps and input registers of 1,160 slice outputs, the 256-bit merged buses, the AXI logic and
eight register files in 49.68 um, and its M5 to M8 power stacks take about a quarter of each
layer's tracks (``GRT-0053``: M2 to M5 derated by 25 to 28%, M6 and M7 by 32%). A second global
route on the same database, with ``-allow_congestion`` and 5 extra iterations a round, kept
removing the rule from clock nets (12 of them) and had not finished after 15 minutes either,
so no overflow map exists yet. Mapping the overflow, with the congestion report of a bounded
run, is the next step before the strip or its grid is changed.
