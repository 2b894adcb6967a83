SRAM seams: NWell joins and a gap
=================================

The kit's NWell table found 32 NW.b markers, each 0.01 um wide, in the
merged GDS of release 1.2, where the backs of two SRAMs abut between
neighbouring pairs in each partition. Sign-off's DRC takes the SRAM as a
black box and cannot see them. The new own check (``make check-sram-drc``,
Birch-SAU own checks, section SRAM seams) runs the kit's tables of every
layer that the SRAM draws within 1 um of its boundary, in clips around the
SRAMs of the merged GDS.

Read in its own frame, the kit's SRAM ends four NWell columns 0.005 um
below its top boundary (from x 0, 285.55, 416.5 and 702.05 um), while the
others reach it, which gives four markers at each of the eight seams. Both wells
are on VDD in this design, since ``VDD!`` and ``VDDARRAY!`` connect to one
net.

NWell joins
-----------

The GDS writer first joined each pair of facing columns with an NWell box
0.70 um tall over the width they share, which meets NW.a on its own, as
sign-off's black-box DRC sees it without the columns (8 joins a
partition). Sign-off's DRC passed the partition with the joins (run 6 of
run record "Partition inputs at the top's edges"), and the kit's NWell
table gave no NW.b. The seam check, with all 14 tables, still missed:

::

   MISS  SRAM seams: ... 8,272 markers (M2.b 8,272)

The kit's SRAM ends 1,034 Metal2 shapes, the bit-line ends labelled
``A_BLC_TOP``, ``A_BLT_TOP``, ``B_BLC_TOP`` and ``B_BLT_TOP``, 0.03 um
inside its top boundary. Two macros mirrored onto that edge leave 0.06 um
between them, where M2.b asks for 0.21 um. The kit's SRAM placed alone
passes every table, and the ``metaln`` table on the whole partition, without
clips, gave the same 2,068 markers, so they are not cut ends. A Metal2 join
would short the bit lines of two macros.

Gap
---

The backs of neighbouring pairs were then set 1.26 um apart. That is three
Metal1 track pitches, and a third of each seam comes out of each band, so
every SRAM keeps the track offsets of its pins. The seam check gave no
marker in its 14 tables, and the NWell columns, 1.26 um apart, cleared NW.b
without joins. Sign-off's DRC then failed:

::

   fail rule/NW.b1: 264 of '5.1.NW.b1 : Min. PWell width between NWell
     regions (different net) is 1.8 um' at (1007.66, 732.27) in sau_part ...

Sign-off takes the SRAMs as black boxes, so it cannot see that both wells
are on VDD, and holds them 1.8 um apart. A seam of 2.52 um, six pitches,
would clear that alone, but its partition stopped in detailed routing:

::

   [ERROR DRT-0073] No access point for
     g_lane\[0\].u_lane.u_windows.u_odd.u_macro/A_BIST_ADDR[5]

The seam moves the pin edges of the middle pairs against the rows by a
third of the seam. At 2.52 um the first rail of a band lay 0.79 um from the
pins of ``g_lane[0]``'s odd SRAM, and the rail's via stack down from the
TopMetal1 strap at x 945 um stood beside ``A_BIST_ADDR[5]`` on Metal2. The
seam stays at 1.26 um, and the GDS writer joins each of the 132 facing pairs
of NWell columns at each seam with a box over their shared width that
reaches 0.35 um into both macros, so that the two wells are one region and
the join meets NW.a on its own, as the block's DRC sees it.

.. list-table::
   :header-rows: 1

   * - layout
     - seam check (NW.b, M2.b, other)
     - sign-off DRC
   * - release 1.2, backs abutted
     - 32 and 8,272 (top), 8 and 2,068 (partition), 0
     - pass
   * - abutted, NWell joins
     - 0 and 8,272 (top), 0 and 2,068 (partition), 0
     - pass (partition)
   * - 1.26 um seams
     - 0, 0, 0 (partition)
     - NW.b1 264 (partition)
   * - 2.52 um seams
     - not run
     - not run, routing stopped
   * - 1.26 um seams, NWell joins
     - 0, 0, 0 (partition)
     - pass (partition)

The seams cost 0.84 um of each band (89.36 um), in a partition that is also
one row shorter than in release 1.2. The partition's final stage gave
setup +0.186 ns and hold +0.101 ns with the seams, against +0.173 and
+0.094 ns with the abutted backs, which is within the spread between runs.

Not checked here
----------------

The check runs the kit's main tables only. The extra rule set, density,
antenna, off-grid and forbidden-layer decks are not run on the clips. The
kit's DRC on the whole merged GDS, as the chip's own DRC will run it, was
not run.
