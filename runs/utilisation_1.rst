Partition utilisation: shared tie cells
=======================================

Release 1.1 (a2f6d91) missed the partition utilisation target of the
specification: the targets check read 62.6% (512,423 um2 of cells over
818,041 um2 of free area), against at most 62%. The outline can't grow
inside the 7.0 mm2 cap by the 8,500 um2 that would be needed (the top is
6.985 mm2), so the cell area had to come down by about 5,300 um2.

Cause
-----

A count of the partition's final DEF by master showed 1,320
``sg13g2_tielo`` and 205 ``sg13g2_tiehi`` cells, 11,068 um2 or 2.2% of the
cell area. A script over the database found that every one of them drives a
single pin of an SRAM: each SRAM has 220 inputs tied low (the BIST port and
the unused halves of the write and read ports) and 34 tied high. Synthesis
leaves one tie cell of each kind; the placement stage's design repair then
reports ``Tie cells held too many pins or too much wire: added 1524`` and
gives every pin its own cell, in the band under the SRAMs, where the rows
are most crowded.

Fix
---

After that repair, ``flow/tie_share.tcl`` joins the tied pins of one
instance, sorted along its edge, in runs of at most eight pins (the cell
library's default fanout limit) within 30 um, keeps one tie cell for each
run at the middle of the run and removes the others. A tie cell of eight
SRAM inputs loads about 47 fF, against the library's default limit of
0.3 pF. The kept cells and their nets are marked dont_touch, since the
timing repair of the tree stage gave every pin its own cell again on the
first try (``added 1248``).

Result
------

Partition sign-off of the layout at 2ef92a8, which the release 1.2
candidate keeps (whole run, clean clone), against release 1.1 at a2f6d91.
Between the two, the SRAMs' early-clock buffer moved (run record
"Clock slew at the partitions' early SRAM clock buffer"), post-route timing
moved to sign-off's parasitics (run record
"Timing after routing on sign-off's parasitics") and the port loads grew
(Birch-SAU own checks, section Port loads). The synthesized netlist changed
with the port loads (29,419 cells against 29,500), and the outline, which
is sized from it, is 1.92 um narrower.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 2ef92a8
   * - tie cells
     - 1,525
     - 278 (168 low, 110 high)
   * - placed cells
     - 35,337
     - 34,666
   * - cell area
     - 512,423 um2
     - 504,283 um2
   * - free area (die less SRAMs and keep-outs)
     - 818,041 um2
     - 815,922 um2
   * - utilisation (targets check)
     - 62.6%
     - 61.8%
   * - setup, hold at sign-off
     - +0.235, +0.100 ns
     - +0.273, +0.101 ns
   * - clock skew, largest clock slew at sign-off
     - 0.125 ns, 60 ps
     - 0.153 ns, 66 ps
   * - power at sign-off
     - 52.4 mW
     - 52.1 mW

Sign-off DRC, LVS and the antenna check pass on the new layout. The margin
to the target is 0.2 points, about 1,600 um2 of cells.

Release layout
--------------

The release 1.2 layout (d8dccfd) also bounds the tree's leaf clusters to
100 um (run record "Clock slew at the partitions' early SRAM clock buffer",
section "Release run at 589959c"), which added leaf buffers: 34,562 placed
cells, 505,702 um2, 62.0% of 815,922 um2 (61.98%), at the target with no
margin left. Its partition sign-off read setup +0.341 ns, hold +0.104 ns
and 52.5 mW (clean clone, whole run).

