Top, whole sign-off run on the legal slice trunk
================================================

The final database of record *Top, the legal slice trunk routed in detail* (settings of 9ad36df,
the hold step at -2 ps given on make's command line) went through the whole sign-off command with
``--record``, on eight cores, the machine otherwise running a CI replica
(``signoff run signoff/rsm_top.toml -j 8 --record``, 87 minutes, most of it drc):

.. code-block:: text

   SIGNOFF FAIL rsm_top (not signed off): 24 passed; failed: levels, record; open: drc, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Levels and record failed only on their pending rows, which had nothing left under them: the slice
run on the GDS the top uses says PASS, and the run wrote the top's figures to
``runs/signoff.csv``. The rows went before the next run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result
   * - passed
     - lock, placement, size, design, structure, grid, crossings, equiv, parasitics, corners,
       bench, coverage, lvs (0 shorts, 0 of 47,776 nets open), routing, power (197.1 mW), macros,
       gatesim, exceptions, constrained, sdc, rtl, ir, mutants, goals
   * - slack
     - 63 of 66: removal in ``shift`` at ``u_clk_reset_sync.sync_stage1`` RESETN from rst_n,
       -30.7 ps (SS), -15.3 ps (TT), -7.0 ps (FF); setup +0.7 ps (``iso``, SS), hold +5.5 ps (FF)
   * - electrical
     - 26 pins over 320 ps at SS, worst 593 ps at ``input910/A`` (port buffer of scan_in[11])
   * - clocks
     - 61.4 ps of slew at TT at ``gen_slice[3].u_link.slice_fill_rsp_slot[0]`` CLK, against 60 ps
   * - ir
     - VDD_AON 1.918% (13.43 mV), VSS 1.743% (12.2 mV), VDD_RT 0.846% (5.92 mV), limit 1.92%
   * - drc
     - 232 of the die's 1,160 windows drawn: 646 markers of M4.AUX.3 ('M4 may not bend') and 100
       of M4.S.2 (40 nm spacing); 266,085 markers in 19 rules that stock blocks also break are
       not judged

The figures written to ``runs/signoff.csv`` include setup +0.7 ps, the removal miss of -30.7 ps
as the hold figure, 59,652 timed endpoints and 700,874 um of wire.

DRC markers
-----------

Both rules fail at the macros' M4 supply pins, at the top's register files and in every slice's
SRAM banks. The first markers read with KLayout on the final GDS:

.. code-block:: text

   (297.51, 172.52)  M4 cover   (290.832,172.404;299,172.524)     rsm_top
                     via pad    (297.512,172.416;297.92,172.536)  VIA_VIA45_1_7_58_58
   (126.8, 50.0)     M4 cover   (122.648,49.884;139.272,50.004)   rsm_slice
                     via pad    (126.768,49.896;126.984,50.016)   VIA_via4_5_216_96_2_1_250_58
   (307.62, 46.07)   M4 cover   (291,46.044;307.624,46.164)       rsm_slice
                     M4 wire    (307.66,46.056;312.141,46.08)     rsm_slice

Each supply pin of a macro is 0.096 um tall. The floorplan covers it with one M4 shape 0.120 um
tall, centred on the pin, and the final stage grows the M4 pad of each power via to 0.120 um.
The pads are not centred on the pins: on the final databases every grown pad lies 12 nm above its
cover, all 2,224 at the top and all 1,430 in the slice, so pad and cover make a step of 12 nm at
each end of the pad (M4.AUX.3). The second rule fails where a signal wire on M4 ends in line
with a cover, 36 nm from its end, against 40 nm in the deck.

The slice's own recorded run passed drc on 36 of its 168 windows, none of which held one of
these vias. The mend, not yet made: grow each pad so that it is centred on its pin (an offset on
the via's M4 enclosure in ``flow/common/power_vias.tcl``), and keep the router 40 nm from the
ends of the covers. Both levels' layouts then change, the slice's first.
