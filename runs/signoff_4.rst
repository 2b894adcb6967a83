Sign-off of release 1.1
=======================

Three clean clones ran ``make signoff SIGNOFF_ARGS=--release`` with an empty
build folder, and a scratch clone in between ran the partition's whole
sign-off and the top's layout checks. The last run, at commit a2f6d91,
ended in ``SIGNOFF PASS`` at both levels with the release bars. Its own
checks passed except two items, which stand in ``signoff/pending``.

::

  SIGNOFF PASS sau_part: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS birch_sau: 32 passed; not applicable: frozen, rebuilt
  PASS  faults       3 of 3 items passed, 72 s
  PASS  record       20 of 20 items passed, 0 s
  MISS  func slow clock slew: 4 of 26067 clock pins over the limit (top 0.15 ns, partition 0.15 ns), worst 0.182 ns
  MISS  partition utilisation 62.6% (512423 um2 of cells over 818041 um2 less 6 SRAMs and 7 keep-outs), at most 62%

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 40

   * - run
     - commit
     - stopped at
     - cause and fix
   * - 1
     - 6307602
     - the partition's record check: wire length 1.5439e+06 um against
       1.5835e+06 um recorded, every other check passing
     - The working build had kept a partition netlist synthesized before the
       port loads include last changed, since synthesis did not depend on
       the include (29,530 cells, against 29,525 in the clone). The
       dependency was added (a4c2c1f) and the record filled from the
       clone's own runs.
   * - 2
     - 34d682e
     - the top's antenna check (``u_part0/load_data[3]`` on Metal3, ratio
       243.8 against 200) and its faults check, whose flat timing command
       failed on the clean copy; the partition passed
     - Flat timing on the layout flow's extraction found three clock pins
       at 0.154 ns behind a gate that drives two buffers, ``rd_valid``'s
       top side at 4.595 ns of its 4.2 ns, and the data outputs' top side
       of hold at -0.001 ns (design review, row L5). Fixed in 7690829:
       every buffer of a gated branch stands beside its gate, ``rd_valid``
       has 4.8 ns outside, the data outputs a hold budget of 0.1 ns, and
       the top's antenna repair a ratio margin of 30.
   * - scratch
     - 7690829
     - the partition passed; the top's antenna check failed on
       ``u_part0/load_word[5]`` on Metal4 at 212.05, while flat timing on
       the flow's extraction passed
     - The router's own check passed that net, whose diode stood beside its
       driver. Every net into a partition now also gets a diode beside the
       partition's pin (f13a868, 2,043 diodes), and the antenna check
       passed on the rebuilt top.
   * - 3
     - a2f6d91
     - passed at both levels; own checks missed two items
     - listed below

The partition took 7 minutes to sign off and the top 21, and the own checks
another 22, of which the strict antenna deck took most; ``make signoff``
exited 2 after 50 minutes, on the two own-check misses.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sau_part``
     - ``birch_sau``
   * - die
     - 1,285.92 x 1,103.76 um
     - 3,142.56 x 2,222.64 um, 6.985 mm2, 1.41 : 1
   * - synthesized cells, placed cells
     - 29,500, 35,337
     - 35,947, 45,541
   * - cell area
     - 512,423 um2 (62.6% of the free area)
     - 729,645 um2
   * - setup slack, slow corner
     - +0.235 ns
     - +0.304 ns
   * - hold slack, fast corner
     - +0.100 ns
     - +0.115 ns
   * - static IR drop
     - 0.109%
     - 0.229%
   * - power at the workload
     - 52.4 mW (the partition testbench's workload)
     - 231.3 mW, partitions included
   * - clock skew, latency
     - 0.125 ns, 1.727 ns
     - 0.252 ns, 2.333 ns
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20 (10 and 106 survive)

The partition's power is now measured on its own testbench's workload,
which keeps both lanes and the bank busy on most cycles with random
operands; release 1.0 measured it through ``u_part0`` in the top testbench
(25.6 mW).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 4 and 21 chains, 0 misses
   * - four-state reset
     - every control output known on all 401 edges after reset, at both
       levels, netlists and RTL
   * - partition boundary
     - 12 of 12 runs
   * - flat timing
     - setup +0.235 ns, hold +0.099 ns; across partition edges +0.741 and
       +0.230 ns; every share item inside; 8,784 SRAM pins timed; clock
       slew missed at the slow corner
   * - targets
     - every item passes except the partition utilisation
   * - shapes at the outline
     - no shape outside either outline
   * - supply entry
     - 0.933% on VDD and 0.558% on VSS with sources at the 74 strap ends,
       at most 2%
   * - antennas, strict deck
     - 0 items in 31 rules, on the merged top GDS

The four clock pins over the limit are the inputs of each partition's SRAM
early clock buffer (``early_clock6498/A``, 0.169 to 0.182 ns), at the
partition's ``clk`` pin, which the top's tree drives; each level alone meets
the limit. The partition utilisation misses because the outline is sized
from the netlist with a growth of 1.11, and the data outputs' hold budget,
the sized port buffers and the hold repair after routing grew the cells by
more. Neither was fixed in this release.

Hand-off
--------

``make handoff`` in the release clone first stopped twice: on the
partition's shift views, which the top's layout does not wait for
(4485345), and on the decap cells in the routed netlists, which sign-off's
netlist leaves out (3112598). With both fixed, at commit 3112598 on the
same build, it passed with 92 checks.

CI
--

``.ci/run`` in a fresh clone with an empty ``HOME`` at a2f6d91: 22 passed,
0 failed (21 minutes beside the release run), and at 4f8dd17, with the
hand-off fixes and the documents: 22 passed, 0 failed (15 minutes). At 34d682e it had failed ``ci-layout-top`` (the same antenna net
as run 2) and ``check-flat`` (the misses that run 2 found).
