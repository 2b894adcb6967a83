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
(runs/utilisation_1.rst).
