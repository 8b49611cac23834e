Slice, clock tree and hold
==========================

The first clock tree of the slice was built on the placed slice with stitched scan chains and
the SRAM clock pins hung on the nearest register's leaf net. Repair after the tree stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 8052 endpoints with hold violations.
       final |       0 |    8402 |            0 |    +6.7% | -55.305 | -7377.907 | g_bank[1].u_bank.u_macro/wd_in[15]
   [INFO RSZ-0032] Inserted 8402 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Before repair, hold at the fast corner (no margin) failed on 3,833 endpoints: 3,047 chain links
(scan inputs, worst -54.5 ps), 148 SRAM inputs (worst -70.3 ps) and 638 functional inputs (worst
-30.7 ps). The paths showed two causes.

- The tree builder puts the clock gates on one tree and the ungated registers on another, and
  balances them with a chain of five delay buffers (85 ps at FF) at the register tree's root. The
  ungated registers then sit at 190 to 231 ps and the gated ones at 157 to 173 ps. A chain stitched
  by location links neighbours on both kinds, so a gated flop often feeds an ungated one 60 ps
  later.
- An SRAM hung on a register leaf is clocked with the ungated registers (234 ps), while its
  command flops sit behind clock gates (173 ps). With its 50 ps hold, each input needed 70 ps of
  delay.

The fixes, all in the hooks of the clock tree stage:

- The SRAM clock pins join the net of the nearest clock gate instead, so the SRAM is clocked one
  gate and a few buffers ahead of its command flops. This alone removed the SRAM inputs from the
  worst hold paths (-70.3 to above -30 ps in a probe on the same tree).
- The chains are reordered after the tree: each keeps its flops and takes them in falling bins of
  15 ps of fast-corner arrival. In a probe on the same tree the worst hold went from -61.2 to
  -29.5 ps, and the worst path was then a functional one.
- Buffers come off the root delay chain until the ungated registers' mean arrival meets the gated
  ones' (178.8 and 192.2 ps before, one buffer of 18.4 ps removed). ``-delay_buffer_derate 0.3``
  was tried first and changed nothing: the same 27 delay buffers were inserted.
- The hold margin after the tree is 8 ps instead of 20, and the ``HB*xp67`` delay cells are freed
  for repair.

With these changes (commit fbf0223) the tree and repair completed:

.. code-block:: text

   Mean register clock arrival at the fast corner: gated 175.0 ps, ungated 182.5 ps, 4 delay buffers on the root chain
     chain  3:  1826 flops in 3 arrival bins from 151.4 to 192.0 ps
   [INFO RSZ-0046] Found 4462 endpoints with hold violations.
       final |       1 |    4267 |            0 |    +4.6% |   8.008 |   0.000 | u_spill.spill_data[80]$_SDFFE_PN0P_/D
   worst slack min 7.93

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree and repair
   * - Standard cells (taps apart)
     - 41,164
     - 47,101
   * - Buffers, area
     - 6,695, 462 um2
     - 12,632, 1,458 um2
   * - Utilization (core less macros and halos)
     - 54.4%
     - 63.2%
   * - Setup WNS at SS
     - +11.3 ps
     - 0 ps
   * - Hold WNS at FF
     - not judged
     - +7.9 ps

The utilization misses the specification's 56%. Two causes showed in the cell counts: the tree
builder, left to choose, used BUFx24 for all 1,148 clock buffers (0.44 um2 each, 500 um2 in all),
and repair put an ``HB4xp67`` on 4,266 endpoints. A trial on the same placement with BUFx4 to
BUFx12 clock buffers, a 5 ps margin and 5 ps arrival bins reached 59.1% with 2,182 hold buffers.
Those settings are now the slice's. The rest of the gap comes from the second replay read port
(+2.9 points at placement), so the next slice run also takes a 2.6% larger outline
(126.468 x 126.9 um). Global routing of this run had no overflow (M2 56%, M3 57% of the
derated tracks).
