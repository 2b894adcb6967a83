Testbench coverage and mutants
==============================

The sign-off coverage and mutant checks were run on the top testbench at both
levels, with ``sau_part`` judged through its four instances in the top. The
first runs were on the bench of commit f010bfe, with the tile read path of
commit 53d4ec8 already in the RTL. The last runs were on commit 4c4df5f, whose
RTL also has the bank queue and tile port changes of commits ce859aa and
804879d, so the line counts differ a little. Both levels already met the bars
at the start, so the work went into the code and the mutants that the bench
did not reach.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - branches before
     - lines after
     - branches after
   * - ``birch_sau``
     - 99.76 % (844 of 846)
     - 97.25 % (353 of 363)
     - 100 % (836 of 836)
     - 100 % (358 of 358)
   * - ``sau_part``
     - 100 % (265 of 265)
     - 99.17 % (119 of 120)
     - 100 % (265 of 265)
     - 100 % (120 of 120)

Four of the misses were reachable and now have stimulus. The ``axi`` run
clears the counters while pulse-parallel bundles are accepted and written every
cycle, so one bank write falls on the edge of ``PERF_CLEAR``, and it reads
``PERF_BUNDLES``, ``PERF_FIRST_ACCEPT`` and ``PERF_LAST_ACCEPT`` at the edges of
accepts. The ``reset_core`` run writes ``CMD.UNLOAD`` while the accumulators
are being cleared after reset and expects a zero tile before ``bundle_ready``
rises. The ``reset_both`` run raises ``test_mode`` while both resets are held
and checks the slot after it.

The other misses cannot be reached from the ports and are excluded in the
top's configuration, each with its reason. They are the two unused codes of
the sweep state, the idle branches of the accept and write captures (their
clocks are gated by the same conditions), and a ready pulse header that is not
presented, which the port rule forbids.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - control, before
     - all, after
     - control, after
   * - ``birch_sau``
     - 29 of 30
     - 15 of 20
     - 29 of 30
     - 18 of 20
   * - ``sau_part``
     - 28 of 30
     - 16 of 20
     - 30 of 30
     - 16 of 20

The bars are 26 of 30 and 14 of 20. Two control mutants at each level were
set aside by the sign-off rule for RAM pins and scan mode. The draw uses the
default seed only.

The five survivors below are now caught.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - top 94
     - lane 7 writes every sample beat of its partition
     - ``window``: long records for window 0 load odd lanes ahead of even
       ones, for window 1 even ahead of odd, and all are read afterwards
   * - top 96
     - lane 1, window 1 turns FULL on lane 0's record
     - ``window``: every window's bundle waits at the head while its record
       loads and reads the record's last word
   * - top 101
     - lane 7, window 0 stays EMPTY while it loads
     - ``window``: two short records back to back for every window, the
       second waiting for the read of the first
   * - part 17
     - a square-root remainder bit stuck at 1
     - ``window``, case ``far_ranges``: ranges between 2^20 and 2^21
   * - part 20
     - a lane's ``in_range`` stuck at 1
     - ``window``, case ``far_ranges``: one component past 2^20 whose low 20
       bits give a range inside the record

Seven survivors are left, and no test at the top's ports can catch them.

- Top 10 inverts bit 0 of ``n`` in ``n >= first``. A record's ``first`` is
  always ``2*w0``, an even number, and the compare gives the same answer for
  every ``n`` against an even bound.
- Top 97 ends the RELEASED wait of lane 4, window 0 eight edges early. The
  ``window`` run presses the next record against the last read of every
  window. With the wait cut by hand in a scratch copy of the RTL, a cut of 10
  edges was caught there and a cut of 9 was not. The record's own load path
  covers the other nine edges.
- Top 108 drops the reset of the admission backlog. The backlog drains by one
  each cycle and reset is followed by the 256-cycle clear, so it is zero
  before the first bundle.
- Part 96 and part 106 change ``rd_data`` and ``rd_valid`` only in cycles
  where the top does not use them.
- Part 107 and part 109 repeat the partition's last load beat or sample
  write, which writes the same value to the same place again.

Checks in the bench
-------------------

Every new check was seen to fail once on a hand-edited copy of the RTL: the
counter reads with the accept folding removed, ``PERF_UPDATES`` without the
clear taking precedence, the unload lost when it comes during the clear, and
the window and range mutants above. Two readings of the interface are built
in. A read shows every counter as the same edge that a ``PERF_CYCLE`` read in
the same kind of access shows. ``bundle_ready`` may rise before the beat of
pixel 1023 leaves the tile port, since the interface ties it to the clear of
that pixel, so the unload during the clear is checked for a low
``bundle_ready`` up to the first beat only.

Run time
--------

All ten runs pass. They take 3.5 to 4.7 s of simulation with the testbench
script, against the limit of 40 s, and the sign-off reports 3.15 s of RTL
simulation for the top.

Not checked
-----------

The mutants were drawn with the default seed only. The scratch mutants were
edits by hand that approximate the drawn ones, and the one for top 94 acts in
every lane. The partition's outputs in idle cycles are not seen by the top
bench, and no partition bench was added. Commit 1c7b64e carries all of the
testbench changes, those of the ``axi``, ``reset_core`` and ``reset_both``
runs as well as the ``window`` run that its message names.
