Top sign-off
============

The routed top (``build/birch_sau/layout/routed.def``, which the configuration
names, and the merged
``build/birch_sau/final/birch_sau.gds``, flow commit 94d3955) went through the
whole sign-off with ``--record``. Every check passed except ``lvs``, and the
verdict was ``SIGNOFF FAIL``. The partition's own whole run had passed before,
so ``levels`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack
     - +0.162 ns
   * - hold slack
     - +0.091 ns
   * - IR drop
     - 0.062%
   * - die area
     - 6,999,290 um2
   * - power
     - 121.4 mW

The miss::

    lvs devices: 38840 devices or device layers are drawn outside the
    netlist's cells: diffusion or poly over a cell at (1620.48, 11.27), ...

The markers are the fill cells. The top's configuration reads the routed DEF,
which the flow writes before fill, so sign-off's database holds 43,256 cells,
while the GDS is streamed from the final DEF with its 66,140 fill cells. Every
fill cell carries active area and poly, and wherever these overlap a neighbour
in the database they count as devices outside the netlist's cells. The
partition passed because its configuration reads the final DEF. An ``lvs``
run alone on a scratch copy of the top's configuration that names
``final.def`` passed 10 of 10 items, with ``sau_part`` taken as a black box
that its own run signed off::

    PASS  lvs          10 of 10 items passed, 476 s

The item stays in ``signoff/pending`` until the top's configuration names
the final DEF and a whole run on it passes.

Not run: flat timing across the levels, and the stricter antenna deck of the
closing notes on the merged GDS.
