Partition clock tree and the SRAMs' early branch
================================================

The tree is built from the placed database with clusters of at most eight
sinks, the fanout limit of the cell library, and a skew bound of 0.15 ns.
The 40 clock gates of the RTL are balanced with the free branches: the tree
builder reports 1,351 to 1,441 ps of latency at the registers and 89.5 ps of
its own skew, and the timer sees 229 ps between registers with derates.

The twelve SRAM clock pins (``A_CLK`` and ``B_CLK`` of six SRAMs) are taken
off the clock net while the tree is built, since the builder ignores pin
latencies, and are then joined to a branch of their own. Three ways of
joining them were tried.

Runs
----

In run 1 each SRAM pair took a buffer on the trunk net whose arrival came
nearest to 0.4 ns ahead of its band. The nets that came nearest were weak
leaf nets up to 337 um away. One ``sg13g2_buf_1`` then drove two long wires
at a 0.90 ns slew, and the lane SRAMs were clocked after their bands instead
of before::

     3    0.14    0.90    0.71    1.40 ^ clkbuf_leaf_14_clk/X (sg13g2_buf_1)
     4    0.04    0.08    0.44    1.84 ^ early_clock_05482/X (sg13g2_buf_8)
                  0.11    0.00    1.84 ^ g_lane[1].u_lane.u_windows.u_even.u_macro/B_CLK

Hold into ``A_DIN`` failed by 1.12 ns at the fast corner, and hold repair
added 1,722 buffers.

In run 2 the twelve pins hung on one ``sg13g2_buf_16`` on the root buffer's
net, and the tree builder built their branch with ``-clk_nets`` (three leaf
inverters, 4 ps of skew). The SRAMs were clocked 0.62 to 0.66 ns ahead of
their bands at the slow corner, but only 0.14 to 0.18 ns ahead at the fast corner,
where an SRAM input needs its 0.36 to 0.40 ns of hold, 0.05 ns of
uncertainty and the 0.1 ns margin. Hold repair added 1,107 buffers, 1,124
of all hold buffers stood in the SRAM bands (532 in lane 0's), and the
global route found 8 gcell edges in lane 0's band with more wires than free
tracks.

In run 3 the branch starts at the clock port itself, ahead of the root
buffer, and the delay cells ``sg13g2_dlygate4sd*`` are free for hold repair.
The SRAMs are clocked 0.76 to 0.77 ns ahead of their bands at the slow
corner, and hold repair needs 222 to 331 buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1, trunk taps
     - run 2, root buffer
     - run 3, clock port
   * - SRAM clock at slow, late (ns)
     - 0.93 to 1.84
     - 0.86
     - 0.70 to 0.71
   * - band registers at slow, mean (ns)
     - 1.46 to 1.74
     - 1.48 to 1.52
     - 1.46 to 1.48
   * - SRAM clock against its band's earliest register at fast (ns)
     - later
     - 0.14 to 0.18 ahead
     - 0.23 to 0.24 ahead
   * - worst hold before repair (ns)
     - -1.118
     - -0.105
     - -0.062
   * - hold buffers after the tree
     - 1,722
     - 1,107
     - 222
   * - setup after repair, slow (ns)
     - 0.053
     - 0.414
     - 0.479
   * - hold after repair, fast (ns)
     - 0.007
     - 0.100
     - 0.100

Run 3 is also the one with a buffer on every port (168 inputs and 160
outputs, ``sg13g2_buf_4``), which sign-off asks of every port that switches.
``build/sau_part/layout/reports/cts_early_clock.rpt`` lists each SRAM clock
pin against the registers within 56 um of its pin edge. The read path from
the SRAMs, which had 0.07 ns at the slow corner with the SRAMs on the
common tree, has 1.15 ns with the early branch.

After the tree the functional constraints are read again with the tree
marked as built, so that the port budgets count from the registers' mean
arrival, and setup and hold are repaired at the slow and fast corners
together, with margins of 0.2 and 0.1 ns.

.. list-table:: After the tree (run 3 as committed)
   :header-rows: 1

   * - corner
     - worst setup
     - total negative setup
     - worst hold
   * - slow
     - +0.479 ns
     - 0
     - +0.285 ns
   * - fast
     - +1.685 ns
     - 0
     - +0.100 ns

The timing view's shortest clock tree path (0.34 ns) is that of the SRAM
branch and the longest (1.20 ns) that of the registers, so the top should
balance against the registers' latency, not the shortest path. The clock
slew at the registers was read from the tree builder (85.8 ps at the slow
corner) and not checked pin by pin, since the constraints set no clock-path
transition limit. Sign-off's typical-corner clock slew check is in run
record "Partition sign-off".
