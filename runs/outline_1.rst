Outline at 1.4 to 1 and 62 %
============================

The outline signed off in run record "Top sign-off, second whole run"
missed two targets: the partition held its routed cells at 67.0 %
(504,953 um2 over 753,218 um2), and the die was 3,245.28 x 2,156.76 um,
1.50 to 1. At 62 % the partitions need 4 x 1,433,000 um2, which leaves the
top about 1.27 mm2 of the 7.0 mm2 for its 703,600 um2 of routed cells.
Three attempts were made, each judged at global route on both levels and
the last carried to GDS.

Attempt 1: partition area
-------------------------

The routed partition of run sau_part_route_4 by class (``flow/area_classes.py``
on its final DEF):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - share
   * - logic
     - 25,715
     - 247,662
     - 49.0 %
   * - flops with scan
     - 3,206
     - 203,890
     - 40.4 %
   * - setup buffers from timing-driven placement
     - 2,635
     - 18,868
     - 3.7 %
   * - clock tree
     - 650
     - 11,630
     - 2.3 %
   * - tie cells
     - 1,525
     - 11,068
     - 2.2 %
   * - hold buffers
     - 444
     - 4,681
     - 0.9 %
   * - other repair, port buffers and clock gates
     - 735
     - 9,154
     - 1.8 %

Synthesis without kept registers drops only 2 flops of 3,206, and logic
above its smallest drive is 1,918 um2, so the flops and logic hold no
recoverable area. Two recoveries were tried and dropped:

- Placement that leaves the netlist alone (``-keep_resize_below_overflow 0``)
  saved 2,300 um2 in the partition (502,560 against 504,870 um2 at global
  route), since the tree's repair then added 858 buffers of its own. In the
  top the same setting cost 39,000 um2 and raised the global-route overflow
  from 950 to 25,069 tracks.
- Most tie cells drive one unused BIST or mask pin of an SRAM each. A
  script that shared one tie among up to eight neighbouring pins removed
  1,248 of them after placement, but the repair in the clock-tree stage
  split them again (RSZ-9912, 1,248 added), so the area came back.

What was kept is the sizing. The partition width now follows from the
synthesized cells with scan (458,896 um2 as ``flow/part_outline.tcl``
counts them), the measured growth to routed cells (504,953 over 458,896,
1.100, plus one point for the spread between runs), the 62 % target, the
six SRAMs and the keep-outs. The keep-outs were narrowed from 20 to 10 um
west of the SRAM column and from 5 to 3 um along the SRAM pin edges
(41,043 to about 23,000 um2); both partitions built with them routed with
0 violations.

Attempt 2: the spine, at 1.42 to 1 with the strip
-------------------------------------------------

Partitions of 1,363.68 x 1,043.28 um (bands of 71.2 um), a strip of 120 um,
channels of 5 um and the rest of 7.0 mm2 for the spine (411.84 um) gave a
die of 3,149.28 x 2,222.64 um, 1.42 to 1. The partition routed at 61.6 %.
The top overflowed at global route by 27,758 tracks, 25,900 of them
vertical in the spine between y = 400 and 1,400 um, where the buses from
the strip and the merge reach the partitions' pins. The partitions' pins
were then packed to every second Metal3 track and moved to 20 um from the
corner that faces the die centre, which shortens those vertical runs: the
overflow fell to 17,028 tracks, but 5,100 of them were now horizontal in
the strip, and setup at global route was -0.427 ns (merge to bank queue),
beyond the stage's limit of -0.15 ns. The strip and the spine share the
area that the partitions leave, so neither can grow without the other
shrinking.

Attempt 3: no strip
-------------------

The strip spans the whole die but holds only 223,000 um2 of cells, and its
logic talks to the spine alone. Without it, the partitions stand one row
above the south edge, and the spine runs the full height, taking the
interface logic at its south end. Every south-edge pin then lies under the
spine, at fixed pitches of 1.17 um (west), 0.96 um (bundle) and 1.86 um
(east), as the Birch-SAU interface, section South-edge pin order, now gives
them. For 1.42 to 1 the partitions are taller (1,289.28 x 1,103.76 um,
bands of 91.1 um), and the spine is 560.64 um wide, a third wider than in
attempt 2.

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off outline
     - attempt 2
     - attempt 3
   * - die
     - 3,245.28 x 2,156.76 um
     - 3,149.28 x 2,222.64 um
     - 3,149.28 x 2,222.64 um
   * - die area, aspect
     - 6.999 mm2, 1.50
     - 7.000 mm2, 1.42
     - 7.000 mm2, 1.42
   * - partition
     - 1,374.72 x 997.92 um
     - 1,363.68 x 1,043.28 um
     - 1,289.28 x 1,103.76 um
   * - partition utilisation, routed
     - 67.0 %
     - 61.6 %
     - 61.5 %
   * - spine
     - 455.84 um, channels 20 um
     - 411.84 um, channels 5 um
     - 560.64 um, channels 5 um
   * - top global-route overflow
     - 950 tracks
     - 17,028 tracks
     - 58 tracks
   * - top setup, hold at global route (slow, fast)
     - +0.632, +0.084 ns
     - -0.427, +0.026 ns
     - +0.615, +0.100 ns
   * - top after routing (setup slow, hold fast)
     - +0.162, +0.091 ns (sign-off)
     - not routed
     - +0.788, +0.069 ns, 0 violations

Attempt 3 meets both targets and is the one carried to sign-off. The
partition routed with 0 violations at setup +0.363 ns and hold +0.094 ns
(fast), and the top with 0 violations.

The bank queues' eight write ports were not changed. The specification's
rate of eight updates a cycle comes from pulse-parallel bundles, but a
bundle whose eight lanes aim at eight pixels of one bank must still be
admitted into empty queues in one cycle, since the lane pipeline never
stalls and the latency is fixed, so a queue must take eight entries in one
cycle.

Figures come from the layout flow's own reports (``groute`` and ``final``
lines of the stage logs) and from ``checks/targets.py``. Sign-off's figures
for the new outline are in run record
"Sign-off of the new outline and release 1.0".
