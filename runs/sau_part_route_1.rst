Partition route
===============

The clock tree database is routed on Metal1 to Metal5 with the placement's
layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above). Setup and
hold are repaired once more at global route, the antenna rules are checked
and repaired with ``sg13g2_antennanp``, and the router runs to 64
iterations. Plain fill cells go in after routing, and timing is taken from
the platform's extraction rules at the slow and fast corners.

Global route
------------

Every run so far overflows the adjusted capacity in the band between
lane 0's SRAMs, where the band's SRAM wires and lane 0's interpolation leave
the band at its west mouth on Metal3 and Metal5::

    [WARNING GRT-9016] 959 gcell edges exceed the adjusted capacity by 2598 tracks, and 1 have
    more wires than free tracks; the tightest area is near (676.8, 489.6) um.
    [INFO GRT-9011] Tightest area (676.8, 489.6) (705.6, 518.4) um: 127% of what detailed routing
    can fill; 1.7% of the die is above 100%.

The overflow counts against the adjusted capacity. Against the free tracks,
one gcell edge is over. The router closed the same band in every run by
its second iteration, so the layout went on to detailed routing with that
one edge, and the stage refuses to go on only on timing (setup under
-0.05 ns or hold under -0.02 ns at global route). Run 2 in run record
"Partition clock tree and the SRAMs' early branch" had 8 such edges and 532
hold buffers in this band. Moving the SRAM clock branch to the port brought
both down.

Detailed route
--------------

The first detailed route left two markers that routing cannot move::

    violation type: Metal Spacing
        srcs: net:VDD inst:g_lane\[1\].u_lane.u_windows.u_even.u_macro
        bbox = (671.8900, 196.7800) - (1374.7200, 196.9300) on Layer Metal1

The Metal1 rail of the row under lane 1's even SRAM ends 0.15 um from the
SRAM's edge (0.18 um is the rule), and so does the rail over the bank's Q
SRAM. Both rows lie inside the 5 um keep-out at the pin edge and hold no
cells. ``flow/trim_rails.tcl`` now cuts each followpin rail where it runs
within spacing of a macro, together with its pin shape at the die edge, and
the router ends with no marker. The SRAM edges sit off the row grid because
the bands are sized from the core height; a floorplan that put the SRAM
edges on the row grid would not need the cut.

Timing after routing
--------------------

The first clean route met setup by only 0.055 ns at the slow corner on
extracted wires, against +0.417 ns at global route. The worst path is lane
0's interpolation (L19 to L20), whose logic stands in lane 0's crowded band,
where an ``sg13g2_inv_1`` drives a 297 um wire that the router detoured::

     2    0.08    0.49    0.52    3.60 ^ _38150_/Y (sg13g2_inv_1)
    ...
                                  0.05   slack (MET)

The route stage now extracts the routed layout, repairs setup to 0.35 ns
and routes the changed nets again. That resized 24 cells and left no
marker.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - rails cut, port buffers
     - repair after route, 0.2 ns
     - repair after route, 0.35 ns
   * - global route overflow (adjusted, tracks)
     - 2,280
     - 2,598
     - 2,598
     - 2,598
   * - gcell edges over the free tracks
     - 4
     - 1
     - 1
     - 1
   * - router markers
     - 2
     - 0
     - 0
     - 0
   * - antenna violations after routing
     - 0
     - 0
     - 0
     - 0
   * - setup, slow, extracted (ns)
     - +0.176
     - +0.055
     - +0.212
     - +0.352
   * - hold, fast, extracted (ns)
     - +0.039
     - +0.077
     - +0.077
     - +0.077
   * - sign-off setup and hold (ns)
     - +0.027, +0.036
     -
     - +0.048, +0.079
     - +0.205, +0.079

Sign-off's setup comes out 0.15 to 0.16 ns under the flow's extraction,
since it takes the slow corner with 12 % more capacitance. The first route's
sign-off run also failed its port rule on 136 ports without a buffer; every
port now has one from the clock tree stage.

The final layout has 34,910 cells (504,953 um2, fill aside) and 30,904 fill
cells, and its utilisation over the core, SRAMs included, is 80 %. Hold at
the fast corner is under the 0.1 ns margin (+0.077 ns by the flow,
+0.079 ns by sign-off) on the port paths, input pins into their registers
(``q0_data``, ``pitch``) and output registers to their pins (``res_i``,
``res_pixel``), whose budgets have no minimum delay outside. No path into an
SRAM is among the twenty worst.
