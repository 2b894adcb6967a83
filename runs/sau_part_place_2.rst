Partition placement with sign-off's cell views
==============================================

Sign-off reads the cell LEF and Liberty of the flow platform (revision 0.1.3
of the slow corner), while the first placement read the kit's newer copy
(0.1.4), whose via rule names sign-off could not load from the DEF. With the
platform's views the same netlist and floorplan place within the stage's
target.

.. list-table::
   :header-rows: 1

   * - figure
     - kit's views (run 1)
     - platform's views (run 2)
   * - worst setup slack after placement
     - -0.406 ns
     - -0.009 ns
   * - total negative slack
     - -0.836 ns
     - -0.009 ns
   * - worst setup slack at global route
     - 0.212 ns
     - 0.340 ns
   * - overflow over the adjusted capacity
     - 426 tracks
     - 410 tracks, none short of free tracks
   * - utilisation
     - 65.9 %
     - 65.5 %

The one failing endpoint is lane 1's rotation register
(``g_lane[1].u_lane.result_q_q[8]``, ``sau_lane_rotate`` from L20 to L21),
at -0.01 ns, and the next nine endpoints, all of the same stage, lie within
0.05 ns. Lane 0's interpolation
registers, which failed in run 1, now meet. The stage is still the deepest
of the lane, and any growth there will show first. The early sign-off run
on this DEF passes its sdc, constrained and exceptions checks.

A later synthesis (29,704 cells, 3,206 registers, run 3) placed at
+0.002 ns, +0.181 ns at global route, with 1,504 tracks of overflow and none
short of free tracks. Lane 1's rotation registers are again the worst
endpoints, all within 0.02 ns of zero. Utilisation is 64.4 %.
