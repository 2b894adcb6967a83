Top sign-off
============

The routed top (``build/birch_sau/layout/final.def`` and the merged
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

The first places lie in the south strip, near the centre of the south edge.
The cause has not been diagnosed. The merge of the top's DEF with the cell,
SRAM and partition GDS is the first suspect, since the partition's own LVS on
its merged GDS passed. The item is listed in ``signoff/pending``.
