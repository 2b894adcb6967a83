Throughput goals at the specification's figures
===============================================

The top's limits judge the throughput at the figures of the Birch-SAU
requirements, section Function: eight updates per cycle on pulse-parallel
bundles (``parallel_updates_per_lane`` at least 1.0, with eight lanes) and
four per cycle when the updates spread over the banks
(``bench_spread_updates_per_cycle`` at least 4.0). Both configurations that
include the top's limits judge them: ``birch_sau`` and the metal-only
change's ``birch_sau-eco``. The limits file came in at d93bb07; nothing else
in it changed, and no RTL, constraint, flow or layout changed with it.

Runs of the goals
-----------------

Both runs at d93bb07, in the working build, started 19:56 UTC on
2026-12-26, side by side on four cores each. The bench check runs the
testbench on the RTL (``birch_sau``) and on the change's patched copy
(``birch_sau-eco``, after ``make eco-src``); the goals check judges the
figures that it measures.

1. ``signoff run signoff/birch_sau.toml --only lock,bench,goals --out
   build/signoff-goals/birch_sau``::

       PASS  lock         3 of 3 items passed, 0 s
       PASS  bench        16 of 16 items passed, 94 s
       ERROR goals        3 of 4 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...
       figures: bench_lanes=8 bench_parallel_updates_per_cycle=8
           bench_latency_cycles=38 bench_spread_updates_per_cycle=4
           parallel_updates_per_lane=1

   Goal items in ``report.json``: ``parallel_updates_per_lane`` pass,
   "1 (at least 1)"; ``bench_spread_updates_per_cycle`` pass, "4 (at least
   4)"; ``bench_latency_cycles`` pass, "38 (at most 40)".

2. ``signoff run signoff/birch_sau-eco.toml --only lock,bench,goals --out
   build/signoff-goals/birch_sau-eco``::

       PASS  lock         2 of 2 items passed, 0 s
       PASS  bench        16 of 16 items passed, 202 s
       ERROR goals        3 of 4 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...
       figures: bench_lanes=8 bench_parallel_updates_per_cycle=8
           bench_latency_cycles=38 bench_spread_updates_per_cycle=4
           parallel_updates_per_lane=1

   The same three goal items pass with the same figures.

Each verdict is ``SIGNOFF FAIL``, on the goals check alone: the fourth goal,
``die_area_um2``, is measured by the placement check, which these runs left
out, and a goal without its figure is an error, not a pass. The throughput
goals themselves pass in both configurations. The whole runs below judge
every goal with its figure.

Whole runs
----------

A clean clone at d93bb07, placed beside the lock of the testbench and
limits, ran ``make signoff SIGNOFF_ARGS=--release`` with an empty build
folder, started 19:59 UTC. It built both levels and the metal-only change
from the committed files and ran every configuration under the release bars:

::

  SIGNOFF PASS sau_part: 31 passed; not applicable: frozen, rebuilt, levels     (20:08)
  SIGNOFF PASS birch_sau: 32 passed; not applicable: frozen, rebuilt            (20:26)
  SIGNOFF PASS birch_sau-eco: 33 passed; not applicable: rebuilt                (20:44)

The goals check of both top configurations, from their ``report.json``:

.. list-table::
   :header-rows: 1

   * - goal
     - ``birch_sau``
     - ``birch_sau-eco``
   * - ``parallel_updates_per_lane``, at least 1.0
     - pass, 1
     - pass, 1
   * - ``bench_spread_updates_per_cycle``, at least 4.0
     - pass, 4
     - pass, 4
   * - ``bench_latency_cycles``, at most 40
     - pass, 38
     - pass, 38
   * - ``die_area_um2``, at most 7,000,000
     - pass, 6,999,298
     - pass, 6,999,298

Both record checks passed, 20 of 20 figures within 2% of
``runs/signoff.csv``: setup +0.241 ns and hold +0.150 ns at the top in both
configurations, 228.9 mW at the workload, the same as release 1.6's runs.

The same make call then ran the power job and the own checks, ending at
22:29 UTC. The power job ended as in release 1.6: ``SIGNOFF PARTIAL`` for
``sau_part-power`` and ``birch_sau-power``, with the goals open that the
pending list holds (the partition's clock network 5.66 mW against 4.62 mW,
the slot 228.94 mW against 221 mW, the top's clock network 5.51 mW against
4.55 mW). The own checks of the base passed 167 items and missed 2, and
those of the change passed 136 and missed 2, the port loads check's two
fast edges in each (``upd_addr`` 0.032 ns against the include's 0.034 ns,
``upd_clear`` 0.048 ns against 0.085 ns), so ``make signoff`` ended with
status 1 on those open items alone.
