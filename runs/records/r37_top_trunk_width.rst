Top, trials of a slice trunk of minimum width
=============================================

Record *Top, routed on the committed slice views, and the router's tail* finds the slice trunk's
rule of twice the width illegal in the deck and the cause of the router's tail. Two trials
rebuilt the top's clock tree stage and global route from the placed database of that run (same
stage hashes up to placement), in a build folder of their own, beside the router.

Trial 1: the trunk rule keeps twice the spacing and the minimum width. Trial 2: as trial 1, with
one more buffer of the trunk's kind halfway between the centre buffer and each branch buffer.

.. list-table::
   :header-rows: 1

   * - Figure (global route)
     - Twice the width (run of record)
     - Trial 1
     - Trial 2
   * - Bare trunk, earliest slice pin against its link registers at FF
     - +46.5 ps
     - +93.4 ps
     - +85.9 ps
   * - Slice pins against link registers after the root delay cells, SS
     - -23.4 to +2.5 ps
     - -78.0 to -51.0 ps
     - -50.6 to -34.7 ps
   * - The same at FF
     - -0.4 to +17.9 ps
     - +1.2 to +11.1 ps
     - -1.6 to +7.5 ps
   * - Setup / hold WNS after the clock repair
     - -0.6 / -38.8 ps
     - -52.5 / -32.5 ps
     - -73.0 / -35.5 ps

The trunk's arrivals on the global route (``func``, SS, from a report script run on each
database): with twice the width the four slice pins are reached at 265.2 to 267.5 ps; in trial 1
at 284.6 to 305.2 ps. The west span from the centre buffer to its branch buffer takes 34.7 ps in
trial 1 against 32.1 ps before, and the east span 52.0 ps against 35.6 ps: the east span, which
crosses the register-file column, is routed longer at the minimum width.

The later trunk makes the root delay cells delay the top's tree more. They are chosen at FF, and
the delay cells slow down more from FF to SS than the trunk's wires do, so the top's link
registers move later than the slices at SS: the boundary's setup falls by 50 ps in trial 1. The
repeaters of trial 2 take 8 ps off the bare trunk and bring the SS spread closer, but the setup
after the clock repair is worse. Neither trial is taken into the flow; the trunk of record still
has the illegal width. What the trunk needs next is its wires on the upper layers above the
register-file column, so that both spans route alike, and a root delay chosen at both corners
(plan, section on the slice trunk).
