Partition testbench and SRAM collision monitor
==============================================

The partition is now judged by a testbench of its own, ``sau_part_tb``,
instead of through ``u_part0`` in the top testbench. Every SRAM instance
carries a collision assertion, and the top testbench checks when a record
header may pass after the release of its window.

Partition testbench
-------------------

``tb/sau_part_tb.sv`` drives and reads only the ports of ``sau_part``. The
input of every clock cycle and the expected results come from case files
in ``tests/part_cases``, which ``model/gen_part_cases.py`` writes with the
reference model's lane arithmetic and fixed seeds::

   python3 model/gen_part_cases.py

The testbench drives each line at the falling edge and reads the outputs
at the next falling edge. It checks the following against the
Birch-SAU interface, sections Partition ports and Outputs between
transfers, in the revision that moves ``res_valid`` and ``res_pixel`` one
edge ahead of ``res_i`` and ``res_q``:

- ``res_valid`` 22 edges after each operation registered at the pin and at
  no other edge, with the operation's pixel on ``res_pixel``
- ``res_i`` and ``res_q`` one edge later, against the reference model
- ``rd_valid`` 4 edges after each clear with the accumulator value, and
  ``wr_done`` 5 edges after each update
- ``res_pixel`` and ``rd_data`` unchanged at an edge without their valid,
  and ``res_i`` and ``res_q`` unchanged at an edge that does not follow one
  with ``res_valid``
- every valid output low as soon as ``rst_n`` falls, and inputs at the
  edge that leaves reset ignored

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - ``workload``
     - both lanes read one window set every cycle while the other set loads,
       with bank updates and clears on most cycles
   * - ``lanes``
     - random geometry and ranges at ``TILE_PITCH`` 16, 23, 7, 4095 and 0
   * - ``edges``
     - ``n`` and ``f`` at the ends of the window and of the record, ``first``
       odd, an empty window, components at and past 2^20 and at the 22-bit
       limits, one component past 2^20 whose low 20 bits give a range
       inside the record, and every quadrant and index of the phase
   * - ``reuse``
     - each window reloaded from the first line after the SRAM read of its
       last operation, and read again at once
   * - ``bank``
     - updates and clears at distances other than 3, and extreme sums
   * - ``forward``
     - updates and clears of one address at every distance from 1 to 6
   * - ``reset``, ``reset_late``
     - from a random start, reset falling as a result, a clear and an
       update leave, with a sample beat 1 or 2 edges from its SRAM write,
       inputs at the releasing edge, and test mode raised once under reset

The ``bank`` case and the other cases keep updates of one address from
being exactly 3 edges apart, the distance at which the bank used to read and
write one address on one edge (SRAM collisions below). ``forward`` has them.

Two readings of the interface are built in. The partition is taken to keep
its stored samples through reset, and a sample beat registered at the pin
is taken to be in flight until its SRAM write two edges later, so a reset
that falls in between loses it. The reset cases rely on both.

Partition sign-off
------------------

The partition's sign-off function checks were run with the new testbench
on the RTL that moves ``res_valid`` and ``res_pixel`` one edge ahead and
drops the bank's colliding reads (design review row L4)::

   signoff run signoff/sau_part.toml --only design,bench,coverage,mutants

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``bench``
     - 8 of 8 runs pass, the collision assertion included
   * - ``coverage``
     - 100 % of lines and of branches
   * - ``mutants``, all
     - 30 of 30
   * - ``mutants``, control
     - 20 of 20, with 91, 95 and 101 set aside by rule and redrawn

The eight runs take 0.2 s of RTL simulation together, and ``tb/run.sh
sau_part`` passes all eight in the simulator, four-state and from unknown
values.

``tb/run.sh`` now builds and runs both levels' benches, with the runs taken
from each design's bench entry, and ``tb/run.sh sau_part`` runs the
partition's alone.

The four partition survivors of the top testbench are all caught.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - part 96
     - ``u_bank.u_gate_read.en`` stuck at 1, so ``rd_data`` follows every
       update
     - ``bank``, ``workload`` and both reset cases, where ``rd_data``
       changes without ``rd_valid``
   * - part 106
     - ``rd_valid`` has no reset
     - ``reset`` and ``reset_late``, where the reset falls while a clear's
       ``rd_valid`` is 1
   * - part 107
     - lane 0's sample ``write_enable`` stuck at 1
     - ``reset`` and ``reset_late``, where a sample beat that the reset
       loses is written anyway and read after the reset
   * - part 109
     - ``q0_valid`` stuck at 1
     - ``reset`` and ``reset_late``, where the lost beat, or the beat at
       the releasing edge, is written after the reset

Each of the four was also made by hand in a copy of the RTL and failed the
cases named above. The mutant numbers are those of the partition's own draw,
which still places them on the same changes. The RTL before the timing change fails every case that
has results, on the latency of ``res_valid``.

SRAM collisions
---------------

``sram_2p_256x32`` asserts at every rising edge that the write port and the
read port are not both enabled on one address. The macro's datasheet says
that it has no conflict handling, so the read data of such an edge is
undefined. The assertion runs in every bench run of both levels, and in the
simulator's runs.

It was seen to fail on a planted fault. ``tests/faults/sram_collision.patch``
makes the bank's I SRAM read the address that the write port takes whenever
a write is due. In a copy of the project::

   patch -p1 < tests/faults/sram_collision.patch
   tb/run.sh sau_part

Every run fails at the first write of the clear that opens it::

   FAIL  sau_part   case=bank   0.01 s  [97000] %Error: sram_2p_256x32.sv:54: Assertion failed in
     sau_part_tb.dut.u_bank.u_sram_i.no_collision: read and write of address 0 at the same edge

The first runs with the assertion found that the design itself collided in
normal operation. A bank update registered at the pin at edge t read the
SRAM at t + 2 and wrote it at t + 5, so two updates or clears of one address
exactly 3 edges apart read and wrote that address at the same edge. The
bank forwarded the earlier sum and ignored the SRAM's read data there, and
every result checked was right, but the macro's datasheet states no outcome
for the write at such an edge. The first collision of each failing run,
with rising edges of ``clk`` counted from the start of the run:

.. list-table::
   :header-rows: 1

   * - run
     - instance
     - address
     - time
     - edge
   * - ``sau_part``, ``forward``
     - ``u_bank.u_sram_i``
     - 254
     - 1,790 ns
     - 269
   * - ``birch_sau``, ``spread``
     - ``u_part1.u_bank.u_sram_i``
     - 213
     - 15,008 ns
     - 2,252
   * - ``birch_sau``, ``random``
     - ``u_part1.u_bank.u_sram_i``
     - 82
     - 6,356 ns
     - 954
   * - ``birch_sau``, ``unload``
     - ``u_part0.u_bank.u_sram_i``
     - 220
     - 8,982 ns
     - 1,348
   * - ``birch_sau``, ``window``
     - ``u_part0.u_bank.u_sram_i``
     - 109
     - 72,336 ns
     - 10,852
   * - ``birch_sau``, ``axi``
     - ``u_part3.u_bank.u_sram_i``
     - 152
     - 20,261 ns
     - 3,040
   * - ``birch_sau``, ``reset_axi``
     - ``u_part1.u_bank.u_sram_i``
     - 82
     - 7,343 ns
     - 1,102

The bank now drops the read when its address is the one being written on
that edge (design review row L4), and every run of both levels passes with
the assertion. The bank forwarding proof asserts the same rule in its SRAM
model and passes by k-induction at depth 4. On the bank as it was, that
proof's induction step fails on the new assertion; a bounded run to depth 20
meant to show a trace from reset was stopped after 15 minutes at step 9, so
the proof alone was not seen to find the collision from reset. The
simulation runs above were.

No lane SRAM collided in any run that passes, the partition's ``reuse`` and
``workload`` among them. A window that is read is never one that loads, and
the window is the top address bit.

Window release at the top
-------------------------

Top mutant 97 of run records "Testbench coverage and mutants" and
"Reset runs and the partition boundary" ends the RELEASED wait of lane 4,
window 0 eight edges early. In today's draw it is number 96, and the
backlog mutant 108 is number 106.

An early release of that size corrupts no result that the testbench could
produce. The ``window`` run presses the next record against the last read of
every window. On a copy of the present RTL with the wait of every window cut
by hand, and with the testbench as it was, that run gives every result right
with a cut of 8 edges and fails with a cut of 9 (pixel 110 of the tile is
wrong), so the record's own path from the pulse port to the partition pins
covers 8 edges. This is a measurement, not a proof, and its margin is one
edge.

The early release shows at the pulse port instead. A window stays RELEASED
until the read of the operation that released it has passed, and a record
for it is held until then. That read lies at least 23 edges after the edge
that accepted the releasing bundle (admission at E2, the read 21 edges
later), so a header may transfer no earlier than 24 edges after that
acceptance. The testbench's header check, which only required the header to
follow the acceptance, now requires this bound.

The bound is only tested where a header is already waiting when its window
is released. The ``window`` run held the bundles before the releases of four
records and looked at their headers, but not every header was at the head of
the pulse stream then, and lane 4, window 0 was never pressed. The run now
holds the bundles before each release until the record's header is presented
and waits for the release to be accepted before the next hold. Of the 16
lanes and windows, the case's record order lets 5 be pressed (lanes 0 and 4
in window 0, lanes 0, 5 and 7 in window 1), and all 5 are. On a copy of the
RTL whose lane 4, window 0 alone has ``timer[3]`` held at 0 the run fails::

   ERROR header of record 20 (beat 2139) taken at PERF_CYCLE 6464, before the read of bundle 15
     (accepted at 6447) that releases its window

With the wait of every window cut by 1 edge the run passes, and with a cut
of 2 it fails, so the RTL's own header timing lies one edge inside the
bound. No run was added.

Top mutant 10 inverts bit 0 of ``n`` in ``n >= first``. At the top,
``first`` is always ``2*w0``, and for an even ``first`` the comparison gives
the same answer for ``n`` and for ``n`` with bit 0 inverted (an even ``n``
and ``n + 1`` both reach an even bound together, as do an odd ``n`` and
``n - 1``). No input at the top's ports separates it. The partition testbench
loads odd values of ``first``, and its ``edges``, ``lanes`` and ``reuse``
cases fail on the same change made by hand in a copy of the RTL.

The backlog mutant drops the reset of the 4-bit admission backlog. Every
cycle without an admission lowers a nonzero backlog by one, so it is 0 after
at most 15 such cycles. Nothing is admitted while ``rst_n`` is low (8 cycles
at least) or during the 256-cycle clear after its release, since the skid
buffer is empty and ``bundle_ready`` is 0. The backlog is therefore 0 at the
first admission after every reset, as in the design, and no test at the
ports can separate the two.

Top sign-off
------------

::

   signoff run signoff/birch_sau.toml --only design,bench,coverage,mutants

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``bench``
     - 12 of 12 runs pass, the collision assertion included; latency 38,
       8.000 and 4.000 updates per cycle
   * - ``coverage``
     - 100 % of lines and of branches, with the existing exclusions
   * - ``mutants``, all
     - 29 of 30, with 10 surviving
   * - ``mutants``, control
     - 19 of 20, with 101 and 109 set aside by rule and 106 surviving

Mutant 96 (lane 4, window 0 released early) is caught by ``window``. The two
survivors are the two that no test at the top's ports can separate, as shown
above. ``make check-boundary`` passes all 12 runs with the boundary checker
revised for the new timing.

Not checked
-----------

The mutants were drawn with the default seed only. The 8-edge early release
of a window is shown harmful only through the header bound at the pulse
port; the run that presses each record against its window's last read finds
no wrong result below a cut of 9 edges, and that margin is a measurement,
not a proof. Only 5 of the 16 lane and window pairs are pressed by the
``window`` case's record order.
