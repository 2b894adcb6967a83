Birch-SAU release 1.0
=====================

Release 1.0 is the Birch-SAU slot as signed off on its current outline of
3,245.28 x 2,156.76 um (6.999 mm2): the RTL frozen at commit 804879d, the
partition and the top routed from it, and the hand-off set that ``make
handoff`` makes from their layouts.

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - state
     - record
   * - RTL
     - frozen at commit 804879d, 100% line and branch coverage at both
       levels
     - run record ``verification_1``
   * - partition ``sau_part``
     - whole sign-off ended in ``SIGNOFF PASS`` on the layout of flow commit
       6fc3de6; setup +0.205 ns at the slow corner, hold +0.079 ns at the
       fast corner
     - run record ``sau_part_signoff_1``
   * - top ``birch_sau``
     - whole sign-off ended in ``SIGNOFF PASS`` at commit b185f0a, with the
       three planted faults caught; setup +0.162 ns, hold +0.091 ns
     - run record ``birch_sau_signoff_2``, run 4
   * - own checks
     - pass on the signed-off layouts except the partition utilisation; the
       aspect item, added since, misses as well
     - run record ``own_checks_1``, Birch-SAU own checks
   * - hand-off set
     - GDS, abstracts, timing views at three corners, routed netlists,
       parasitics and resolved constraints of both levels, the partition
       budgets, the south-edge pin order and the integration figures, with
       checksums
     - Birch-SAU integration notes, section Hand-off views

Known limits
------------

- The partition's cells fill 67.0% of its free area after routing, against
  the specification's 62%. Meeting it would need a partition about 1,436 um
  wide and a die of about 7.26 mm2, over the 7.0 mm2 limit.
- The outline's aspect is 1.50:1, against about 1.4:1.
- The top's cell count is 48% over its estimate, mostly in the four bank
  queues.
- Seven of the sign-off command's mutants survive, three at the top and four
  in the partition.
- The timing views are written with the router's own extraction, not with
  sign-off's parasitics. The set's constraints name one reference register
  for all corners, where sign-off chooses one at each corner, which moves a
  slack by a few picoseconds.

Open items
----------

- The floorplan is being reworked on a new outline, to meet the partition
  utilisation and the aspect. Both levels must then be routed and signed off
  again, and the hand-off set and the figures of the Birch-SAU integration
  notes made anew from the new layouts.
