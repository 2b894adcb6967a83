Sign-off of the new outline and release 1.0
===========================================

``make signoff SIGNOFF_ARGS=--release`` was run once end to end in a clean
clone at commit 60dffde, with an empty build folder. It synthesized both
levels, laid them out to GDS, ran the whole sign-off of the partition and
then of the top with the release bars, and then the own checks, and
exited 0 after 46 minutes (2,779 s). A first
attempt at commit 8380f6c stopped in the top's clock tree stage, because
the top's floorplan did not wait for the partition's fast and typical
views (STA-1000: ``sau_part_fast.lib`` can't be read); the partition's
sign-off had already passed there. The dependency was added (commit
10da060) and the run was started again from a new clone.

::

  SIGNOFF PASS sau_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS birch_sau: 32 passed; not applicable: frozen, rebuilt
  PASS  faults       3 of 3 items passed, 67 s
  PASS  record       20 of 20 items passed, 0 s

Both final DEFs are byte for byte those of the outline's working build,
which shows that the flow repeats at its fixed thread count. No violation
was left after routing at either level, so no ECO stage was run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sau_part``
     - ``birch_sau``
   * - die
     - 1,287.84 x 1,103.76 um
     - 3,146.40 x 2,222.64 um, 6.993 mm2, 1.42 : 1
   * - synthesized cells, placed cells
     - 29,604, 34,397
     - 35,785, 43,107
   * - cell area
     - 500,959 um2 (61.1 % of the free area)
     - 709,610 um2
   * - setup slack, slow corner
     - +0.312 ns
     - +0.542 ns
   * - hold slack, fast corner
     - +0.037 ns
     - +0.069 ns
   * - static IR drop
     - 0.067 %
     - 0.051 %
   * - power at the workload
     - 25.6 mW
     - 123.5 mW, partitions included
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
   * - mutants caught, all and control
     - 30 of 30, 16 of 20
     - 29 of 30, 18 of 20

The figures of ``runs/signoff.csv`` were read beforehand from partial runs
of both levels on the same layouts (``--only`` placement, power, slack,
routing and others), the top's power as its own plus its four partitions';
the record check found all 20 within 2 %.

Own checks
----------

The own checks ran in the same ``make signoff``, on sign-off's netlists and
parasitics:

- Scan shift: 4 chains (4,074 edges) and 21 chains (6,949 edges), 0 misses.
- Four-state reset: every control output known after reset, on the RTL and
  the synthesized netlists of both levels.
- Partition boundary: all twelve bench runs pass with the checker.
- Flat timing across both levels, func and shift, slow and fast: setup
  +0.313 ns (func, slow), hold +0.037 ns (func and shift, fast); across
  partition edges +0.839 ns setup and +0.186 ns hold; every boundary path of
  every instance inside both shares; all 8,784 SRAM signal pins timed.
- Targets: 0 misses. Aspect 1.42, die 6.993 mm2, partition utilisation
  61.1 %, channels 7.56 um, TopMetal2 spacing, IR drop 0.051 % and
  0.067 % (0.118 % together).
- Antennas on the merged GDS with the kit's deck made strict: 0 items in
  31 rules.

The fresh-clone CI run (``.ci/run`` with an empty HOME) at commit 8380f6c
passed 21 of 21 steps in 19.5 minutes, beside this run.

``make handoff`` then ran in the same clone (exit 0, 81 items ``ok``, five
minutes) and made the hand-off set from which the Birch-SAU integration
notes take their figures.
