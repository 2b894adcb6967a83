Birch-SAU release 1.0
=====================

Release 1.0 is the Birch-SAU slot on its outline of 3,146.40 x 2,222.64 um
(6.993 mm2, 1.42 to 1): the RTL frozen at commit 804879d, the partition and
the top routed from it, and the hand-off set that ``make handoff`` makes
from their layouts. Both levels were signed off with the release bars by
one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone at commit
60dffde (run record ``signoff_3``). Later commits change only documents
and run records.

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - state
     - record
   * - RTL
     - frozen at commit 804879d, 100% line and branch coverage at both
       levels on the twelve bench runs
     - run records ``verification_1``, ``verification_2``
   * - partition ``sau_part``
     - ``SIGNOFF PASS`` with the release bars; 1,287.84 x 1,103.76 um,
       utilisation 61.1%, setup +0.312 ns at the slow corner, hold
       +0.037 ns at the fast corner
     - run record ``signoff_3``
   * - top ``birch_sau``
     - ``SIGNOFF PASS`` with the release bars, three planted faults caught;
       setup +0.542 ns, hold +0.069 ns
     - run record ``signoff_3``
   * - flat timing across both levels
     - func and shift, slow and fast, with the partition budgets unchanged
       since the partition's sign-off: setup +0.313 ns, hold +0.037 ns,
       every boundary path inside both shares
     - run record ``signoff_3``, Birch-SAU partition budgets
   * - own checks
     - all pass: scan shift, four-state reset, partition boundary, flat
       timing, targets, antennas
     - run record ``signoff_3``, Birch-SAU own checks
   * - hand-off set
     - GDS, abstracts, timing views at three corners, routed netlists,
       parasitics at three corners and plain constraints for each mode of
       both levels, the partition budgets, the south-edge pin order and the
       integration figures, with checksums
     - Birch-SAU integration notes, section Hand-off views

Known limits
------------

- The top's cell count is 48% over its estimate, mostly in the four bank
  queues, which must take eight updates in one cycle.
- Seven of the sign-off command's mutants survive, three at the top and four
  in the partition. Two of the partition's are caught by the partition
  boundary checker, which sign-off's bench cannot hold because it reaches
  inside the design.
- The partition's data outputs have no reset and are unknown until the
  first result or clear (Birch-SAU interface, section Outputs between
  transfers).
- The timing views are written with the router's own extraction, not with
  sign-off's parasitics. The set's constraints name one reference register
  for all corners, where sign-off chooses one at each corner, which moves a
  slack by a few picoseconds.
- The south-edge pin positions follow the Birch-SAU interface, section
  South-edge pin order. That order is the one the plan assumed; the core's
  own interface definition was not available to compare with.

Open items
----------

None of the specification's targets is open. The flat timing's share items
split the functional mode only; shift mode is judged as a whole.
