Shapes inside the outline, decap and supply entry
=================================================

The merged GDS of release 1.0 had NWell 0.240 um and pSD 0.070 um (0.080 um
at the partition's west edge) outside the west and east edges of both
levels. The cause was the rows: the core ran the full die width, and the
cells at the ends of the rows draw their wells and pSD past the cell
boundary. The outline check on the release GDS files of both levels, named
without their folder::

    python3 checks/outline_shapes.py sau_part.gds birch_sau.gds

    MISS  sau_part pSD.drawing 0.080 um outside the west edge, such as sg13g2_xnor2_1 at (-0.080, 351.360)
    MISS  sau_part pSD.drawing 0.070 um outside the east edge, such as sg13g2_fill_1 at (1287.290, 547.920)
    MISS  sau_part NWell.drawing 0.240 um outside the west edge, such as sg13g2_fill_8 at (-0.240, 549.850)
    MISS  sau_part NWell.drawing 0.240 um outside the east edge, such as sg13g2_fill_1 at (1287.120, 549.850)
    MISS  birch_sau pSD.drawing 0.070 um outside the west edge, such as sg13g2_fill_1 at (-0.070, 1670.580)
    MISS  birch_sau pSD.drawing 0.070 um outside the east edge, such as sg13g2_fill_1 at (3145.850, 1670.580)
    MISS  birch_sau NWell.drawing 0.240 um outside the west edge, such as sg13g2_fill_1 at (-0.240, 1666.590)
    MISS  birch_sau NWell.drawing 0.240 um outside the east edge, such as sg13g2_fill_1 at (3145.680, 1666.590)
    8 misses

It exits 1. The top's shapes come from the partitions' rows. Neither level
had decap, and the chip's supply entry at the strap ends had not been
analysed.

Fix
---

- The rows of both levels stop two sites (0.96 um) short of the west and
  east edges. The core keeps the die's width, because the SRAM column and
  the partitions must stand inside it on those edges, and the rows are cut
  back after the macros are placed. The die sizes are unchanged
  (partition 1,287.84 x 1,103.76 um, top 3,146.40 x 2,222.64 um), and so are
  the partition pins and the top's south pins.
- Routing blockages along every edge without signal pins keep signal wires
  0.84 um (Metal1, Metal3, Metal5), 0.96 um (Metal2, Metal4) and 2.28 um
  (TopMetal1) from it: north, south and east in the partition, west, east
  and north at the top.
- Decap fills half of the free row space of each level before detailed
  routing and is fixed there. Plain fill follows routing as before.
- The pin scripts and the floorplan check read the Metal3 and Metal4
  pitches from the technology LEF, and the top's utilisation is held to a
  ceiling of 55% instead of its own setting.

Rule values, from the kit's DRC deck: NW.b 0.62 um, NW.b1 1.8 um, pSD.b
0.31 um, M1.b 0.18 um, M1.f and Mn.f 0.6 um, Mn.b 0.21 um, TM1.b 1.64 um,
TM2.b 2.0 um. The wells of the kit's cells reach 0.24 um and their pSD
0.07 um past the cell boundary.

Decap and M1.b
--------------

The finish stage placed plain fill only, since decap cells had been seen to
break M1.b. To find the cause, the release 1.0 routed partition was given
decap and fill after routing (``filler_placement`` with ``sg13g2_decap_8``,
``sg13g2_decap_4``, ``sg13g2_fill_2`` and ``sg13g2_fill_1``: 49,597 cells),
streamed, and run through the kit's Metal1 table (``run_drc.py
--table=metal1 --mp=2``). It found nothing in 92 s, and the router's own
check found 0 violations. The release 1.0 top, its fill taken out and
refilled the same way (84,974 cells), merged with the release partition,
gave no Metal1 marker either (370 s). The violation was not reproduced at
either level, so its cause is not known. The decap of the current flow
goes in before detailed routing, where the router sees its Metal1, and the
whole-deck DRC of the partition below is the check of that layout.

The first attempt filled all free rows (22,520 cells, 707.9 pF in the
partition, 41,527 and 1,332.7 pF at the top). The partition closed at
+0.222 ns, but at the top the repair after routing found no room: the
placement after it moved 4,264 cells over up to 12 rows, one decap cell by
1,404.5 um, and setup ended at -0.543 ns (TNS -2.843 ns). Half of the
free rows, with the decap fixed, leaves that repair its room.

Results
-------

Both levels were run from floorplan to GDS and views with
``make route-part gds-part views-part gds-top`` (2.2 minutes), twice with
the same final DEFs, then checked with ``make check-outline``,
``make check-ir-edges``, ``make check-part`` and ``make check-top``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - now
   * - shapes outside the outline (both levels)
     - 8 (NWell, pSD at west and east)
     - 0
   * - nearest NWell to the west and east edges, top
     - -0.240 um
     - 0.000 um (the SRAMs' own wells)
   * - nearest NWell to the west edge, partition
     - -0.240 um
     - 0.720 um
   * - routing violations, partition and top
     - 0 and 0
     - 0 and 0
   * - final setup (slow) and hold (fast), partition
     - +0.406 and +0.084 ns
     - +0.336 and +0.069 ns
   * - final setup (slow) and hold (fast), top
     - +0.516 and +0.087 ns
     - +0.574 and +0.066 ns
   * - placed utilisation, partition and top
     - 59.0% and 53.4%
     - 59.0% and 53.5%
   * - decap between VDD and VSS, partition and top
     - none
     - 447.8 pF (14,382 cells) and 782.9 pF (24,570 cells)
   * - top's static drop fed at the strap ends, worst net
     - 1.162% (VDD)
     - 0.350% (VSS)

Timing figures are the layout flow's own (``final`` lines of the finish
logs), not sign-off's.

Sign-off's checks were run on the new layouts by group:

.. list-table::
   :header-rows: 1

   * - level and groups
     - result
   * - ``sau_part`` drc
     - pass, 862 rules of the kit's deck with no marker, the GDS equal to
       the database (804 s); the SRAMs are black boxes, and density was not
       checked
   * - ``sau_part`` placement, macros, grid, routing, antenna
     - pass (5 minutes)
   * - ``sau_part`` slack, electrical
     - pass, setup +0.215 ns and hold +0.065 ns (release 1.0: +0.312 and
       +0.037 ns)
   * - ``birch_sau`` placement, macros, grid, routing, antenna
     - pass (8 minutes)
   * - ``birch_sau`` drc
     - stopped after 23 minutes, when its four deck processes held most of
       the machine's memory and 1 to 3 GB were left

In place of the top's whole deck, the kit's Metal1, NWell and pSD tables
were run on the new top GDS (``run_drc.py --table=metal1 --table=nwell
--table=psd --mp=2``, 574 s). Metal1, which holds the top's decap, and pSD
are clean. NWell gives 32 NW.b markers, each 0.01 um wide, where the backs
of two SRAM pairs abut inside a partition (x from 0 to 0.78, 285.55 to
286.33 and 702.05 to 702.83 um in the west partitions, mirrored in the
east). The release 1.0 top GDS gives the same 32 markers in the NWell table,
so they come from the SRAM layout and the column's abutment, not from this
change. Sign-off's deck takes the SRAM as a black box and does not report
them.

Unchecked
---------

- The SRAM column still stands on each partition's outer edge (the floorplan's
  macro placement was left as it is). The SRAM layout carries NWell and
  Metal3 to its boundary, and the partition's Metal5 straps across the
  SRAMs end on it, so those layers reach the slot's west and east edges
  without lying outside them. The chip keeps the full spacing there.
- The abstracts do not state the distances, because their obstructions
  cover the whole outline. The abstract writer can keep the shapes near the
  boundary as they are drawn (its edge detail), which the views step does
  not ask for.
- The drop at the strap ends takes each partition as a block with its total
  power and does not solve the partitions' own grids from the strap ends.
- Whole sign-off runs were not made on the new layouts, so the top's
  timing, power and IR drop with sign-off's parasitics are unchecked, and
  the drop at the strap ends uses the release run's cell powers by name
  (42,008 of the release's 42,553 powered instances matched).
- The top's whole-deck DRC did not finish (see above), so the top is
  checked by the router, by sign-off's routing group and by three of the
  kit's tables only.
- The SRAM abutment's NW.b markers were not compared with the kit's notes
  on abutting its SRAMs.
SRAM pairs apart
----------------

A gap between the SRAM pairs was tried against the NW.b markers, with the
column's height unchanged so that the bands gave up the room. With 1.26 um
(three Metal3 tracks) the router found no access point for four SRAM pins
(DRT-0073 on ``A_BIST_DIN[28]`` among them), so the pairs' pins must keep
their position on the row grid. With 11.34 um, which moves each pair by
whole rows, the partition routed, but each band lost 7.6 um (91.46 to
83.90 um), detailed routing took 4 minutes instead of under 1, and setup at
the flow's final stage fell from +0.361 to +0.165 ns. The column was left
abutted and the markers are listed as open. The NWell table was not run on
the gapped layout.
