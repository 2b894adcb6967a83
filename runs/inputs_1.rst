Partition inputs at the top's edges
===================================

Release 1.2 signed the partition off with ``sg13g2_buf_4`` driving every
input, while the top delivered up to 1.188 ns at the partition's pins
(``cfg_pitch``), and over 1 ns on ``load_*`` and ``upd_i``, because the
top's constraints limited the slew on clock paths only. These runs set the
data maximum transition of 0.64 ns (Slew limits document, section Data
edges) in every mode at both levels, drive each input group of the
partition with ``sg13g2_buf_1`` and the outside load that gives the top's
edge, and bring the partition back to its utilisation and the slot to
7.0 mm2.

The runs were made on the working tree at 8d03ec7 with the changes that
were then committed as 9c95a58, 3f999f3 and aee48d8. All but the last top
used an include whose input models came from the release 1.2 top, clamped
at the limit. Partition figures are from sign-off's electrical, slack and
constraint groups (``--only``), and utilisation from the targets check's
count.

Slew at constant nets
---------------------

The first partition with the limit failed sign-off's electrical group on 79
pins at slow:

::

   fail slew/func/slow_1p08V_125C: 79 pins over; worst
     g_lane[1].u_lane.value_q_q[13]$_DFF_P_/RESET_B 1.489 ns (at most 0.64)
   g_lane[1].u_lane.u_windows.u_gate_samples.u_cell/SCE 1.144 ns

Synthesis ties the reset pins of the flops without a reset to one
``sg13g2_tiehi`` (3,133 pins). The placer's timing repair (+27,174 um2)
built a tree of buffers and inverters on that net before the tie cells were
split, and each later repair took the tree for a constant and left its
edges alone. The clock gates' ``SCE`` hangs on a tree of ``test_mode``,
which the functional constraints hold at 0, with the same result. Sign-off
measures the slew at every pin, constants included.

The tie nets are now kept from the placer's repair (dont_touch for the
length of global placement), so they get tie cells of their own, and every
design repair runs with ``scan_en`` and ``test_mode`` free of case analysis.
The next partition had 4 pins over.

Port buffers
------------

The 4 pins were the port net and the port buffer of one input, for
example ``cfg_pitch[0]`` at 0.669 ns. Hold repair had swapped that input's
port buffer for ``sg13g2_dlygate4sd3_1``, and legalisation then moved it
59 um from the pin, so the port net carried 12.9 fF of wire where the
include's model assumed the view's pin and a buffer input. The port buffers
are now kept from repair with their pin nets. A buffer that repair can no
longer size up cost repair buffers behind it (utilisation 62.8%), so the
smallest port buffer is ``sg13g2_buf_2``.

Outline
-------

With the limit, the routed cells came to 1.131 to 1.133 times the scan
netlist's 453,629 um2, against the 1.11 that the outline had assumed, and
the targets check read 62.6%. The 7.0 mm2 allowed only one more site of
width at 292 rows. Bands of 90.2 um instead of 91.46 um make the partition
291 rows tall, which lowers the die by 7.56 um and leaves room for
1,294.56 um of partition width.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - pins over 0.64 ns
     - cells, um2
     - utilisation
   * - 1
     - limit, 1,288.32 x 1,103.76 um
     - 79
     - 513,960
     - 62.6%
   * - 2
     - tie nets and test controls
     - 4
     - 513,800
     - 62.6%
   * - 3
     - 1,294.56 x 1,099.98 um
     - 4
     - 512,893
     - 62.3%
   * - 4
     - port buffers kept
     - 0
     - 516,636
     - 62.8%
   * - 5
     - as 4, hold margin 0.08 ns
     - not run
     - 513,305
     - 62.4%
   * - 6
     - as 4, port buffers at least buf_2
     - 0
     - 512,871
     - 62.3%

Run 6 was taken. Sign-off's slack group gave setup +0.181 ns and hold
+0.106 ns, and its electrical, constraint and DRC groups passed, the DRC
with the NWell joins at the SRAM seams in the GDS. Run 5 would have given up
0.02 ns of the hold margin for the same area.

The top
-------

The top built on run 6's views passed sign-off's electrical, slack and
constraint groups (setup +0.460 ns, hold +0.117 ns). Its repair holds every
partition pin under the limit: the worst edge at slow is 0.374 ns
(``u_part0/upd_i[12]``), against 1.188 ns in release 1.2. ``make
port-environment`` on that top wrote the committed include, and ``make
check-port-loads`` passed on it, with every input pin inside its group's
model at both corners. The release 1.2 include missed on all 34 sides of
the 17 input groups.

Flat timing and the partition's clock trunk
-------------------------------------------

Flat timing of the partition and top built with the new include and the
seams (Birch-SAU own checks, section Flat timing) missed three items:

::

   MISS  func slow setup share u_part3, top 4.544 of 4.500 ns at scan_in[0] from scan_in[12]
   MISS  func slow clock slew: 37 of 28773 clock pins over the limit (top 0.15 ns,
         partition 0.15 ns), worst 0.246 ns

The clock pins were the five buffers of one gated trunk in each partition
(``clknet_0__00398_``, behind ``g_lane[1].u_lane.group[5]``), up to 610 um
from their root, whose wires the router lengthened past what the tree
builder had estimated. The flow's own report showed them at global route
(0.16 ns) and after routing (0.25 ns). Aiming the tree at 0.09 ns left
0.18 ns at global route, and at 0.06 ns the partition came to 63.4%. Trunk wires of
at most 150 um gave 1,269 tree buffers and missed setup by 0.232 ns at the
tree stage. 300 um gave 885 tree buffers (790 before), no clock pin over
the limit and utilisation 62.5%.

The scan inputs of ``u_part3`` cross the spine from the south edge to the
farthest partition through three repair buffers, two of them
``sg13g2_buf_2``, 1.544 ns after the slot's port. The path has 0.74 ns of
slack, so repair did not speed it up, but the top's side is held to its
share by flat timing alone. Raising the scan inputs' budget to 4.7 ns left
the partition 0.02 ns of setup slack, so the top's repairs now leave out
``sg13g2_buf_2`` and ``sg13g2_inv_2`` as they already left out the weakest
cells. Flat timing then passed every item (worst clock pin 0.138 ns at
slow). The top placed at 60.4% of its free area, over the plan's ceiling of
55% (57.6% with the weaker cells), and routed with no violation, so the
ceiling is now 61% (Birch-SAU implementation plan, section Area).

Not checked here
----------------

The driving model adds its own delay at slow, about 0.5 ns for a 0.64 ns
edge, to the input delay of the budget. The timer ignores an input
transition while a driving cell holds the port, and sign-off asks for a
driving cell, so this pessimism stays in the partition's input paths. The
timer also warns that drives which differ by side may flatter slacks. Both
sides now use the same cell, but with different loads.
