Top sign-off, second whole run
==============================

The top's sign-off configuration now names the final DEF
(``build/birch_sau/layout/final.def``, with its fill cells) in place of the
routed DEF, at commit d1d3d6a. The layout itself is unchanged from the first
run (run record "Top sign-off"): a fresh clone built by ``make ci``
at commit 909bf6b gave both levels' final DEF and routed netlists with the
same checksums as the build that was signed off.

Runs
----

1. ``make signoff-top`` at commit 3dd4a25, started 15:17 UTC. Every check
   that ended passed, LVS included, except that LVS failed its pending item:
   ``nothing fails under the pending row birch_sau:lvs:devices: remove the
   row``. The run was stopped during DRC, since it could no longer end in a
   pass.
2. ``make signoff-top`` at commit ec165ca, with the pending list removed,
   started 15:37 UTC and took 28 minutes. Verdict::

       SIGNOFF PASS birch_sau: 31 passed; not applicable: frozen, rebuilt, faults

   The record check compared 20 figures with ``runs/signoff.csv`` and all lay
   within 2%, so the file was not rewritten.
3. ``make signoff-top`` at commit 1c4b704, which adds two faults to the
   configuration, started 16:16 UTC and took 26 minutes. Verdict::

       PASS  faults       2 of 2 items passed, 19 s
       SIGNOFF PASS birch_sau: 32 passed; not applicable: frozen, rebuilt

   Each fault was caught in its copy of the project: ``pulse_ready_reset``
   (the check exited with 2 and printed ``MISS  pulse_ready: unknown``) and
   ``scan_first_flop`` (exit 2, ``MISS  chain 0``). Every figure equalled
   run 2's, and the record check passed again.
4. ``make signoff-top`` at commit b185f0a, which adds a third fault (a false
   path to the bank SRAMs' data inputs, reported by flat timing), started
   17:08 UTC beside a CI run and took 31 minutes. Verdict::

       PASS  faults       3 of 3 items passed, 73 s
       PASS  record       20 of 20 items passed, 0 s
       SIGNOFF PASS birch_sau: 32 passed; not applicable: frozen, rebuilt

   This is the run that signs the top off.

Excerpt
-------

::

    PASS  lvs          10 of 10 items passed, 648 s
        devices: 0 devices or device layers are drawn outside the netlist's cells
        top/birch_sau: compared 110679 instances, 42753 nets and 420 ports
    PASS  drc          3 of 3 items passed, 1467 s
        deck: ran 862 KLayout rules
    PASS  ir           2 of 2 items passed, 483 s
        drop/VDD: 0.05675 % (at most 1), 0.681 mV
        drop/VSS: 0.062333 % (at most 1), 0.748 mV
    PASS  slack        45 of 45 items passed, 106 s
        setup/func/slow_1p08V_125C: 0.16202 ns, u_merge.g_lane[6].out_pixel[6] to
            g_queue[3].u_queue.g_slot[3].entry[48]
    PASS  levels       1 of 1 items passed
        sau_part: build/signoff/sau_part/report.json says PASS
    PASS  goals        3 of 3 items passed
        parallel_updates_per_lane 1 (at least 0.98), spread 4 (at least 3.9),
        latency 38 (at most 40)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.162 ns
   * - hold slack, fast corner
     - +0.091 ns
   * - IR drop
     - 0.062% (VSS), 0.057% (VDD)
   * - die
     - 3,245.28 x 2,156.76 um, 6,999,290 um2
   * - power
     - 121.4 mW (each partition counted at the 24.92 mW of its own run)
   * - placed cells at the top, partitions as black boxes
     - 43,256, 703,623 um2
   * - coverage
     - 100% of lines and branches
   * - mutants
     - 96.7% of all, 90.0% of control

The partition's whole run (run record "Partition sign-off") passed on the
same partition GDS and RTL, which the ``levels`` check confirmed.

After this run the own checks were run on its netlists and parasitics
(run record "Own checks on the signed-off layout").
