Planned clock trees and hold after routing
==========================================

Both levels now build their trees from a named root buffer and buffer list
(``sg13g2_buf_16`` at the root, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16`` below), with clusters of at most eight sinks, the cell
library's fanout limit. Buffers alone are used, so that rising and falling
edges pass the same cells, where the release tree of the top mixed in
``sg13g2_inv_4`` to ``sg13g2_inv_16``. The tree builder adds no rule of its
own. Once the trees stand, every clock net that drives tree buffers only
gets a non-default rule of twice the width and spacing (``create_ndr`` and
``assign_ndr``), and the trunk layers are set with ``set_routing_layers
-clock``: Metal3 to Metal5 in the partition (180 nets) and Metal4 to
TopMetal1 at the top (349 nets), where the ``clk`` trunk runs up the spine.
The SRAMs' early branch is built as before, with the same buffer list.

The routed trunk keeps to its layers, apart from short runs on Metal1 and
Metal2 into the cell pins. In the partition 43.7 of 49.3 mm of trunk wire
lie on Metal4 and Metal5 and 5.1 mm on Metal3. At the top 94.8 of 96.9 mm
lie on Metal4 and Metal5, and none on TopMetal1, which the router did not
take although it was allowed.

Every mode's constraints of both levels now set ``set_max_transition 0.15
-clock_path [all_clocks]``. The reason for the value is given in the
Birch-SAU own checks, section Targets. The tree builder reads the limit and
aims its leaves at 115.5 ps, where it aimed at 83.6 ps from the libraries
before.

The layout flow repairs hold once more after the first detailed route, on
extracted parasitics, with the 0.1 ns margin of the earlier stages, next
to the setup repair that was there. The changed nets are then routed again
incrementally.

``axi_clk`` latency
-------------------

The tree builder balances each clock alone, and ``axi_clk``'s 80 registers
are reached about 1.7 ns before the top's ``clk`` registers that they
exchange data with. In the release a chain of ``sg13g2_buf_4`` was grown at
the ``axi_clk`` port, one cell and one timing update at a time, until the
gap was under 0.05 ns (13 cells). The tree builder has options of its own
for a latency target and for a tree that waits for another, but they are
not among OpenROAD's, which the flow scripts keep to, and OpenROAD's tree
builder ignores pin latencies. The delay is therefore planned by script
after the trees are built. The target is the gap between the mean arrival
of the top's own ``clk`` registers and that of the ``axi_clk`` registers,
with placement parasitics. One ``sg13g2_buf_4`` is inserted next to the
tree and one ``sg13g2_dlygate4sd3_1`` ahead of it, and the delay of each is
read from the timer. The count of further delay cells for the bulk and
buffers for the rest follows from those two steps, and is inserted at once.
A first delay cell that overshoots the target by more than 0.06 ns is
changed to a buffer. The cells are marked dont_touch, so that timing repair
keeps them, and the stage stops with an error if the plan misses the target
by more than 0.06 ns.

On the top the plan came to six cells (``sg13g2_buf_4``, two
``sg13g2_dlygate4sd3_1`` and three ``sg13g2_buf_4``), 1.702 ns of a
1.706 ns target. After routing, with the router's extraction, ``axi_clk``
reaches its port registers 0.143 ns after the ``clk`` port registers at
the slow corner and 0.063 ns after at the fast corner (release 0.086 and
0.029 ns). The target was taken on placement parasitics over all of the
top's ``clk`` registers, and routing moved the two trees apart by that
much. The slack between the clocks still grew (table below).

Clock slew measurement
----------------------

The flat timing check measured the slew at the sinks alone, since the pin
property it filtered on (``is_clock``) holds only for register, gate and
SRAM clock pins, 3,270 pins in a partition against 4,530 in its clock
network. It now takes every cell pin of the clock network. The first
complete layout then missed at the slow corner with 22 pins over 0.15 ns,
worst 0.185 ns: each was the output of an ``sg13g2_slgcp_1`` clock gate and
the input of the gated branch's first buffer, an ``sg13g2_buf_16`` that the
tree builder had placed away from the gate. The tree stage now places that
buffer beside its gate. At the top, four of these buffers were then
legalised about 30 um outside the exclusive fence of ``u_op_north`` (worst
0.158 ns), so the buffer also joins its gate's fence group. The release
layout, read the same way, has 227 of 26,779 clock pins over 0.15 ns at the
slow corner, worst 0.211 ns.

Results
-------

All figures are from this build. Flat figures use the router's own
extraction of both levels (``checks/parasitics.tcl``, one set for all
corners) for the release layout and the new one alike, since sign-off's
parasitics exist only for the release. Skew is the spread of the sinks'
arrivals taken midway between early and late, as ``make clock-report``
gives it, with the constraints' derates.

.. list-table:: Trees as the tree builder reports them
   :header-rows: 1

   * - tree
     - buffers, release / now
     - depth, release / now
     - latency, ps, release / now
     - largest slew at a register, ps, release / now
   * - partition ``clk``
     - 644 / 609
     - 8 to 10 / 8
     - 1,448 to 1,537 / 1,509 to 1,590
     - 84.8 / 100.5
   * - partition SRAM branch
     - 7 / 6
     - 3 / 2
     - 351 to 354 / 378 to 384
     - 40.2 / 71.3
   * - top ``clk``
     - 1,266 / 1,031
     - 5 to 17 / 5 to 14
     - 644 to 2,212 / 902 to 2,448
     - 89.8 / 109.1
   * - top ``axi_clk``
     - 21 and 13 delay / 22 and 6 delay
     - 3 to 4 / 5
     - 528 to 554 / 752 to 786
     - 41.7 / 48.7

The top's ``clk`` latency spans the partition clock pins, which the tree
reaches early because the partitions' views carry their own insertion
delay.

.. list-table:: Flat clock arrival of ``clk``, all 18,331 registers, ns
   :header-rows: 1

   * - corner
     - release min / mean / max
     - release skew
     - now min / mean / max
     - now skew
   * - slow
     - 1.811 / 2.023 / 2.305
     - 0.289
     - 2.040 / 2.271 / 2.502
     - 0.236
   * - typ
     - 1.154 / 1.289 / 1.466
     - 0.181
     - 1.303 / 1.451 / 1.596
     - 0.149
   * - fast
     - 0.777 / 0.865 / 0.979
     - 0.114
     - 0.876 / 0.974 / 1.073
     - 0.100

.. list-table:: Flat clock arrival at the port registers (506 on ``clk``, 77 on ``axi_clk``), mean and skew, ns
   :header-rows: 1

   * - clock
     - slow, release / now
     - typ, release / now
     - fast, release / now
   * - ``clk``
     - 2.063, 0.103 / 2.301, 0.132
     - 1.313, 0.067 / 1.463, 0.084
     - 0.877, 0.045 / 0.983, 0.051
   * - ``axi_clk``
     - 2.149, 0.029 / 2.444, 0.045
     - 1.340, 0.021 / 1.541, 0.033
     - 0.906, 0.016 / 1.046, 0.021

.. list-table:: Worst slack between the clocks, tree marked built, ns
   :header-rows: 1

   * - paths
     - slow setup, release / now
     - slow hold, release / now
     - fast setup, release / now
     - fast hold, release / now
   * - ``clk`` to ``axi_clk``
     - 1.576 / 1.669
     - 0.556 / 0.642
     - 2.864 / 2.894
     - 0.196 / 0.233
   * - ``axi_clk`` to ``clk``
     - 1.391 / 1.617
     - 0.594 / 0.648
     - 2.865 / 2.817
     - 0.206 / 0.242

The partition's own figures come from a session of the partition alone,
one corner at a time, with its registers as sinks (SRAMs and clock gates
left out). Clock power is the clock network group of ``report_power`` at
the typical corner with the default activity, the clock toggling every
cycle.

.. list-table:: Each level alone
   :header-rows: 1

   * - figure
     - partition, release / now
     - top, release / now
   * - register skew, slow / typ / fast (ns)
     - 0.214, 0.134, 0.093 / 0.174, 0.113, 0.073
     - see the flat tables
   * - mean register arrival, slow (ns)
     - 1.059 / 1.084
     - see the flat tables
   * - clock network power, typ (mW)
     - 6.839 / 6.638
     - 7.105 / 7.438
   * - clock tree and delay cells
     - 652 / 616
     - 1,300 / 1,059

The partition's tree draws 2.9% less. The top's draws 4.7% more with fewer
cells. Its tree now uses buffers where it used inverters, and its trunk is
wider, and which of the two adds the power was not measured. Insertion
delay grew by 0.25 ns at the slow corner (flat mean of all registers),
with leaves aimed at a slower edge and buffers in place of inverters.

.. list-table:: Layout flow, final stage
   :header-rows: 1

   * - level
     - slow setup, release / now (ns)
     - fast hold, release / now (ns)
     - hold buffers after routing
     - router markers
   * - ``sau_part``
     - 0.406 / 0.468
     - 0.084 / 0.113
     - 177
     - 0
   * - ``birch_sau``
     - 0.516 / 0.779
     - 0.087 / 0.137
     - 1,343
     - 0

After the first detailed route the fast corner's hold was 0.083 ns in the
partition and 0.074 ns at the top. The earlier stages leave many endpoints
just at the 0.1 ns margin, and routing takes a few ps from each, so the
repair pads all of them: 177 buffers in the partition (+0.1% area) and
1,343 at the top (+0.2%). Both levels keep the margin. The repair ends
above it (0.123 and 0.137 ns by the repair's own count), since the smallest
step is a whole buffer. In a first run of the same flow, whose only
difference was the gated branches' first buffers left where the tree
builder put them, the partition took 578. The partition's utilisation is
61.2% (release 61.1%), against the specification's 62%.

Flat timing with the new layouts passes every item in both modes at both
corners: setup 0.468 ns (``func``, slow), hold 0.123 ns (``func``, fast),
every partition share, and clock slew with 0 of 26,013 clock network pins
over 0.15 ns, worst 0.139 ns at slow and 0.067 ns at fast. ``make
check-targets`` ends with 0 misses.

Sign-off groups
---------------

Each level was run through sign-off's slack, electrical and clocks groups
alone (``--only slack,electrical,clocks``), with sign-off's own
extraction, the partition first. All three groups pass at both levels
(partition 39, 19 and 10 items, top 45, 19 and 16), and each run ends
``SIGNOFF PARTIAL``, since the other groups were left out. The
partition's sdc, exceptions and constrained groups, which read the new
limit, pass too (20, 3 and 19 items).

.. list-table::
   :header-rows: 1

   * - figure
     - partition, release / now
     - top, release / now
   * - worst setup slack, slow (ns)
     - 0.312 / 0.416
     - 0.542 / 0.696
   * - worst hold slack, fast (ns)
     - 0.037 / 0.059
     - 0.069 / 0.120
   * - clock latency, slow (ns)
     - 1.755 / 1.788
     - 2.165 / 2.447
   * - clock skew (ns)
     - 0.184 / 0.140
     - 0.197 / 0.172
   * - port register skew (ns)
     - 0.078 / 0.057
     - 0.066 / 0.082
   * - clock pin slew, typ (ps)
     - 54.0 / 62.5
     - 56.9 / 70.0
   * - mean arrival of ``clk`` and ``axi_clk``, slow (ns)
     -
     - 2.131 and 2.165 / 2.414 and 2.447
   * - the same, fast (ns)
     -
     - 0.896 and 0.908 / 1.046 and 1.044

Sign-off's extraction reads the partition's fast hold 0.054 ns lower than
the layout flow's (0.113 ns), so the 0.1 ns margin kept after routing
leaves 0.059 ns at sign-off, against 0.037 ns in the release. At the top,
which sign-off times with the partitions' views, the two clocks' mean
arrivals lie within 0.033 ns of each other at every corner.

On the boundary the post-route repair of the top cannot see the split of
the partition budgets, since it times the partitions by their views. Flat
timing gives the boundary paths 0.256 ns of hold at the fast corner, but
the top's side of the worst of them keeps 0.019 ns within its share
(``res_q[20]`` into ``u_merge``), against 0.021 ns in the release.

Seen to fail
------------

With a copy of the constraints (``FLAT_SDC_DIR``) in which both functional
SDCs set 0.10 ns, the flat timing check missed ``func`` slow with 874 of
26,013 clock network pins over the limit (worst 0.139 ns, at
``u_part3/u_gate_op.u_cell/GCLK``) and passed the other three sessions,
and the targets check missed the same item, naming
``clkbuf_0__00632_/A`` at 0.125 ns. Before the flat timing check had been
run on the new constraints, the targets check missed all four modes and
corners on the missing slew files. A slew file without its count of
measured pins also missed.

Open
----

- No whole sign-off run has been made of the new layouts, so the
  integration figures, which come from sign-off's parasitics, are still
  those of the release.
- The ``axi_clk`` target is set on placement parasitics, and in flat
  timing routing moved the port registers of the two clocks 0.14 ns apart
  at the slow corner (0.033 ns in sign-off's timing of the top with the
  partitions' views). A second plan on the routed database would need its
  own incremental route.
- The post-route hold repair costs over 1,500 buffers for a few ps each.
  A pre-route margin slightly above 0.1 ns would leave fewer endpoints to
  pad after routing.
