Birch-SAU implementation plan
=============================

Birch-SAU is the backprojection scatter-accumulate slot of the radar imaging
DSP. It sits against the register-file side of the VLIW core, which issues one
bundle of eight lane operations per cycle. Each lane computes the contribution
of one radar pulse to one pixel of a 32 x 32 tile, the top merges the
contributions aimed at the same pixel, and four image banks accumulate them.
The slot is built in IHP SG13G2 for 150 MHz at the slow corner (1.08 V,
125 C), with hold also met at the fast corner.

What the ports and registers show is specified in the Birch-SAU interface.
This document gives the structure, the pipeline, the clocks, the floorplan
and the budgets, and derives the main sizes and margins.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off level
     - ``birch_sau``
   * - hardened partition
     - ``sau_part``, instances ``u_part0`` to ``u_part3``
   * - package
     - ``birch_sau_pkg``
   * - sizing parameter
     - ``LANES_PER_PART``, 1 to 2, set to 2
   * - derived sizes
     - ``PARTS`` = 4, ``BANKS`` = 4, ``LANES`` = 8
   * - SRAM wrapper
     - ``sram_2p_256x32`` around ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - cell wrappers
     - ``clock_gate`` (``sg13g2_slgcp_1``), ``sync_2ff``, ``reset_sync``,
       ``reset_test_mux``
   * - modes
     - ``func``, ``shift``
   * - clocks
     - ``clk`` (150 MHz), ``axi_clk`` (75 MHz)

The partition is instantiated four times with no parameter override.
Partition ``b`` holds bank ``b`` and lanes ``2b`` and ``2b+1``. Each lane owns
two SRAMs (even and odd samples of both echo windows) and each bank two (I and
Q accumulators), so the slot holds 24 SRAMs.

Pipeline
--------

The latency from the edge that accepts a bundle to the edge that writes the
bank is fixed at 38 edges, two under the specification's limit of 40. The
compiler schedules tile reads against this figure, so no stage may be added
without taking one out elsewhere.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - where
   * - E0
     - bundle skid buffer entry
     - spine, south end
   * - E1
     - pairwise pixel compare and per-bank demand
     - spine, south end
   * - E2
     - admission and issue
     - spine, south end
   * - E3, E4
     - lane operation transport
     - spine
   * - E5
     - partition input pin register (lane stage L0)
     - partition
   * - E6 to E26
     - lane stages L1 to L21
     - partition
   * - E27
     - lane stage L22, partition output pin register of the valid and
       the pixel
     - partition
   * - E28
     - partition output pin register of the contribution (L23), merge
       input register of the valid and the pixel
     - partition, spine centre
   * - E29
     - merge compare, replicated for each adder tree, and the
       contributions
     - spine centre
   * - E30, E31
     - merge adder trees
     - spine centre
   * - E32
     - bank queue head, after the crossbar
     - spine centre
   * - E33
     - partition bank pin register (P0)
     - partition
   * - E34
     - band register, drives the SRAM read port
     - partition
   * - E35
     - SRAM read
     - partition
   * - E36
     - read data register at the SRAM pins
     - partition
   * - E37
     - sum register, drives the SRAM write port
     - partition
   * - E38
     - SRAM write
     - partition

Every partition port is registered next to its pin on both sides. The valid
and the pixel of a result leave the partition one edge ahead of its
contribution, taken from lane stage L21, so the merge registers them at its
input at E28 and compares the pixels in a cycle of its own. The transport from
the partition pins to the merge, which sits at the die centre where the
partitions present their pins, is then a plain wire. The read data leaves
under a nanosecond of its cycle at the slow corner (clock to data 5.25 to
5.57 ns), so it goes straight into a register at the SRAM pins, and every SRAM
input comes from a register in the band beside it.

Lane stages
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stages
     - work
   * - L1 to L7
     - the operation's pixel, window and valid only
   * - L8
     - pixel position relative to the antenna (``dx``, ``dy``, ``dz``) and
       the range check
   * - L9
     - three squares in carry-save form and their sum ``S``
   * - L10 to L16
     - square root, 21 bits in seven stages (5, 3, 3, 3, 3, 2 and 2 bits)
   * - L17
     - window offset, sample index and fraction, validity, phase, and the
       SRAM read address registers
   * - L18
     - SRAM read
   * - L19
     - read data registers at the SRAM pins
   * - L20
     - interpolation and quarter-wave table lookup
   * - L21
     - rotation
   * - L22
     - zeroing of invalid operations and the lane's output register of the
       contribution

The idle stages sit at the input, where they cost only the pixel, window and
valid flops that travel to the end anyway. They leave room to split the root
stages if placed timing calls for it.

All geometry of a window is used at or before L18, so a new record may start
loading once the SRAM read of the window's last operation has passed. For an
operation admitted at edge A that read is at A + 21.

Bank
~~~~

A bank update reads port B of the I and Q SRAMs and writes port A three edges
later. The SRAM's read data is undefined when a read and a write of one
address fall on the same edge, and a same-pixel update at distance 1, 2 or 3
reads before the earlier write lands. The bank therefore forwards the newest
of the three sums in flight. The tile sweep's read-and-clear runs through the
same pipeline and takes part in forwarding.

Queues and admission
--------------------

A bank takes one update per cycle. The lane pipeline never stalls, so
admission keeps an exact model of each bank queue,
``B = max(B - 1, 0) + n_b``, where ``n_b`` is the number of distinct pixels
of bank ``b`` in the admitted bundle. A bundle can name up to eight distinct
pixels of one bank, so a queue of eight entries, head included, always takes
one bundle into an empty queue. Deeper queues would only help bursts aimed at
one bank, which the compiler avoids.

Spread bundles with two pixels in each bank give ``n_b`` = 2. The backlog
grows by one each cycle until it reaches eight, after which a bundle is
admitted every second cycle and the banks run at four updates per cycle. The
queue wait, up to seven cycles, then adds to the fixed latency.
Pulse-parallel bundles name one pixel, so each is one bank write, and
consecutive pixels rotate over the four banks. They are admitted every cycle
and give eight updates per cycle.

A refused bundle waits in a three-entry skid buffer and then in the
one-bundle compare stage (E1), so up to four accepted bundles wait.
``bundle_ready`` is a register, so the refusal is seen one cycle late: after
an edge it is 1 when at most one bundle is left in the buffer after that
edge, not counting a bundle that the edge accepted, which leaves the third
entry for a bundle that arrives in the next cycle.

Echo loading rate
~~~~~~~~~~~~~~~~~

Eight updates per cycle use up eight windows every 1,024 cycles. The
release of a window set waits for the last read of the set, 21 edges after
its last bundle is admitted, and the header of the next record for that
window waits for the release. The eight records of the next set therefore
have about 1,000 cycles, which holds records of at most 120 beats (a
header, two geometry beats and 117 sample beats, so 234 samples) with
margin.

Clocks
------

``clk`` enters on its south-edge pin and runs up the spine to the four
partition clock pins and the top's registers. ``axi_clk`` is divided from
``clk`` outside the slot and arrives in phase with it, so the functional
constraints declare it as a generated clock of the ``clk`` port, divided by 2,
on its own port. The AXI ports are timed against ``axi_clk`` with 5.3 ns of
its 13.3 ns period outside.

The configuration and status registers are in the ``clk`` domain. The two
clocks are synchronous and edge-aligned, so the crossing is an ordinary timed
path with no synchroniser. An ``axi_clk`` signal is seen at two ``clk`` edges,
so the ``clk`` side takes the phase of ``axi_clk`` from a toggle register in the
AXI domain and acts on each write once.

Partition trees are built inside the partitions. The top balances its own
registers against the insertion delay that the partition timing views give.
The ``axi_clk`` tree serves only the AXI slave and is balanced with the
``clk`` registers that exchange data with it. Port budgets count from the
mean clock arrival at the port registers, so the integration notes give the
insertion delay for the chip's clock tree to match.

Resets
~~~~~~

``rst_n`` asserts asynchronously in the ``clk`` domain and is released through
``reset_sync``. It also resets the AXI domain. The AXI domain's reset, the
AND of ``axi_rst_n`` and ``rst_n``, is synchronised to ``axi_clk`` at both
edges, and every AXI register uses it synchronously, so an asynchronous
assertion never changes a register that launches into the ``clk`` domain
between edges. Partitions receive the ``clk`` domain's reset through two
registered stages along the spine, no more than the data transport, and
register it once more at their pin.

Test
~~~~

Scan is mux-D and full, with separate chains for ``clk`` and ``axi_clk``, so
no chain needs a lockup latch. A chain holds at most 1,500 flops. Each
partition has four chains of its own, declared as ports in the RTL, and the
top has four on ``clk`` and one on ``axi_clk``. In shift mode both clock ports
carry the 50 MHz tester clock, ``scan_en`` and ``test_mode`` are 1, clock gates
are open, and every reset pin, in the partitions too, follows its reset port
through ``reset_test_mux``, so shift data never reaches a reset.

Floorplan
---------

The slot is one rectangle of about 1.4 to 1 within 7.0 mm2. About 1.4 to 1
means a long side from 1.35 to 1.45 times the short side. All wide
interfaces sit on the long south edge, in the core's pin order. West to east
that order is AXI4-Lite and resets, pulse port, ``clk`` and ``axi_clk``,
bundle port, tile port, then scan, and every pin lies under the spine (the
Birch-SAU interface, section South-edge pin order). The bundle pins are
centred on the spine because the bundle is the widest and most
latency-critical interface.

.. list-table::
   :header-rows: 1

   * - region
     - plan
   * - spine
     - centred, from the south edge to the north edge: interface registers,
       admission, AXI slave, configuration and reset synchronisers at its
       south end, then transport, merge, queues, crossbar and tile sweep
   * - partitions
     - four, two each side of the spine, stacked, the southern pair one row
       above the south edge; channels of 5 um to the spine and a middle
       channel of 7.56 um
   * - orientation
     - ``u_part0`` lower right R0, ``u_part1`` upper right MX, ``u_part2``
       lower left MY, ``u_part3`` upper left R180

The plan first had a south strip across the full width for the interface
logic. That strip held only 223,000 um2 of cells in 0.45 mm2, and with the
partitions sized for 62% the spine left beside it could not carry the
vertical traffic (run record "Outline at 1.4 to 1 and 62 %"). The
interface logic now sits at the south end of the spine, right above its
pins.

Each partition has all its pins on the edge that faces the spine (west in its
own frame), packed on every second Metal3 track and ending 20 um from the
corner that faces the die centre. The mirrored placement then brings every
partition's pins to the die centre, where the merge, queues and crossbar
sit, so one pin set serves four instances at the same distance. The longest
top wires are the spine runs between the interface logic and the centre,
about 1.1 mm. They stay in the top's own region, run north and south on
Metal2, Metal4 and TopMetal1, and are pipelined. No top signal crosses a
partition or an SRAM.

Inside a partition the six SRAMs (702.83 x 136.97 um each) form one column
against the outer edge, in three facing pairs: lane 0 even and odd, lane 1
even and odd, bank I and Q. Each pair turns its pin edges toward a band of
logic between them, which holds the registers at the SRAM pins. The rest of
the logic fills the partition between the column and the pin edge.

Area
~~~~

The layout scripts derive both outlines from the netlist and a few sizes.
The partition is six SRAM heights, three bands of 89.36 um and two seams of
1.26 um between the backs of neighbouring pairs, with a spare row at each
edge (291 rows, 1,099.98 um). The bands were 91.46 um in release 1.2 with
the backs abutted. One row less leaves the 7.0 mm2 room for 6 um more
partition width, and the seams keep the bit lines that the kit's SRAM ends
on Metal2 0.03 um inside its top edge 1.32 um apart, where they were
0.06 um apart against the 0.21 um of M2.b. The seams are three track
pitches, a third of each taken from each band, so every SRAM's pins keep
their track offsets. The GDS joins the NWell columns of the two SRAMs across
each seam, since sign-off's DRC takes the SRAMs as black boxes and their
wells for different nets, which NW.b1 holds 1.8 um apart. The width gives the routed cells 62% of the area left
beside the SRAMs and keep-outs. The routed cell area is taken as the
synthesized cells with scan flops (455,514 um2 in the current netlist)
times the growth that the clock tree and repairs add, 1.131 with the data
transition limit of 0.64 ns (run record "Partition inputs at the top's
edges"). With keep-outs of 10 um west of the SRAM column and 3 um along its
pin edges (23,651 um2) this asks for 1,303.20 um. The 7.0 mm2 allows
1,294.56 um, so the width is held there, and the routed partition lands at
62.4%. The die is then two partitions and their channels beside a spine of
560.64 um, 3,159.84 um wide, and two partitions with the middle channel and
a spare row at each edge, 2,215.08 um tall: 6.999 mm2 at 1.43 to 1. The
spine width is what the 7.0 mm2 left when the partitions were first sized.

The top has no utilisation target in the specification. Its placed cells
must stay at or below 61% of the die less the partitions and keep-outs.
The ceiling was first 55%, the share that the top's routed cells (703,600
um2) took of the 1.27 mm2 that 7.0 mm2 leaves beside four partitions at
62%. The data transition limit of 0.64 ns then added buffers along the
spine's long wires, and with the top's repairs kept to the stronger cells
the top placed at 60.4% and routed with no violation (run record
"Partition inputs at the top's edges"), so the ceiling is that figure
rounded up. The same cells that routed on the spine of 560.64 um at 53.5%
overflowed by 17,028 tracks with a spine of 411.84 um (run record "Outline
at 1.4 to 1 and 62 %"), so the ceiling leaves little room for growth.

Edges
~~~~~

No drawn shape of either level lies outside its outline. The rows of both
levels stop two sites (0.96 um) short of the west and east edges: the
wells of a row's end cells reach 0.24 um past it, and half of the well
spacing NW.b (0.31 um) is kept beyond that, rounded up to whole sites. The
spare row at the south and north edges does the same there. The core keeps
the die's width, because the SRAM column and the partitions stand on the
west and east edges, and the rows are cut back after the macros are
placed. Signal wires keep the widest-line space of their layer (M1.f and
Mn.f 0.6 um, TM1.b 1.64 um), rounded up to the layer's pitch, from every
edge without signal pins, through routing blockages along those edges.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route signals on Metal1 to Metal5 and carry their grid on
TopMetal1, with Metal5 straps crossing the SRAMs' Metal4 supply pins. The top
routes signals on Metal1 to TopMetal1 and carries power on TopMetal2 straps,
joined to the partitions' TopMetal1 pins and, in the spine, to TopMetal1
straps and Metal1 rails. TopMetal2 lines wider than 5 um keep 5 um
from a neighbour that runs alongside for over 50 um (the kit's TM2.bR).

The static IR-drop limit of 2% is shared between the levels, since their
drops add: 1% for the top grid and 1% inside a partition. Each level's
sign-off configuration carries its own 1%.

Budgets
-------

Every partition port is registered next to its pin on both sides, so a
partition boundary path is one register, a wire and one register. The port
budgets of the partition are derived from the top floorplan for the farthest
pin and are given, with their derivation, in the Birch-SAU partition budgets.
They are held unchanged through flat timing.

Verification
------------

The reference model is a bit-exact Python model of the slot, described in the
Birch-SAU reference model. It generates the cases that the top testbench
reads. The testbench is written from the interface, checks every tile beat,
the counters and the latency, and has twelve runs: a sustained pulse-parallel
workload that loads the next window set while the current one is read (it
prints the throughput and latency figures and gives the activity for power),
a spread workload, random bundles with merges and bank conflicts, tile
unloads against updates in flight, window edges and loads against reads,
AXI accesses, malformed pulse records, and the five reset runs below. The
partition is tested in place by the same testbench. The bank forwarding is
also proved formally. The accumulation is commutative and the
forwarding is a pipeline hazard, so no protocol model is needed.

Reset runs
~~~~~~~~~~

Every reset in these runs is held low for exactly 8 ``clk`` cycles, the
minimum in the Birch-SAU interface, section Resets, and each run starts from
a random state under its own seed. Offsets into an access are counted in
``clk`` cycles from the one in which the master raises its request, so they
fall in both halves of an ``axi_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - run
     - resets
     - checked
   * - ``reset_core``
     - ``rst_n`` in bundle, record and AXI traffic, in a tile sweep, during
       the clear after release, and after 1, 2, 3 and 40 beats of a record
       with fifteen windows FULL and a bundle waiting for the sixteenth
     - ready and valid low in reset; afterwards every window waits for a
       record of its own, no earlier bundle is written and every register
       reads its reset value; bundle, pulse and AXI requests raised in the
       first cycle after release are served, ``CMD.UNLOAD`` as the first
       access giving a zero tile
   * - ``reset_axi``
     - ``axi_rst_n`` at offsets 0 to 11 into a write and 0 to 5 into a read,
       every 40 to 80 cycles in bundle and record traffic, twice in a tile
       sweep and over its last beat
     - bundles, beats and tile beats go on through the reset; registers,
       counters and ``STATUS`` are kept; a write in the first cycle after
       release is served
   * - ``reset_both``
     - both together at either ``clk`` cycle of an ``axi_clk`` cycle, at
       every offset into a write and with ``test_mode`` raised; released in
       either order, 1, 2, 3, 4, 8, 30 and 290 cycles apart
     - reset values after the later release, an access in its first cycle,
       ``bundle_ready`` high while only the AXI slave is still in reset
   * - ``reset_access``
     - each reset alone at every offset from 1 to two cycles past the
       response of a ``TILE_X0`` write and a ``TILE_Y0`` read, with the
       response taken at once and held off for 2 ``axi_clk`` cycles; the
       master drops its requests when it asserts a reset
     - after ``axi_rst_n``, ``TILE_X0`` holds the old or the new value on
       two reads (the new one if answered) and every other register and
       counter is kept; after ``rst_n``, every register reads its reset
       value; no response follows the release
   * - ``reset_window``
     - as ``reset_access``, with a master that goes on until the AXI
       domain's synchroniser asserts, at the second ``axi_clk`` edge after
       the fall
     - as ``reset_access``, and no response from the third ``axi_clk`` edge
       after the fall to an access whose address or data transferred after
       the reset fell

The AXI ports may transfer up to and including the third ``axi_clk`` edge
after a reset pin falls, at which the slave's registers clear (the
interface, section Resets): a read whose address is taken at the second edge
is answered at the third. No slave can promise no response to an access
taken after the fall, since a response raised at the address transfer is
taken at the next edge and the slave sees the reset only through its
synchroniser. The run's master drops its requests and ready signals once the
synchroniser asserts, so it takes no response at the third edge and offers
no address there; those two cases of the interface are not exercised by
this run.
