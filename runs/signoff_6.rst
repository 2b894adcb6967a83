Sign-off of the release 1.3 candidate
=====================================

The changes for release 1.3 were signed off in a working build whose
layouts ``make`` had built from the files committed at d63b039: a whole
sign-off run of the partition and then of the top, each with
``--record``, which wrote ``runs/signoff.csv`` (committed as 6ae17cb), and
then every own check on those layouts. A clean clone at 6ae17cb then ran
the release target, below. Both levels ended in ``SIGNOFF
PASS``, and every own check passed but the port loads check, which missed
three input edges at the fast corner. The release bars were not applied in
these runs, since sign-off writes no record under them.

::

  SIGNOFF PASS sau_part: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS birch_sau: 31 passed; not applicable: frozen, rebuilt, record
  PASS  faults       3 of 3 items passed, 66 s
  ok    func slow clock slew: 0 of 29557 clock pins over the limit (top 0.15 ns, partition 0.15 ns), worst 0.138 ns
  ok    partition utilisation 62.5% (513952 um2 of cells over 822722 um2 less 6 SRAMs and 7 keep-outs), 62% within 0.5 point
  ok    static drop 0.586% with sources at the strap ends, at most 1.00%
  ok    top strap-end drop 0.586% and the partition own drop 0.114% add up to 0.700%, at most 2%
  ok    SRAM seams: 85 rules of 14 tables, 24 SRAMs in 14 clips, 0 markers
  MISS  input edges: load_kind at least 0.039 ns at fast (u_part2/load_kind[0]), include 0.044 ns (sg13g2_buf_1)
  MISS  input edges: load_valid at least 0.032 ns at fast (u_part0/load_valid), include 0.037 ns (sg13g2_buf_1)
  MISS  input edges: op_window at least 0.045 ns at fast (u_part2/op_window[0]), include 0.048 ns (sg13g2_buf_1)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - candidate
   * - partition setup, hold (ns)
     - +0.341, +0.104
     - +0.244, +0.089
   * - partition outline (um)
     - 1,284.00 x 1,103.76
     - 1,294.56 x 1,099.98
   * - partition cells (um2), utilisation
     - 505,702, 62.0%
     - 513,952, 62.5%
   * - partition power (mW), of it the clock network
     - 52.5, 6.6
     - 53.7, 7.5
   * - top setup, hold (ns)
     - +0.296, +0.111
     - +0.505, +0.098
   * - slot power (mW)
     - 232.5
     - 238.1
   * - die (um), area
     - 3,138.72 x 2,222.64, 6.976 mm2
     - 3,159.84 x 2,215.08, 6.999 mm2
   * - flat setup, hold (ns)
     - +0.296, +0.102
     - +0.243, +0.052
   * - worst clock pin, slow (ns)
     - 0.139
     - 0.138
   * - static drop at the strap ends, top (%)
     - 0.467
     - 0.586
   * - SRAM seam markers, merged GDS
     - 32 NW.b, 8,272 M2.b
     - 0
   * - worst data edge at a partition pin, slow (ns)
     - 1.188
     - 0.380

The partition's clock network draws 0.9 mW more than in release 1.2, from
the trunk buffers every 300 um (885 tree buffers against 776), and the top's
repairs, which leave out the two weakest drives, placed the top at 60.4%.

Port loads
----------

The partition's include was measured on a top built before the one signed
off here, and takes 30% off each group's fastest edge at the fast corner.
The signed-off top gave three groups a sharper edge than that, up to 13%
below the model, since the fast edges of two successive tops differed by up
to 40% on one group (``load_kind``, 0.064 and 0.039 ns). The slow edges all
stayed under 0.380 ns against the models' 0.6 ns. An include regenerated
from this top, with its worse figures kept, gave a partition of 63.4%
utilisation and 0.008 ns of setup slack at the flow's final stage, so it
was not taken. The miss stays open.

Clean clone
-----------

A clean clone at 6ae17cb then ran ``make signoff SIGNOFF_ARGS=--release``
with an empty build folder. It built the same final DEFs of both levels as
the working build, byte for byte, and ended in ``SIGNOFF PASS`` at both
levels with the release bars. The record check compared every figure with
``runs/signoff.csv`` and passed. The own checks gave the same results as in
the working build, with the same three misses of the port loads check, so
``make signoff`` exited with an error after them.

::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS sau_part: 30 passed; not applicable: lock, frozen, rebuilt, levels
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS birch_sau: 31 passed; not applicable: lock, frozen, rebuilt
  MISS  input edges: load_kind at least 0.039 ns at fast (u_part2/load_kind[0]), include 0.044 ns (sg13g2_buf_1)

The clone stood outside the folder that holds the lock of the testbench and
the limits, so its lock check had nothing to compare. The working build's
runs compared them and passed (3 of 3 items).

Release run
-----------

A second clean clone, at 2c23f56, which changes only the reason of the
port loads row in ``signoff/pending``, stood beside the lock of the
testbench and limits and ran ``make signoff SIGNOFF_ARGS=--release`` with
an empty build folder, then ``make handoff`` in the same folder, with no
other make in it. Its final DEFs of both levels were the same, byte for
byte, as those of the working build above, so every figure of this record
holds for the release.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS sau_part: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS birch_sau: 32 passed; not applicable: frozen, rebuilt
  MISS  input edges: load_kind at least 0.039 ns at fast (u_part2/load_kind[0]), include 0.044 ns (sg13g2_buf_1)
  MISS  input edges: load_valid at least 0.032 ns at fast (u_part0/load_valid), include 0.037 ns (sg13g2_buf_1)
  MISS  input edges: op_window at least 0.045 ns at fast (u_part2/op_window[0]), include 0.048 ns (sg13g2_buf_1)
  ok    31 antenna rules, 0 items in all, 0 rules with items
  ok    SRAM seams: 85 rules of 14 tables, 24 SRAMs in 14 clips, 0 markers

The own checks ended with an error on the three misses of the port loads
check alone, so ``make signoff`` exited with an error, and ``make
handoff`` then passed its 92 checks. The set's clock report gives ``clk`` a
mean arrival of 2.894 ns at slow over the 18,331 flops of the slot, from
2.603 to 3.265 ns.

Not run
-------

The layout pictures were drawn from the working build, whose layouts are
the same as the release's.
