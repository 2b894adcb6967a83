Partition placement, first synthesis
====================================

The first synthesis of the partition (29,253 cells, 3,383 flops) was placed
on the derived floorplan of 1,374.72 x 997.92 um with its scan chains
stitched. Setup at the slow corner, with ideal clocks, 5 % derate and 0.2 ns
of uncertainty, misses the stage's target of -0.33 ns by 0.08 ns. The global
route has no edge short of tracks.

.. list-table::
   :header-rows: 1

   * - figure
     - after detailed placement
     - at global route
   * - worst setup slack
     - -0.406 ns
     - 0.212 ns
   * - total negative slack
     - -0.836 ns
     - 0
   * - failing endpoints
     - 4
     - 0
   * - overflow over the adjusted capacity
     -
     - 426 tracks, none short of free tracks
   * - utilisation
     - 65.9 %
     -

All four failing endpoints are lane 0's interpolation registers
(``g_lane[0].u_lane.value_q_q[13]``, ``value_i_q[11]``, ``[8]`` and ``[6]``),
on the path from the read-data stage to the interpolation stage (L19 to L20,
``sau_lane_interp``)::

    Startpoint: g_lane[0].u_lane.read_stage[19].fraction[1]$_DFF_P_
    Endpoint: g_lane[0].u_lane.value_q_q[13]$_DFF_P_
         1    0.01    0.10    0.13    4.90 v _41159_/Y (sg13g2_a21oi_1)
         1    0.12    1.58    1.23    6.13 ^ _41161_/Y (sg13g2_xnor2_1)
                      1.59    0.09    6.22 ^ g_lane[0].u_lane.value_q_q[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                             -0.65    5.82   library setup time
                                     -0.41   slack (VIOLATED)

The stage itself holds 22 gate levels, two 16 x 5 products and their sum,
which reach 4.90 ns. The last gate then drives a 0.12 pF wire (1.23 ns, and
a 1.59 ns slew that raises the flop's setup to 0.65 ns). Its driver stands
in the band between lane 0's SRAMs (x 1009, y 518), while the register was
pulled into the bank's band (x 727, y 809) next to the rotation stage (L21)
that it feeds. The bands are open to any logic, and the bank's band, which
the bank barely uses, took part of lane 0's rotation. The wire runs over two
SRAMs.

Two remedies are open. In the RTL, the interpolation can be split into its
products and their sum, which leaves each half near 11 levels. In the
floorplan, the bank's band would have to be kept for the bank. The flat
netlist names no module on its gates, so a fence can hold only registers. A
trial that capped the bands' density at 40 % reached -0.359 ns but raised
the overflow from 426 to 16,975 tracks, and was dropped.

Hold is -0.675 ns before the clock tree and is not judged at this stage.
``scan_en`` drives seven buffers after repair.
