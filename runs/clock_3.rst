Clock trees at the derived slew limit
=====================================

This record covers the clock work of release 1.4 (Birch-SAU releases,
section Release 1.4): the clock-path transition limit derived from the
kit's tables, the trees of both levels planned to it, and the other power
savings that the power report pointed at. Each change was judged at the
tree stage with ``flow/clock_power.tcl`` (``make clock-stages``): the tree
stage's database, placement's wire estimate and, at the typical corner,
the activity that release 1.3's whole sign-off runs recorded for the
workload. That estimate read 7.72 mW for release 1.3's partition against
sign-off's 7.51 mW, so it serves to rank changes, not to sign them off.
Changes that held were taken to routing and to sign-off's power check.

Clock-path limit
----------------

The Slew limits document, section Clock edges, derives the limit from the
kit's slow, typical and fast tables: the largest clock slew at which the
clock-to-output plus setup cost of the worst flop stays within the
0.05 ns hold uncertainty, at slow and at fast, since a slew that differs
between the launch and the capture flop appears as skew. That is 0.18 ns
(0.049 ns of cost at slow, 0.033 ns at fast). Release 1.3 set 0.15 ns in
the constraints and aimed the top's tree at 0.09 ns, neither derived. All
four SDCs now set 0.18 ns, and the top's tree has no aim of its own below
it. The same document lists the clock gate's and the tree buffers' delay
cost against input slew, and the load and leaf wire at which each tree
buffer reaches the tree's aim (0.139 ns) and the limit at slow.

The flat timing check reads the limit from the SDCs. On a bad input, the
candidate's top netlist with one leaf buffer of ``clk``
(``clkbuf_leaf_21_clk``) changed from ``sg13g2_buf_2`` to
``sg13g2_buf_1``, it failed at the new limit::

  MISS  func slow clock slew: 26 of 27083 clock pins over the limit (top 0.18 ns, partition 0.18 ns), worst 0.200 ns
  ok    func fast clock slew: 0 of 27083 clock pins over the limit (top 0.18 ns, partition 0.18 ns), worst 0.111 ns

Partition tree
--------------

Release 1.3's partition tree had twelve levels, most of them buffers with
one or two loads: the tree builder merges branches in pairs, and trunk
wires were cut every 300 um. Its 42 clock gates feed 3,100 of the 3,184
registers, and the registers of the widest gates (``group[5]``,
``group[6]``, ``u_gate_load``, ``u_bank.u_gate_p3``) spread over 1,000 to
1,280 um, across the SRAM columns, so their own trees reach six levels
below the gate and every other branch is delayed to match.

All rows below start from release 1.3's placed partition with the 0.18 ns
limit; figures are the tree stage's estimate. Insertion is the mean clock
arrival at the registers at slow.

.. list-table::
   :header-rows: 1

   * - leaf span, um
     - trunk span, um
     - tree cells
     - other change
     - buffers
     - levels
     - insertion, ns
     - clock network, mW
   * - 100
     - 300
     - 4, 8, 16
     - (release 1.3's settings)
     - 883
     - 13
     - 1.96
     - 7.72
   * - 100
     - 300
     - 4, 8, 16
     - gate copies, parts of at most 250 um
     - 921
     - 13
     - 1.97
     - 9.62
   * - 100
     - 300
     - 4, 8, 16
     - gate copies, parts of at most 400 um
     - 909
     - 14
     - 2.19
     - 8.69
   * - 250
     - 300
     - 4, 8, 16
     -
     - 776
     - 13
     - 2.09
     - 7.57
   * - 250
     - 600
     - 4, 8, 16
     -
     - 675
     - 8
     - 1.54
     - 6.65
   * - 250
     - 300
     - 2, 4, 8, 16
     -
     - 746
     - 12
     - 2.02
     - 6.44
   * - 250
     - 600
     - 2, 4, 8, 16
     -
     - 664
     - 9
     - 1.67
     - 6.08
   * - 250
     - 1,000
     - 2, 4, 8, 16
     -
     - 635
     - 7
     - 1.37
     - 5.82
   * - 400
     - 600
     - 2, 4, 8, 16
     -
     - 635
     - 8
     - 1.46
     - 5.99
   * - 250
     - 600
     - 2, 4, 8
     -
     - 729
     - 8
     - 1.56
     - 5.59
   * - 250
     - 600
     - 2, 4, 8, 16
     - gate copies, parts of at most 400 um
     - 723
     - 9
     - 1.71
     - 7.09
   * - 250
     - 1,000
     - 2, 4, 8
     - (taken)
     - 718
     - 8
     - 1.62
     - 5.44
   * - 250
     - 1,500
     - 2, 4, 8
     -
     - 718
     - 8
     - 1.65
     - 5.46
   * - 400
     - 1,000
     - 2, 4, 8
     -
     - 660
     - 9
     - 1.66
     - 5.94
   * - 250
     - 1,000
     - 2, 4, 8
     - root ``sg13g2_buf_8``
     - 736
     - 9
     - 1.78
     - 5.53
   * - 250
     - 1,000
     - 2, 4, 8, inverters 2, 4, 8
     -
     - 772
     - 11
     - 1.61
     - 5.64

The gate copies split the registers of each wide gate into parts of
bounded span, each with a copy of the gate beside it (a script of the
tree stage that was not kept). The tree builder then gave every copy a
large buffer of its own, and the shared trunk to the copies switches at the
full rate where the gates' trees switched at their enables' 68%, so the
network drew more, not less. Inverters in the tree gave nothing over
buffers. The tree's own option to copy gates left all 42 as they were.

With 250 um leaves and 1,000 um trunks the tree has eight levels, and
sg13g2_buf_2 serves most leaves: a leaf of eight registers of 2.75 fF at
slow reaches the aim through about 120 um of clock wire, an sg13g2_buf_4
through 367 um (Slew limits, Clock tree cells). Taking sg13g2_buf_16 out
of the tree's list cut 0.38 mW for 0.25 ns more insertion; the root stays
sg13g2_buf_16.

The two leading settings went to routing, and the second to a whole
sign-off run of the partition, which passed every check but the clock
power goal:

.. list-table::
   :header-rows: 1

   * - tree cells
     - cells, um2
     - setup, hold at the flow's final stage, ns
     - sign-off setup, hold, ns
     - clock network, mW
     - partition, mW
   * - 2, 4, 8, 16
     - 510,325
     - +0.272, +0.097
     - (not run)
     - (not run)
     - (not run)
   * - 2, 4, 8
     - 509,306
     - +0.320, +0.100
     - +0.320, +0.089
     - 5.447
     - 51.482

Hold and setup repair
---------------------

Behind the shorter tree, hold repair with the margin of 0.1 ns still put
in 1,187 hold buffers. A margin of 0.05 ns put in 512, and sign-off then
read 0.049 ns of hold slack at fast and 0.28 mW less for the partition
(51.205 mW). The partition takes 0.05 ns. Power recovery by the repair
(``repair_timing -recover_power``) after the tree's own repair resized 26
cells and changed nothing of note, and a setup margin of 0.1 ns in place
of 0.2 ns gave 51.37 mW against 51.33 mW, within the spread between
layouts, so neither was taken.

With fewer hold and tree cells the partition's cells took 503,429 um2,
61.2% of the old outline, so the outline's growth factor over the
netlist's area is now 1.105 (was 1.131), and the partition is 1,282.56 um
wide (was 1,294.56) at 62.2%.

Top tree
--------

Release 1.3's top tree had eighteen levels behind its clock port: the
partitions' pins were fed 1.01 ns after the port, as their views asked,
and the 5,675 registers of the spine up to 3.04 ns after it, to meet the
partitions' own insertion. The first row below is that tree; the others
start from the top's placed database on the new partition, at the tree
stage:

.. list-table::
   :header-rows: 1

   * - setting
     - buffers
     - levels
     - clock network, mW
   * - release 1.3's settings (100 um leaves, 0.09 ns aim), 0.15 ns limit
     - 1,672
     - 18
     - 6.56
   * - 0.18 ns limit, 250 um leaves, no aim
     - 1,134
     - 14
     - 5.37
   * - and ``sg13g2_buf_2`` in the tree (taken)
     - 1,167
     - 14
     - 4.84
   * - the same with 100 um leaves
     - 1,698
     - 14
     - 5.31
   * - the same with 150 um leaves
     - 1,281
     - 14
     - 5.42
   * - the same with 350 um leaves
     - 1,090
     - 14
     - 4.92
   * - the same with the gates' first buffers from sg13g2_buf_4 and _8
     - 1,167
     - 14
     - 5.00

The top's repairs leave out ``sg13g2_buf_2`` for long data wires (release
1.3); the tree stage now frees it until the tree is built, and the repairs
after it leave it out again. ``axi_clk``'s delay at its port is made of
delay cells and ``sg13g2_buf_4`` and ``sg13g2_buf_8`` trims; release 1.3
could trim with ``sg13g2_buf_1``.

Tree pins after routing
-----------------------

The first candidate with these trees (commit ad33c6c) passed both levels'
sign-off runs but for the power goals, and flat timing on sign-off's
parasitics then missed the clock slew item at slow:

::

  MISS  func slow clock slew: 17 of 27083 clock pins over the limit (top 0.18 ns, partition 0.18 ns), worst 0.182 ns

The pins were inside the trees: in each partition the leaf-level buffer
``clkbuf_leaf_2_clk`` (``sg13g2_buf_2``), which drives two buffers and the
clock gate of the window samples over a long wire, its loads at 0.181 and
0.182 ns, and the input of the top's ``clkbuf_leaf_0_clk`` at 0.180 ns. On
placement's wires the tree stage had put them at 0.147 ns and below. The
route stage now reads every net of the clock network on the first route's
extraction, and where the driver or a load reads over the limit less
0.015 ns at slow, the driver takes the next drive of the tree's cells
before the changed nets are routed again. In that candidate it sized up
three partition drivers (two ``sg13g2_buf_8`` to ``sg13g2_buf_16``, one
``sg13g2_buf_2`` to ``sg13g2_buf_4``), and flat timing then read at most
0.165 ns.

Port include
------------

The include was regenerated from a top built on the partition with the new
trees. On the next top the port loads check passed every load and edge but
one: ``load_valid``'s fastest edge at fast was 0.031 ns against the
include's 0.032 ns, after 30% had been taken off the edge that the earlier
top gave (0.036 ns). Successive tops had moved one group's fastest edge by
39% (``load_kind``, 0.064 and 0.039 ns), more than the 30% margin, so the
inputs' fast edges now take 45% off, and the include was regenerated once
more from that top (Birch-SAU partition budgets, section Budgets). The
partition built on it then failed sign-off's slew item at slow on one input
pin, ``load_lane[1]`` at 0.6433 ns against 0.64 ns: the slow models stood
at the limit itself at the pins of the partition measured before, and the
new layout's wire from that pin to its port buffer was longer. The slow
models now stand at 98% of the limit (0.627 ns), and the include was
regenerated from the top built on that partition. On the next top
``load_kind``'s fastest edge was 0.021 ns at ``u_part3``, against 0.054 ns
on the top before, 61% less, and the include's model 0.030 ns. The fast
models now take the driving cell's own edge with no outside load, the
sharpest that ``sg13g2_buf_1`` gives at each group's lightest pin, and the
include was regenerated once more; on the top built on that partition
every load and edge of the check passed.

SRAM accesses
-------------

The bank's two SRAMs draw 4.33 mW each, a read and a write for each
update. The forwarding flags of the bank read high in 11.3%
(``p3_from_p4``) and 2.4% (``p3_from_p5``) of the workload's cycles, which
suggested reads whose base the forwarding replaces and writes that the
next update repeats. An RTL change that left both out passed the locked
bench at both levels and the coverage, but moved the SRAMs' enables from
68.52% to 68.24% of cycles and the partition's SRAM power by 0.02 mW: the
flags compare held addresses and are high mostly in the pipeline's empty
cycles. The change was not taken, and the RTL is that of release 1.3.

Not run
-------

Routing was not judged per tree setting beyond the two above, and the
global-route stage's power was read only for the candidate. The tree
stage's estimate ranks settings on one placement; two placements of the
same netlist and settings differed by up to 0.3 mW.
