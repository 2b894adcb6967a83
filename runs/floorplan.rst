Floorplan
=========

The slot is laid out in two levels. Each of the four partitions
(``sau_part``) holds one image bank and two lanes with their six SRAMs, and
the top (``birch_sau``) places the four copies around a spine and over a
south strip. The sizes below come from the first synthesis of both levels at
the slow corner.

Partition
---------

The six SRAMs form one column against the partition's east edge, which is
the die's outer edge in every copy. They stand in three facing pairs, each an
SRAM in R0 above one in MX, so that the pins of both face a band of logic
between them. The bank pair is the northern one, then lane 0 and lane 1. The
backs of neighbouring pairs abut, because no pin lies there.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - SRAM (RM_IHPSG13_2P_256x32_c2_bm_bist)
     - 702.83 x 136.97 um, six: 577,600 um2
   * - standard cells from synthesis
     - 29,253 cells, 3,383 flops, 417,649 um2
   * - scan swap (``dfrbpq_1`` 49.0 to ``sdfrbpq_1`` 63.5 um2)
     - +49,105 um2, so 466,754 um2
   * - area needed at 62 %
     - 752,829 um2
   * - core height: six SRAMs and three bands
     - 990.36 um (bands of 56.18 um)
   * - die height, with one spare row at each of the north and south edges
     - 997.92 um
   * - keep-outs: 20 um west of the column, 5 um along each pin edge
     - 19,958 + 21,085 um2
   * - die width
     - 1,374.72 um (2,864 sites)
   * - area left to cells (die less SRAMs and keep-outs)
     - 753,218 um2
   * - utilisation of the synthesized cells
     - 62.0 %
   * - utilisation after placement, repair and tie cells
     - 65.9 % (495,995 um2)

The spare rows keep the Metal1 rails inside the die, since the macros must
lie inside the core. The provisional size was 1,395 x 1,033 um.

All 331 signal pins are on the west edge, which faces the spine, in the
north half. They are on Metal3 at 1.26 um (every third track), grouped by
interface from south to north: clock, reset, test and scan, then loads,
configuration, operations, results, bank updates and bank reads. The span is
437 um, centred in the 499 um of the north half.

The grid has Metal1 rails and TopMetal1 straps of 3.2 um at a 50.4 um pitch,
which are the partition's supply pins. Over each SRAM, Metal5 straps of
2.2 um at a 12.6 um pitch cross its upright Metal4 pins ``VDD!``,
``VDDARRAY!`` and ``VSS!`` and join the TopMetal1 straps. Signals route on
Metal1 to Metal5.

Top
---

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - partition
     - 1,374.72 x 997.92 um
   * - height: strip 140, channel 10, two partitions, middle channel 4.98, one spare row
     - 2,156.76 um
   * - width: two partitions, two channels of 20 um, spine of 455.84 um
     - 3,245.28 um
   * - die area (limit 7.0 mm2) and aspect
     - 6.999 mm2, 1.50 : 1
   * - top cells from synthesis, and with scan
     - 550,660 um2, 627,996 um2 (35,602 cells, 5,328 flops)
   * - area left to cells (strip and spine)
     - 1,390,228 um2
   * - utilisation of the synthesized cells, and after placement
     - 45.2 %, 47.1 %

.. list-table:: Partition placement
   :header-rows: 1

   * - instance
     - place
     - orientation
     - pin edge and pins face
   * - ``u_part0``
     - lower right
     - R0
     - west, north half
   * - ``u_part1``
     - upper right
     - MX
     - west, south half
   * - ``u_part2``
     - lower left
     - MY
     - east, north half
   * - ``u_part3``
     - upper left
     - R180
     - east, south half

All four present their pins to the spine, next to the die centre, and each
keeps its SRAM column on the die's outer edge. Partition ``b`` holds bank
``b``.

The spine is sized by routing, not by cell area. At the provisional 320 um,
with channels of 10 um, about 1,400 to 1,600 nets cross each horizontal cut
of the spine below the die centre, against some 900 vertical tracks, and the
global route overflowed by 107,688 tracks (run record
"Top placement, spine width"). The channels and the spine then took all the
width that 7.0 mm2 allows, and the die has no margin left under that limit.

The 416 signal pins are on the south edge on Metal4 at 1.92 um, in the order
of ``floorplan/south_edge_pins.txt``: AXI4-Lite and resets, pulse port,
``clk`` and ``axi_clk``, bundle port, tile port, then scan. The 130 bundle
pins lie under the spine, from 1,499 to 1,747 um against a spine from 1,395
to 1,851 um. No top signal crosses a partition, because the partitions'
abstracts block Metal1 to TopMetal1 and signals end on TopMetal1.

TopMetal2 straps of 10 um at a 60 um pitch cross the whole die and join the
partitions' TopMetal1 pins. VDD and VSS straps stand 20 um apart, above the
5 um that the kit asks between wide TopMetal2 lines that run side by side
(TM2.bR). In the strip and spine they also join TopMetal1 straps of 3.2 um
at 50.4 um, and through those the Metal1 rails.

Scan
----

Every flop becomes its scan twin after the floorplan and before the grid,
with SE on ``scan_en``. After the first global placement the flops are
stitched by place into chains of one clock domain each, traced from the clock
pin back to ``clk`` or ``axi_clk`` through clock gates. No chain ends on a
synchroniser's first stage. ``scan_en`` gets its buffer tree from the design
repair.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
   * - ``sau_part``
     - 4 on ``clk``
     - 846 to 847
   * - ``birch_sau``
     - 3 on ``clk``, 1 on ``axi_clk``
     - 1,749 to 1,750 on ``clk`` (over 1,500), 80 on ``axi_clk``

The top's 5,248 ``clk`` flops do not fit three chains of 1,500. Either
``TOP_CLK_SCAN_CHAINS`` becomes 4, or the top sheds 748 ``clk`` flops.

Checks
------

``flow/check_floorplan.py`` holds a placed level to these targets: signal
and supply layers against the specification's limits, utilisation within 5
points of the level's target, no cell in a keep-out, the SRAM column and its
orientations, the partitions' orientations against their pin edges, pin
sides and the south edge's order, the die area and channels, and the chains
(one domain each, at most 1,500 flops, every scan flop once, no tail on a
synchroniser's first stage). It exits with 1 on any miss. It failed as it
should on a copy of the partition's DEF with the bank's Q SRAM moved 50 um
west (five misses), and on a copy of the top's DEF with ``u_part1`` in R0
(one miss). On the placed levels it passes the partition and misses only
the three ``clk`` chains of the top.
