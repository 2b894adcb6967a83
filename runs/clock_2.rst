Clock slew at the partitions' early SRAM clock buffer
=====================================================

Release 1.1 (a2f6d91) missed the clock slew check of flat timing at the
slow corner: 4 of 26,067 clock-network pins were over the 0.15 ns limit, at
0.169 to 0.182 ns, one in each partition, all the input of the SRAMs' early
clock buffer (``u_partN/early_clock6498/A``). Each level alone met the
limit.

Cause
-----

The tree stage takes the 12 SRAM clock pins of the partition off the
register tree, inserts one ``sg13g2_buf_16`` for them on the net of the
``clk`` port and builds a small tree below it. The buffer was inserted
without a location, and the tool put it among its loads, at (856.32,
570.78) um, while the ``clk`` pin sits on the west edge at (0.5, 786.24)
um. Its input was thus at the end of about 1,070 um of unbuffered wire from
the partition pin, which the top's tree drives. The register tree's root
buffer stands beside the pin and its input met the limit.

Fix
---

``flow/cts.tcl`` now inserts the early buffer at the clock port's pin,
clamped into the core, so that the long wire hangs on the buffer's output,
and the tree built below it by the tree builder drives it. The partition's
``clk`` net now has two loads, both ``sg13g2_buf_16`` within 90 um of the
pin.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (a2f6d91)
     - 2ef92a8
   * - early buffer
     - (856.32, 570.78) um
     - (4.80, 778.68) um
   * - flat timing, slow corner, worst clock-network pin
     - 0.182 ns, 4 pins over 0.15 ns (sign-off's parasitics)
     - 0.135 ns, none over (the layout flow's extraction; the release run
       reads sign-off's)
   * - SRAM clock lead over the registers of their band (tree stage)
     - 0.909 to 0.914 ns
     - 0.856 to 0.882 ns
   * - early branch latency (tree builder's report)
     - 378 to 383 ps
     - 511 to 518 ps

The SRAMs are clocked about 0.04 ns later against the registers of their
band than before, which gives that much to the paths into the SRAMs' inputs
and takes it from the read paths. The partition's whole sign-off on this
layout passed with setup +0.273 ns and hold +0.101 ns
(run record "Partition utilisation: shared tie cells", section "Result").

Release run at 589959c
----------------------

The release run of the layout above failed the top's faults check: flat
timing in the clean copy, on the router's own extraction, missed the clock
slew at two top pins (0.152 ns, a clock gate's output and the
``sg13g2_buf_16`` that it drives). With sign-off's parasitics the same
layout missed five pins: the clock input of the clock gate
``g_lane[0].u_lane.u_windows.u_gate_samples`` in each partition (0.163 ns),
which a leaf buffer served from 333 um away together with two gates of its
own neighbourhood, and the input of a leaf buffer of a top gated branch
(0.150 ns, 350 um from its driver).

Fixes, each judged on the routed layout with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - leaf clusters at most 100 um wide (both levels)
     - partition pins inside the limit; top: one clock gate's output at
       0.155 ns into its ``sg13g2_buf_16``, 23 um away
   * - top: wire of at most 150 um between tree cells, tried
     - insertion delay 1.45 to 3.2 ns in the partition and up to 5.7 ns at
       the top, setup -0.367 ns; dropped
   * - top: every gate's first buffer an ``sg13g2_buf_8``, tried
     - 15 pins up to 0.170 ns at the next level's inputs; dropped
   * - top: the first buffer's size chosen per gate between ``sg13g2_buf_8``
       and ``sg13g2_buf_16`` by the worst transition at the gate and the
       buffer's loads (82 changed)
     - the same gate at 0.156 ns
   * - top: gate outputs without the trunk's double-width rule, tried on
       both levels
     - one top tree pin at 0.155 ns, and the partition's cells at 62.2%;
       dropped
   * - top: the tree's slew aim at register pins lowered from 0.1155 ns
       (from the 0.15 ns limit) to 0.09 ns
     - every pin inside: worst 0.139 ns over 28,457 clock-network pins at
       the slow corner, 0.084 ns at the fast

The same rebuild moved a top boundary path (``cfg_pitch[9]`` into
``u_part1``) 0.335 ns past the top's share, through three ``sg13g2_buf_1``
repair buffers with 0.9 to 1.1 ns transitions; the top's repairs now leave
out ``sg13g2_buf_1`` and ``sg13g2_inv_1``, and every share item passes.
The flat check of the final layouts now reads the final stage's
parasitics, which are extracted as sign-off extracts, so that the faults
check's clean copy and sign-off see the same figures (commits e018693 and
d8dccfd).

