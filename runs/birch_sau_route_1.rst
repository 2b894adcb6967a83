Top clock trees and routing
===========================

The top was taken from placement to GDS on the synthesis of commit 804879d
(35,789 cells, 5,587 registers) with the routed partition's views, through the
shared stages with the top's settings. Routing ended with no marker from the
router's checker and no antenna violation, and setup and hold are met at both
corners.

Clock trees
-----------

``clk`` enters at its south pin and the tree builder balances the top's
registers against the partitions' clock pins, whose views give an insertion
delay of 1.33 to 1.80 ns at the slow corner and 0.59 to 0.84 ns at the fast
one (``max_clock_tree_path``). The partitions' pins are reached about 1.3 ns
ahead of the top's registers, so their registers and the top's meet.

The tree builder balances each clock alone and left the ``axi_clk`` registers
1.22 ns ahead of the ``clk`` registers at the slow corner (0.50 ns fast).
After the tree, ten ``sg13g2_buf_4`` at the ``axi_clk`` root bring the AXI
slave to the ``clk`` registers' mean arrival, and the crossing in the
registers unit is timed between aligned edges. Leaves hold at most eight
sinks, as the kit's fanout limit asks.

.. list-table:: Clock arrival at the top's registers, extracted (ns)
   :header-rows: 1

   * - clock, corner
     - registers
     - least
     - mean
     - most
     - partition pins
   * - ``clk``, slow
     - 5,507
     - 2.021
     - 2.104
     - 2.218
     - 0.757 to 0.837
   * - ``axi_clk``, slow
     - 80
     - 2.073
     - 2.083
     - 2.095
     -
   * - ``clk``, fast
     - 5,507
     - 0.855
     - 0.892
     - 0.940
     - 0.334 to 0.362
   * - ``axi_clk``, fast
     - 80
     - 0.893
     - 0.898
     - 0.901
     -

report_clock_skew reads 1.68 ns for ``clk`` because it compares a register
with a partition's clock pin, whose own latency it leaves out.

Routing
-------

Before global routing, 1,433 ``sg13g2_antennanp`` go beside each driver of
a partition input and beside each gate that a partition output drives, since
the partitions' abstract gives no gate or diffusion figures for the top's
check. Global route after the tree left 950 tracks over the adjusted
capacity, all on gcell edges with free tracks, against 14,422 in the
placement stage's trial route of the same netlist, whose repairs had not yet
run.

Sign-off's extraction read the merge's fan-out into the bank queues about
0.3 ns slower than the router's: with the route stage repairing to 0.2 ns,
the flow read +0.258 ns and sign-off -0.040 ns on two endpoints
(``u_merge.g_lane[6].out_pixel[7]`` to ``g_queue[0].u_queue.g_slot[4].entry[49]``,
behind a chain of ``buf_1`` repeaters with 0.9 ns slews). The route stage now
repairs to 0.5 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - repair to 0.2 ns
     - repair to 0.5 ns
   * - setup, slow, flow (ns)
     - 0.258
     - 0.504
   * - setup, slow, sign-off (ns)
     - -0.040
     - 0.162
   * - hold, fast, flow (ns)
     - 0.101
     - 0.101
   * - hold, fast, sign-off (ns)
     - 0.091
     - 0.091
   * - router markers
     - 0
     - 0

Other figures of the final layout: setup at the fast corner +1.932 ns, hold
at the slow corner +0.292 ns, no negative slack at either corner, 43,260
cells without fill (703,623 um2, 6,961 buffers), 298 hold buffers, 66,140
fill cells.

The GDS is streamed from the final DEF, with fill, together with the kit's
cell and SRAM layouts and the partition's signed-off GDS.

Unchecked
---------

Flat timing across the levels was not run. The placement stage's trial
route of this netlist overflowed by 14,422 tracks at -0.635 ns, worse than
the 6,798 tracks in run record
"Top placement with spread pins and stage fences", so the placement varies
by netlist more than that record's figures suggest.
