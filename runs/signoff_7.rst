Sign-off of the release 1.4 candidate
=====================================

The changes for release 1.4 (run record "Clock trees at the derived slew
limit") were signed off in a working build whose layouts ``make`` had
built from the files committed at 40a1abc: a whole sign-off run of the
partition and then of the top, each with ``--record``, which wrote
``runs/signoff.csv`` (committed as 1a2835d), and then every own check on
those layouts. Both levels ended in ``SIGNOFF OPEN``: every check passed
but the power goals that release 1.4 adds, which stand in
``signoff/pending`` with their figures, and at the top the levels check,
which carries the partition's open goal.

::

  OPEN  goals        1 of 2 items passed, 0 s
        fail clock_power_mw: 5.3485 (at most 4.62) [open: ...]
  SIGNOFF OPEN sau_part (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
  OPEN  goals        4 of 6 items passed, 0 s
        fail power_mw: 228.42 (at most 221) [open: ...]
        fail clock_power_mw: 5.626 (at most 4.55) [open: ...]
  SIGNOFF OPEN birch_sau (not signed off): 29 passed; open: levels, goals; not applicable: frozen, rebuilt, record

Before and after
----------------

Release 1.3's figures are those of its whole sign-off runs (run record
"Sign-off of the release 1.3 candidate"); the candidate's are from the
runs above. Insertion is sign-off's mean clock arrival at the level's
registers, the top's with the partitions' views; clock cells and levels
are those of the tree stage; hold buffers are the cells that hold repair
put in, counted in the final DEF.

.. list-table:: Partition
   :header-rows: 1

   * - figure
     - release 1.3
     - candidate
   * - clock tree buffers, clock gates
     - 893, 42
     - 769, 42
   * - levels of the ``clk`` tree
     - 12
     - 8
   * - insertion of ``clk`` at slow, typical, fast (ns)
     - 1.955, 1.231, 0.821
     - 1.543, 0.970, 0.640
   * - clock skew, port skew at slow (ns)
     - 0.177, 0.093
     - 0.264, 0.103
   * - ``clock_power_mw``
     - 7.510
     - 5.348
   * - ``power_mw``
     - 53.704
     - 51.497
   * - internal, switching, leakage (mW)
     - 39.263, 14.423, 0.018
     - 37.349, 14.131, 0.017
   * - sequential, combinational, macro (mW)
     - 16.997, 14.384, 14.813
     - 16.932, 14.376, 14.841
   * - hold buffers
     - 1,068
     - 842
   * - setup at slow, hold at fast (ns)
     - +0.244, +0.089
     - +0.305, +0.043
   * - cells (um2), outline (um)
     - 513,952, 1,294.56 x 1,099.98
     - 507,108, 1,284.00 x 1,099.98

.. list-table:: Top
   :header-rows: 1

   * - figure
     - release 1.3
     - candidate
   * - clock tree buffers, clock gates
     - 1,700, 98
     - 1,218, 98
   * - levels of the ``clk`` tree
     - 18
     - 13
   * - insertion of ``clk`` at slow, typical, fast (ns)
     - 3.001, 1.889, 1.265
     - 2.465, 1.574, 1.066
   * - insertion of ``axi_clk`` at slow (ns)
     - 3.028
     - 2.597
   * - clock skew, port skew at slow (ns)
     - 0.171, 0.109
     - 0.219, 0.092
   * - ``clock_power_mw``
     - 6.532
     - 5.626
   * - ``power_mw`` of the slot, of it the partitions
     - 238.096, 214.817
     - 228.422, 205.988
   * - the top's own cells (mW)
     - 23.279
     - 22.434
   * - internal, switching, leakage (mW)
     - 15.778, 7.483, 0.018
     - 14.889, 7.528, 0.018
   * - sequential, combinational (mW)
     - 10.953, 5.794
     - 10.898, 5.910
   * - hold buffers
     - 1,153
     - 1,474
   * - setup at slow, hold at fast (ns)
     - +0.505, +0.098
     - +0.750, +0.114
   * - die (um), area
     - 3,159.84 x 2,215.08, 6.999 mm2
     - 3,138.72 x 2,215.08, 6.953 mm2

The partition's clock network draws 2.16 mW less and the top's 0.91 mW
less, and with four partitions the slot's clock networks draw 27.0 mW
against 36.6 mW. The slot draws 228.4 mW, 9.7 mW less than release 1.3 and
4.1 mW less than release 1.2. Sign-off's clock skew figure grew at both
levels; the port skew stays within its bars of 0.5 and 0.6 ns. The top's
hold buffers grew by 321; their paths were not analysed.

Three layouts of the top with the same settings read 4.78, 5.05 and
5.63 mW for its clock network, and two of the partition 5.35 and 5.73 mW,
as synthesis and placement moved with the port include; the targets were
not within reach of any of them.

Own checks
----------

Every own check passed on the candidate (161 items): scan shift through
every chain, the four-state reset simulation, the partition boundary check
in twelve top tests, flat timing in both modes at both corners (setup
+0.341 ns at slow, hold +0.077 ns at fast, +1.205 and +0.221 ns across
partition edges, every share kept, clock slew at most 0.173 ns on 27,601
pins against 0.18 ns), the targets (partition utilisation 62.52%, within
0.02 point of the half point that the check allows), the outline shapes,
the supply drop fed at the strap ends (0.485%, 0.568% with the partition's
own drop), the port loads check (every load and edge of the 8 output and 17
input groups inside the include), the strict antenna deck (0 items) and
the seam check (0 markers).

::

  ok    func slow clock slew: 0 of 27601 clock pins over the limit (top 0.18 ns, partition 0.18 ns), worst 0.173 ns
  ok    partition utilisation 62.5% (507108 um2 of cells over 811107 um2 less 6 SRAMs and 7 keep-outs), 62% within 0.5 point
  ok    static drop 0.485% with sources at the strap ends, at most 1.00%
  ok    31 antenna rules, 0 items in all, 0 rules with items
  ok    SRAM seams: 85 rules of 14 tables, 24 SRAMs in 14 clips, 0 markers

The hand-off set made from this build at 059ed79 gives the mean clock
arrival of ``clk`` over the slot's 18,331 flops as 2.346 ns at slow (2.016
to 2.698 ns), against 2.894 ns in release 1.3.

Clean clone
-----------

A clean clone at 8f98296, beside the lock of the testbench and limits, ran
``make signoff SIGNOFF_ARGS=--release`` with an empty build folder and then
``make handoff`` in the same folder, with no other make in it. Its final
DEFs of both levels were the same, byte for byte, as the working build's,
and the record check compared every figure with ``runs/signoff.csv`` and
passed at both levels (15 and 20 items), with the lock compared. Under the
release bars an open item counts as a failure, so both levels ended in
``SIGNOFF FAIL`` on their power goals alone, and the top's level check on
the partition's verdict:

::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF FAIL sau_part (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL birch_sau (not signed off): 30 passed; failed: levels, goals; not applicable: frozen, rebuilt

``make signoff`` then ran the own checks, which passed every item (161),
and exited with an error for the two levels. The set's check of the
sign-off verdict at that commit took a pass alone, so the chain's ``make
handoff`` stopped there (``MISS  birch_sau: sign-off verdict FAIL``). The
clone was then brought to 4995dfe, which changes only that check and
documents, and ``make handoff`` in the same folder made the set: 90 items
passed, and both levels are reported open, not signed off, on their power
goals alone. The set's clock report gives the same 2.346 ns mean arrival
of ``clk`` at slow as the working build's.
