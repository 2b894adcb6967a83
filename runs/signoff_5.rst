Sign-off of release 1.2
=======================

Two clean clones ran ``make signoff SIGNOFF_ARGS=--release`` with an empty
build folder. The second, at commit ac6d5db, ended in ``SIGNOFF PASS`` at
both levels with the release bars, and every item of the own checks passed.
Before each, a scratch clone built both levels, ran the partition's whole
sign-off and the top's partial runs, and filled ``runs/signoff.csv``; both
clones built the same layouts as the working copy, byte for byte in the
final DEFs.

::

  SIGNOFF PASS sau_part: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS birch_sau: 32 passed; not applicable: frozen, rebuilt
  PASS  faults       3 of 3 items passed, 68 s
  PASS  record       20 of 20 items passed, 0 s
  ok    func slow clock slew: 0 of 28457 clock pins over the limit (top 0.15 ns, partition 0.15 ns), worst 0.139 ns
  ok    partition utilisation 62.0% (505702 um2 of cells over 815922 um2 less 6 SRAMs and 7 keep-outs), at most 62%
  ok    static drop 0.467% with sources at the strap ends, at most 2.00%

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 40

   * - run
     - commit
     - stopped at
     - cause and fix
   * - scratch
     - 2ef92a8
     - the top's partial run failed its routing check: one Metal1 spacing
       fault between a net and ``u_admit.op_window[5]``, which the router
       had left; the route log also showed 183 antenna nets after the
       repair's reroute
     - A scripted ECO round after the route stage (b9f7517) repairs
       antennas and moves the named cell two sites off the fault; one
       round left none of either.
   * - 1
     - 589959c
     - the partition passed; the top's faults check failed, since its flat
       timing command missed the clock slew at two pins on the clean copy
       (0.152 ns); make stopped before the own checks
     - With sign-off's parasitics five pins missed, up to 0.163 ns, behind
       a partition leaf cluster 333 um wide and the top's gated branches.
       Bounded leaf clusters, per-gate buffer sizes and a lower slew aim at
       the top, no ``sg13g2_buf_1`` or ``sg13g2_inv_1`` in the top's
       repairs, and flat timing on the final stage's sign-off-style
       parasitics (e018693, d8dccfd; run record
       "Clock slew at the partitions' early SRAM clock buffer").
   * - scratch
     - d8dccfd
     - the partition's whole run failed DRC and LVS on a GDS that a second
       make in the same folder rewrote during the run
     - Run again alone: ``SIGNOFF PASS``.
   * - 2
     - ac6d5db
     - passed at both levels, and every own check passed
     - listed below

``make signoff`` ended without an error after 60 minutes, of which the
strict antenna deck took about 30 (it shared the machine with the hand-off
run and CI).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sau_part``
     - ``birch_sau``
   * - die
     - 1,284.00 x 1,103.76 um
     - 3,138.72 x 2,222.64 um, 6.976 mm2, 1.41 : 1
   * - synthesized cells, placed cells
     - 29,419, 34,562
     - 35,947, 45,042
   * - cell area
     - 505,702 um2 (62.0% of the free area)
     - 746,431 um2
   * - setup slack, slow corner
     - +0.341 ns
     - +0.296 ns
   * - hold slack, fast corner
     - +0.104 ns
     - +0.111 ns
   * - static IR drop
     - 0.105%
     - 0.099%
   * - power at the workload
     - 52.5 mW (the partition testbench's workload)
     - 232.5 mW, partitions included
   * - clock skew, largest clock slew at sign-off
     - 0.160 ns, 62 ps
     - 0.230 ns, 61 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20 (10 and 106 survive)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 4 and 21 chains, 0 misses
   * - four-state reset
     - every control output known after reset, at both levels, netlists and
       RTL
   * - partition boundary
     - 12 of 12 runs
   * - flat timing
     - func and shift, slow and fast: setup +0.296 ns, hold +0.102 ns;
       across partition edges +0.968 and +0.268 ns; every share item
       inside; 8,784 SRAM pins timed; clock slew worst 0.139 ns over 28,457
       clock-network pins at the slow corner
   * - targets
     - every item passes; partition utilisation 62.0% (61.98%), channels
       7.56 um, IR drop 0.099% top and 0.105% partition
   * - shapes at the outline
     - no shape outside either outline
   * - supply entry
     - 0.442% on VDD and 0.467% on VSS with sources at the 74 strap ends,
       at most 2%
   * - port loads
     - every group inside the include at both corners; the closest is
       ``res_i``, 168.8 fF at slow against 195.9 fF
   * - antennas, strict deck
     - 0 items in 31 rules, on the merged top GDS

Hand-off
--------

``make handoff`` in the release clone at ac6d5db, on the release build:
92 checks ok, none missed (5 minutes).

CI
--

``.ci/run`` in a fresh clone with an empty ``HOME`` at ac6d5db, beside the
release run: 22 passed, 0 failed; and at 424c2df, with the documents of the
release: 22 passed, 0 failed (about 25 minutes).
