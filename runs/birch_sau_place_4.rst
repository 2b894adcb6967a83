Top placement with spread pins and stage fences
===============================================

The top's earlier placements packed the south-edge pins into about 750 um
under the spine and let the placer fill the spine from the strip upwards. Global
route then overflowed by 10,000 to 23,000 tracks and setup read -1.0 ns there.
This record covers the rework of the pins, the placement density and fences,
judged at global route on the same partition views and die
(3,245.28 x 2,156.76 um).

Pins
----

The pins now follow the pin file over the whole south edge. The bundle port
keeps 1.92 um under the middle of the spine, the ports before it (AXI4-Lite,
resets, pulse port, clocks) are spread over the 1,479 um to its west at
8.35 um, and those after it (tile port, scan) over the 1,478 um to its east at
13.31 um. The strip logic now spreads along the edge, from the AXI slave at
the west end to the tile fifo east of the spine. Spreading the bundle over the
whole spine (3.51 um) pulled the skid buffer and the pairwise compare apart,
and the compare from ``u_skid.read_index`` to ``u_admit.stage_demand`` fell to
-1.47 ns, so the bundle stays compact.

Density
-------

At a target density of 0.68 the placer crowds the merge and queues against
the partitions' pins at the die centre, which is also where every spine
crossing meets, and nearly all of the overflow lay between y = 900 and
1,250 um. At 0.6 the logic spreads over the whole spine and the detours go.
0.55 and 0.5 were no better (0.5 reached -3.0 ns).

Fences
------

Unit fences were tried first: the strip units in the strip, the merge, queues
and sweep on the spine, with the gates of each register's input cone joining
its fence. They made things far worse (table below). The placer keeps every
cell that is not in a fence out of the fence's box, places each fence's cells
as a dense blob in the middle of the box, and legalising then moves cells by
over 20 um on average. Quadrant fences for the four queues around a central
merge gave 266,095 tracks of overflow and -11.4 ns.

Once the tile read path was registered at the die centre (``u_tile_centre``,
then ``u_tile_spine``), a placement without fences put both new stages, and
the operation and load transports, into the east and middle of the strip, so
that the whole spine run fell into one cycle (-4.22 ns placed, 37,289 tracks).
Small fences for the registers and clock gates of the pipeline stages alone
fix this:

.. list-table::
   :header-rows: 1

   * - fence
     - cells
     - box (um)
   * - ``u_op_south`` (E3)
     - 100
     - 1,450 to 1,800, y 470 to 510
   * - ``u_tile_spine``
     - 66
     - 1,450 to 1,800, y 580 to 610
   * - ``u_load``
     - 81
     - 1,450 to 1,800, y 770 to 805
   * - ``u_op_north`` (E4)
     - 100
     - 1,420 to 1,620, y 1,100 to 1,160
   * - ``u_tile_centre``
     - 66
     - 1,625 to 1,825, y 1,100 to 1,160
   * - ``u_sweep``, ``ev_dispatch``
     - 59
     - 1,450 to 1,800, y 1,210 to 1,240

Gates stay out of the fences. With their input cones the load fence took in
700 gates of the pulse decoder and pulled the decoder's registers up the
spine to y = 775 um.

Results
-------

Slack is the worst setup slack at the slow corner with ideal clocks, after
placement and at global route. Overflow is over the adjusted capacity; no run
had a gcell edge short of free tracks except the fenced units.

.. list-table::
   :header-rows: 1

   * - run
     - placed (ns)
     - global route (ns)
     - TNS (ns)
     - overflow
   * - run 3, compact pins, density 0.68
     - 0.050
     - -1.024
     - -34.0
     - 22,856
   * - later netlist, compact pins
     - -1.211
     - -1.477
     - -109.8
     - 18,935
   * - spread pins, bundle over the whole spine
     - -1.465
     - -2.198
     - -691.4
     - 15,720
   * - spread pins, compact bundle
     - -1.133
     - -1.597
     - -231.2
     - 13,607
   * - the same, unit fences with cones
     - -2.063
     - -2.371
     - -875.0
     - 168,346
   * - the same, strip fence only
     - -2.445
     - -2.972
     - -510.8
     - 33,139
   * - the same, queue quadrant fences
     - -8.302
     - -11.443
     - -8,722
     - 266,095
   * - spread pins, density 0.6
     - -1.326
     - -0.531
     - -0.662
     - 8,872
   * - tile read path at the centre, no fences
     - -4.223
     - -2.401
     - -213.8
     - 37,289
   * - stage fences with cones
     - -0.453
     - -0.615
     - -19.7
     - 15,183
   * - stage fences, registers only, no sweep fence
     - -0.380
     - -0.856
     - -11.4
     - 9,050
   * - stage fences with the sweep (this run)
     - -0.074
     - -0.227
     - -0.630
     - 6,798

The last row comes from the committed settings on the synthesis of commit
53d4ec8 (35,607 cells, 5,587 registers) with the routed partition's views. A
trial with slightly larger boxes read -0.179 ns and 4,990 tracks, and one with
smaller boxes -0.003 ns and 5,600 tracks, so the figures move by about 0.2 ns
between near placements. The worst paths at global route run from the merge
into the bank queues::

    u_merge.g_lane[*].out_*  ->  g_queue[*].u_queue.g_slot[*].entry[*]   -0.23 to -0.1 ns

The floorplan check passes with no miss: pins in the file's order, bundle
under the spine, five chains of 1,376 to 1,377 flops on ``clk`` and 80 on
``axi_clk``.

Unmet
-----

The overflow target is missed: 6,798 tracks on 5,175 gcell edges remain, all
with free tracks, most of them on Metal2 and Metal4 at the die centre between
y = 1,000 and 1,200 um. Lighter adjustments on Metal4 and TopMetal1 (0.1)
halved the figure on a trial placement but cost 0.25 ns at global route, and
were not taken. The merge and the queues still sit where the placer puts
them, the merge in the lower spine (y = 150 to 670 um) and the queues of banks 0
and 3 in the upper spine, since
fences large enough to hold them spoil the placement.
