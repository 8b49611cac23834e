Slice, IR at each slice's bump offset
====================================

The slice's sign-off configuration takes its supply sources at ``u_slice2``'s offset under the
top's bump array. The other three offsets were run through the same checks on the same routed
slice (settings of a912598), each with ``signoff run --only power,ir`` on a copy of
``signoff/rsm_slice.toml`` that names that slice's sources from ``make bumps``
(``build/bumps/rsm_slice.u_sliceN.bumps.toml``). The first attempt read bump files left from the
square outline, whose sources lay above the reshaped slice, and failed:

.. code-block:: text

   error drop/VDD: power.sources: ['M8', 6.24, 125.08] lies on no wire of VDD

They were written again by ``make bumps`` and the three runs repeated. Power is 32.61 mW on the
full-rate push window at each offset.

============ ================================= ================================= ==========
Offset       VDD                               VSS                               Run
============ ================================= ================================= ==========
u_slice0     0.292% (2.05 mV) at hold7306      0.317% (2.22 mV) at clkbuf_sram_2 power, ir
u_slice1     0.292% (2.04 mV) at hold7306      0.317% (2.22 mV) at clkbuf_sram_2 power, ir
u_slice2     0.292% (2.04 mV) at hold7306      0.316% (2.21 mV) at clkbuf_sram_2 whole sign-off
u_slice3     0.292% (2.05 mV) at hold7306      0.316% (2.21 mV) at clkbuf_sram_2 power, ir
============ ================================= ================================= ==========

The limit is 0.48% at this level. The four offsets lie within 0.01 mV of each other, as the PSM
estimates had shown, and the worst drop is at the same cells at each. Only power and ir were run
at the three other offsets.
