Partition sign-off
==================

The routed partition (``build/sau_part/layout/final.def`` and the merged
``build/sau_part/final/sau_part.gds``, flow commit 6fc3de6) went through the
whole sign-off twice on the same layout. In the first run every check that
had something to judge passed except ``record``, which had no row for the
partition yet. The second run, with ``--record``, wrote the figures to
``runs/signoff.csv`` and ended with ``SIGNOFF PASS sau_part: 28 passed``.
No miss is left, so ``signoff/pending`` has no row for the partition.

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - result
   * - function
     - bench, coverage, mutants, gatesim
     - pass
   * - logic
     - size, structure, crossings, equiv, rtl
     - pass
   * - timing
     - slack, electrical, clocks, sdc, constrained, exceptions, corners,
       parasitics
     - pass
   * - layout
     - placement, macros, grid, antenna, routing, power, ir
     - pass
   * - decks
     - drc, lvs
     - pass
   * - project
     - record
     - miss in the first run (no row in ``runs/signoff.csv``), written in the
       second
   * - not applicable
     - frozen, rebuilt, levels, goals, faults
     -

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack
     - +0.205 ns
   * - hold slack
     - +0.079 ns
   * - cell area
     - 504,950 um2
   * - wire length
     - 1,537,200 um
   * - power
     - 24.9 mW

The first run's one miss::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sau_part: run once with --record, and commit it

Notes that bear on what was checked::

    PASS  rtl          7 of 7 items passed, 328 s
            note: not a full proof: 312 of 11622 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 725 s
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 104 s
            note: survivor 96 (control): rtl/sau_bank.sv:76: u_bank.u_gate_read.en stuck at 1

The SRAMs are the kit's black boxes in drc and lvs. Density was not
checked, since the configuration does not ask for it, and the partition has
no metal fill. 312 of the rtl check's compare points, in lane 0's
magnitude registers, rest on random cycles rather than a proof. The four
mutant survivors are the RTL's and are listed here only.

Between the two, a whole run was started while the top's sign-off was running and was
stopped after a minute. It had already emptied the partition's sign-off
folder, which the top's ``levels`` check reads, so the top's run of that
hour may have missed the partition's report. The run with ``--record``
wrote it again.
