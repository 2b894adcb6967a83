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
