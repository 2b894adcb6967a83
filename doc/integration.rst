Birch-SAU integration notes
===========================

Birch-SAU abuts the register-file side of the VLIW core. Every signal pin is
on the slot's long south edge, in the order of the core's interface, so the
core's bundle, pulse, tile and AXI4-Lite wiring runs straight across the
abutment. The pin order and positions are given in the Birch-SAU interface
(section South-edge pin order), and the floorplan's pin file that the pin
placement reads is generated from it. The ports and registers are specified
in the Birch-SAU interface.

The figures below were measured on the layouts of the release 1.5
candidate, which whole sign-off runs of both levels passed (run record
"Sign-off of the release 1.5 candidate"), and in the hand-off set made from that build
at commit 29a9e59. The power goals are checked apart from sign-off, by the
power job's configurations of each level. Figures that were not read again
on that layout say so.
Each hand-off set carries them for its own layout in
``integration_figures.rst``, and the tables here are copied from that file,
so they are refreshed from it when the layout changes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - relation
   * - ``clk``
     - 150 MHz
     - core clock
   * - ``axi_clk``
     - 75 MHz
     - ``clk`` divided by 2 outside the slot, within the phase window of
       the section Clock phase window

The crossing between the two clocks inside the slot is timed, with no
synchroniser, so ``axi_clk`` must come from the same source as ``clk``, and
the chip's tree must hold the phase of the two pins within the window at
every corner. The top's constraints model the window as uncertainty between
the two clocks. The slack of the slot's paths between the clocks is what the
phase may still move beyond the window, 0.158 ns for an earlier ``axi_clk``
and 0.159 ns for a later one, both at the fast corner's hold.

.. list-table:: Worst slack between the clocks, ns
   :header-rows: 1

   * - paths
     - slow setup
     - slow hold
     - typ setup
     - typ hold
     - fast setup
     - fast hold
   * - ``clk`` to ``axi_clk``
     - 1.422
     - 0.473
     - 2.327
     - 0.277
     - 2.686
     - 0.159
   * - ``axi_clk`` to ``clk``
     - 1.892
     - 0.687
     - 2.512
     - 0.345
     - 2.841
     - 0.158

The port delays of the constraints count from the mean clock arrival at the
top's own registers, with the partitions timed by their views. The chip's
clock tree should therefore deliver ``clk`` to the core's registers at that
insertion delay, and ``axi_clk`` to the AXI master's at its own.

.. list-table:: Mean arrival that the port delays count from, ns
   :header-rows: 1

   * - clock
     - slow
     - typ
     - fast
   * - ``clk``
     - 2.353
     - 1.503
     - 1.021
   * - ``axi_clk``
     - 2.555
     - 1.604
     - 1.083

The insertion delay and skew below come from flat timing of the routed
levels with sign-off's parasitics, one corner a session. Min is the earliest
early arrival and max the latest late arrival, with the constraints' derates
of 0.95 and 1.05. The skew is the spread of the sinks' arrivals taken midway
between early and late. Port registers are the first register behind each
data input and the register that drives each output (506 on ``clk``, 77 of
the 80 on ``axi_clk``). All registers include the four partitions' (18,331
on ``clk``). The 48 SRAM clock pins are fed early on a branch of their own
in each partition.

.. list-table:: Clock arrival from the clock pins, ns
   :header-rows: 1

   * - clock
     - corner
     - port registers, min / mean / max
     - port skew
     - all registers, min / max
     - register skew
     - earliest SRAM clock pin
   * - ``clk``
     - slow
     - 2.163 / 2.303 / 2.582
     - 0.182
     - 2.038 / 2.614
     - 0.344
     - 1.362
   * - ``clk``
     - typ
     - 1.378 / 1.474 / 1.646
     - 0.117
     - 1.287 / 1.679
     - 0.244
     - 0.866
   * - ``clk``
     - fast
     - 0.935 / 1.005 / 1.112
     - 0.074
     - 0.856 / 1.150
     - 0.194
     - 0.586
   * - ``axi_clk``
     - slow
     - 2.412 / 2.555 / 2.695
     - 0.028
     - 2.412 / 2.695
     - 0.028
     -
   * - ``axi_clk``
     - typ
     - 1.506 / 1.604 / 1.694
     - 0.028
     - 1.506 / 1.694
     - 0.028
     -
   * - ``axi_clk``
     - fast
     - 1.013 / 1.084 / 1.146
     - 0.025
     - 1.013 / 1.146
     - 0.025
     -

In shift mode both clock pins carry the 50 MHz tester clock.

Clock trees inside the slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level builds its own trees from buffers alone, so that rising and
falling edges pass the same cells: ``sg13g2_buf_16`` at the root, and
``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` below in the
partition, ``sg13g2_buf_2`` to ``sg13g2_buf_16`` at the top. A leaf buffer
drives at most eight sinks, the cell library's fanout limit, within a
cluster at most 150 um wide, and the trunk wires run up to 900 um between
buffers in the partition and up to 600 um at the top. The trunk nets, which
drive tree buffers only, are routed at twice the layer's width and spacing,
and are kept to Metal3 to Metal5 in the partition and to Metal4 to TopMetal1
at the top.
The first buffer of each gated branch is placed beside its clock gate, and
at the top it is an ``sg13g2_buf_8`` or ``sg13g2_buf_16``, whichever gives
the lower worst transition at the gate and at the buffer's loads. Neither
tree aims below the clock-path limit of 0.18 ns, which the Slew limits
document derives from the kit's tables. After the first route each level
sizes up any tree driver whose pins read over 0.165 ns at slow on that
route's extraction. The SRAM clock pins keep their early branch, from an
``sg13g2_buf_16`` beside the partition's clock pin.

``axi_clk`` is brought to the mean arrival of the top's ``clk`` registers by
a planned delay at the root of its tree, lined up at the slow and the fast
corner together. The cell next to the tree is a buffer. Further cells are
added one at a time, each the delay cell (``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd2_1`` or ``sg13g2_dlygate4sd1_1``) or buffer that leaves
the least gap at the worse corner, measured in place, and each placed cell
in turn may then be swapped for another that leaves less. The delay cells
slow down more from fast to slow than the ``clk`` tree, so the two gaps
cannot both reach zero, and the plan is held to 0.08 ns at the worse corner.
In the release 1.5 candidate the tree stage placed one ``sg13g2_buf_4``, two
``sg13g2_dlygate4sd3_1``, one ``sg13g2_dlygate4sd2_1`` and one
``sg13g2_dlygate4sd1_1``, which left ``axi_clk`` 0.052 ns behind ``clk`` at
slow and 0.075 ns ahead at fast on placement's wires. No ``sg13g2_buf_1``
stands on a clock path. Timing repair leaves these cells as they are. Every
pin of the clock network inside the slot must stay within 0.18 ns of
transition at every corner (the Birch-SAU own checks, section Targets).

In flat timing of the candidate every one of its 27,523 clock-network pins
stays within 0.18 ns. The worst reads 0.159 ns at the slow corner and 0.076
ns at the fast corner (run record "Sign-off of the release 1.5 candidate"). The slot's
registers see their clock 2.269 ns after the pin at slow on average in
the hand-off set's clock report, against 2.35 ns in release 1.4. The slot's
clock networks draw 28.2 mW at the workload in sign-off, four partitions at
5.66 mW and the top's own at 5.51 mW, against 27.0 mW in release 1.4 (run
record "Sign-off of the release 1.4 candidate").

Clock phase window
------------------

The chip makes ``axi_clk`` by dividing ``clk`` by 2 in a register beside
the slot, so the ``axi_clk`` pin lags the point where the divider takes
``clk`` by the register's clock to output and the short tree to the pin. The
chip's tree delays ``clk`` to its own pin by the same amount, but a register
and a buffer chain scale differently between the corners, so the two pins
can be in phase at one corner only. On-chip variation moves both sides
further apart.

The window below assumes a divider ``sg13g2_dfrbp_1`` clocked with a 0.1 ns
transition, one ``sg13g2_buf_4`` from its output to the ``axi_clk`` pin with
20 fF of wire and pin, and a ``clk`` side made of buffers whose delay equals
the divider's path at the typical corner. The delays are the kit's Liberty
figures for a rising edge. The early and late phase apply the derates of the
constraints (0.95 and 1.05) to both sides, with an early ``axi_clk`` side
against a late ``clk`` side and the reverse. A negative phase means that
``axi_clk`` reaches its pin before ``clk``.

.. list-table:: Phase of ``axi_clk`` against ``clk`` at the pins, ns
   :header-rows: 1

   * - corner
     - divider clock to Q
     - buffer to the pin
     - ``axi_clk`` side
     - ``clk`` side
     - phase, nominal
     - phase, early
     - phase, late
   * - slow
     - 0.357
     - 0.155
     - 0.512
     - 0.543
     - -0.030
     - -0.083
     - 0.022
   * - typ
     - 0.241
     - 0.097
     - 0.338
     - 0.338
     - 0.000
     - -0.034
     - 0.034
   * - fast
     - 0.166
     - 0.064
     - 0.230
     - 0.224
     - 0.006
     - -0.017
     - 0.029

The functional constraints take the window as 0.085 ns early and 0.035 ns
late, the worst corner on each side rounded up to 5 ps, at every corner.
Sign-off refuses a source latency on a generated clock, so the window is
added to the uncertainty between the two clocks on the checks that each side
shortens. An early ``axi_clk`` shortens the setup of paths into it and the
hold of paths out of it, and a late one the reverse.

.. list-table:: Uncertainty between the clocks, ns
   :header-rows: 1

   * - paths
     - setup
     - hold
   * - ``clk`` to ``axi_clk``
     - 0.285
     - 0.085
   * - ``axi_clk`` to ``clk``
     - 0.235
     - 0.135

A chip whose divider stands further from the slot, or whose tree is
balanced at another corner, must recompute the window and keep it inside
these figures.

With the window, the paths between the registers of the two clocks pass
at every corner on the routed top, timed with the partition's views and
sign-off's parasitics. Their slack is given in the section Clocks, and hold
binds at the fast corner.

In the hand-off set's clock report the mean arrival of ``axi_clk`` at its
port registers is 0.079 ns after the mean arrival of ``clk`` at the ``clk``
port registers at the fast corner, 0.130 ns after at typical and 0.252 ns
after at slow. At the fast corner the two hold margins of the crossing are
within 1 ps of each other (0.159 and 0.158 ns), so the top's ``axi_clk``
tree serves the crossing as well as a planned delay can.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and must stay low
for at least 8 ``clk`` cycles (4 ``axi_clk`` cycles), alone or together.
``rst_n`` resets the whole slot, the AXI slave included. ``axi_rst_n`` resets
only the AXI slave, and core traffic goes on. After ``rst_n`` rises the slot
clears its image banks in 256 cycles before ``bundle_ready`` first rises.

In the AXI domain the synchroniser asserts at the second ``axi_clk`` edge
after the pin falls, and the slave's registers clear at the third. The AXI
ports may transfer up to and including that third edge and take nothing after
it. A read whose address is taken at the second edge is answered at the
third, OKAY, with the value that it would return without the reset, which
after ``rst_n`` is the register's reset value. An address or write data taken
at the third edge is abandoned. The AXI master must not start an access while
it holds ``rst_n`` low, since one taken after the pin falls may be
abandoned.

.. list-table::
   :header-rows: 1

   * - reset
     - asserted
     - released
   * - ``rst_n``
     - at once in the ``clk`` domain; in the AXI domain the slave's
       registers clear at the third ``axi_clk`` edge after it falls
     - 2 ``clk`` edges after it rises in the ``clk`` domain, 2 ``axi_clk``
       edges after that in the AXI domain
   * - ``axi_rst_n``
     - the slave's registers clear at the third ``axi_clk`` edge after it
       falls
     - 2 ``axi_clk`` edges after it rises

Both reset pins reach only the synchronisers at the south end of the spine,
and their wires are bounded at 3.0 ns from the pins in functional mode. In
shift mode each drives every reset pin of its domain, partitions included,
within 15 ns.

Programming rules
-----------------

The slot moves only on valid/ready, so every rule below is about results, not
about timing.

- Set the last-use bit on the last operation of each lane and window. A
  window that is never released blocks the next record for it, and with it
  the pulse port.
- Deliver records in the order in which the bundles use the windows. For
  double buffering, records of set k+1 go to the other window while set k is
  read, and records of set k+2 follow them.
- Write ``TILE_X0`` and ``TILE_Y0`` before the records of a tile, and
  ``TILE_PITCH`` only while no bundle is in flight, for example after an
  unload.
- Keep the phase rate ``k`` at or below 1,024 for a phase error within
  0.111 rad, and records at or below 120 beats for eight updates per cycle.
- A bundle accepted with no unload pending is in the next unloaded tile. The
  first bank write of a bundle that passes without waiting comes exactly 38
  cycles after its acceptance.

Test
----

The slot has ``SCAN_CHAINS`` mux-D chains (21 with the planned sizes): four
in each partition, four on ``clk`` and one on ``axi_clk`` at the top. Each
holds at most 1,500 flops. In shift mode ``scan_en`` and ``test_mode`` are 1
and every reset pin follows its reset port. In functional use both are held
at 0.

Spare cells
-----------

Each level carries groups of spare cells for a metal-only change. Every
group holds one cell of each kind below and three ``sg13g2_tielo`` cells,
which hold all 20 inputs of the group low, eight at most on each. Outputs
are left open. The flop's clock, data, scan and reset pins are tied low
too, so it stays in reset, out of the scan chains and off the clock trees.
The groups stand on a staggered grid over the standard-cell area, alternate
rows offset by half a column, and a grid point that falls on an SRAM or a
partition moves to the nearest free place, in the partition onto the centre
line of the band between two SRAM pairs.

The tables give the map that the placement stage of the release 1.5
candidate wrote for each level. The share counts the spares among the
cells placed at that stage, 32,432 in the partition and 41,061 at the top,
and the reach is the distance from each register to its nearest group.

.. list-table:: Spare groups
   :header-rows: 1

   * - level
     - grid
     - groups
     - cells
     - area
     - farthest register
   * - ``sau_part``
     - 190 x 182.3 um
     - 37
     - 407 (1.25%)
     - 6,512 um2
     - 113.6 um (173 of 3,184 beyond 100 um)
   * - ``birch_sau``
     - 190 x 182.3 um
     - 46
     - 506 (1.23%)
     - 8,096 um2
     - 115.3 um (446 of 5,675 beyond 100 um)

.. list-table:: Cells of a group
   :header-rows: 1

   * - cell
     - each group
     - ``sau_part``
     - ``birch_sau``
   * - ``sg13g2_inv_2``
     - 1
     - 37
     - 46
   * - ``sg13g2_nand2_2``
     - 1
     - 37
     - 46
   * - ``sg13g2_nor2_2``
     - 1
     - 37
     - 46
   * - ``sg13g2_and2_2``
     - 1
     - 37
     - 46
   * - ``sg13g2_or2_2``
     - 1
     - 37
     - 46
   * - ``sg13g2_xor2_1``
     - 1
     - 37
     - 46
   * - ``sg13g2_mux2_2``
     - 1
     - 37
     - 46
   * - ``sg13g2_sdfrbp_1``
     - 1
     - 37
     - 46
   * - ``sg13g2_tielo``
     - 3
     - 111
     - 138

Spares are named after their group and cell, such as
``spare_12_nand2_2_0`` for the NAND gate of group 12, with its tie cells
``spare_12_tie_0`` to ``spare_12_tie_2`` on the nets ``spare_12_low_0`` to
``spare_12_low_2``. The placement stage writes the map with each group's
place in ``reports/spares.rpt`` of the level's layout folder. Every spare
but the flop is dont_touch in the database, and so is every tie net of a
group. The flops are left free, since the tree builder stops on a
dont_touch register.

A change that uses a spare takes the nearest group from the map, clears
dont_touch on the cell and on the tie net that it leaves, since the
database refuses to join or part a pin of a dont_touch net, moves the cell's
inputs from the tie net to the new logic and joins its output to the load.
Inputs that the change does not use stay on the tie net. A flop takes its
clock from the nearest leaf buffer of the tree, its reset from the reset
net of its neighbours and its scan pins from a chain, or stays out of the
chains with its scan enable held low. Only the changed nets are rerouted.
A change inside the partition changes its views, and the top is then timed
and checked again on them.

The partition's outline counts the groups at their own area, beside the
netlist's cells with their growth. When the spares came in, they took the
partition from 1,284.00 to 1,293.60 um wide and the slot from 6.953 to 6.995
mm2 (run record "Spare cells for metal-only changes"). In the release 1.5
candidate the partition is 1,294.56 x 1,099.98 um, the widest that the
slot's 7.0 mm2 allows, at 62.1% utilisation, and the slot is 3,159.84 x
2,215.08 um (6.999 mm2, 1.43 to 1). The spares take 6,512 um2 of each
partition's 511,254 um2 of cells and 8,096 um2 of the top's 809,638 um2,
34,144 um2 in the slot in all. Sign-off of that layout read setup and hold
slacks of +0.320 and +0.077 ns in the partition and +0.241 and +0.150 ns at
the top, and flat timing +0.319 and +0.078 ns (run record "Sign-off of the release 1.5
candidate").

Metal-only change of release 1.6
--------------------------------

Release 1.6 adds ``STATUS.STALLED`` and the metal revision 0x01 in ``ID``
(Birch-SAU interface, section AXI4-Lite registers) to release 1.5's top by
a change of metal and via alone, on 15 of the top's spare cells. The
partitions are release 1.5's.

The masks that change are Metal1 to Metal5 and Via1 to Via4. TopVia1,
TopMetal1, TopVia2, TopMetal2 and every base layer are release 1.5's, and
so are the partitions' layouts. The differences lie within (1,302.1, 17.5)
to (1,529.4, 1,172.8) um, at the south end of the spine (run record
"Metal-only change of release 1.6", section Routing). The top's abstract is
unchanged, byte for byte, but its timing views change at most pins, so a
chip that takes release 1.6 takes its views.

The two flops of the change, ``spare_2_sdfrbp_1_0``
(``request_clear_stalled``, on ``axi_clk``) and ``spare_34_sdfrbp_1_0``
(``STALLED``, on ``clk``), stand out of the scan chains, whose lengths and
order are release 1.5's. Each clock has one more sink, 18,332 registers on
``clk`` and 81 on ``axi_clk`` in the clock report.

.. list-table:: Spares after release 1.6
   :header-rows: 1

   * - level
     - cells
     - used
     - left
   * - ``birch_sau``
     - 46 each of ``inv_2``, ``nand2_2``, ``nor2_2``, ``and2_2``, ``or2_2``,
       ``xor2_1``, ``mux2_2``, ``sdfrbp_1``, with 138 ``tielo``
     - 2 ``inv_2``, 1 ``nand2_2``, 2 ``nor2_2``, 2 ``and2_2``, 1 ``or2_2``,
       2 ``xor2_1``, 3 ``mux2_2``, 2 ``sdfrbp_1``, in groups 0, 2 and 34
     - 353 and the 138 tie cells; group 2 keeps its ``or2_2``, group 34 its
       ``nand2_2``, group 0 all but its ``mux2_2``
   * - ``sau_part``, each of four
     - 37 each of the same eight, with 111 ``tielo``
     - none
     - all 407

Power
-----

The slot's supplies are on TopMetal2 straps, 10 um wide, that run across
the whole slot from the west edge to the east edge. VDD and VSS alternate,
and the pins of the abstract are the straps themselves. The abstract blocks
TopMetal2 over the whole outline, so the chip's grid joins the straps at the
west and east edges and cannot drop vias onto them from above.

.. list-table:: Supply pins
   :header-rows: 1

   * - net
     - straps
     - pitch
     - strap centres from the south edge
   * - VDD
     - 36
     - 60 um
     - 53.78 to 2,153.78 um
   * - VSS
     - 37
     - 60 um
     - 23.78 to 2,183.78 um

The static IR drop inside the slot is at most 2% of the supply, of which 1%
is the top grid's and 1% each partition's. Sign-off measured it with ideal
supplies at the top's TopMetal2 pins and at the partition's TopMetal1 pins.
Its power figure for the slot at the testbench's workload is 228.9 mW, of
which each partition draws 51.7 mW, 5.7 of it in the clock network, and the
top's own cells 22.2 mW, 5.5 of it in the clock network (run record
"Sign-off of the release 1.5 candidate").

The power goals stand in configurations of their own for each level,
which run the bench, placement, power and goals checks alone on the same
layouts. On the candidate both ended open on their goals, with the same
power figures as the whole runs. The slot draws 228.9 mW against its goal
of 221 mW, the partition's clock network 5.66 mW against 4.62 mW and the
top's 5.51 mW against 4.55 mW, and the three goals stay on the pending
list.

.. list-table:: Static IR drop, sign-off
   :header-rows: 1

   * - level
     - VDD
     - VSS
   * - ``birch_sau``
     - 0.104% (1.252 mV)
     - 0.038% (0.451 mV)
   * - ``sau_part``
     - 0.066% (0.797 mV)
     - 0.052% (0.620 mV)

Outline and layers
------------------

The slot is one rectangle of 3,159.84 x 2,215.08 um (6.999 mm2). Its
abstract blocks every routing layer, Metal1 to TopMetal2, over the whole
outline, so no wire of the chip crosses the slot. The signal pins are on Metal4 at the south
edge, all of them under the spine between the two pairs of partitions.

No drawn shape of the slot lies outside its outline. The cell rows stop
0.96 um short of the west and east edges and one row (3.78 um) short of the
south and north edges, in the slot and in each partition, so the wells of
the rows' end cells stay 0.72 um inside. Signal wires keep clear of every
edge without signal pins, by 0.84 um on Metal1, Metal3 and Metal5, 0.96 um
on Metal2 and Metal4, and 2.28 um on TopMetal1. What still reaches the west
and east edges is only the TopMetal2 straps, which the chip joins there.
Each partition lies on the slot's west or east edge, and its SRAM column
stands 0.96 um inside that edge, so no shape of the SRAMs and no Metal5
strap of the partition reaches the outline. On the south edge the signal
pins reach the outline on Metal4.

The chip must therefore keep the kit's spacing of each layer from the
distances below. Beside the west and east edges NWell lies 0.72 um inside,
so a well of another potential must stay 1.08 um outside the slot to keep
the 1.8 um of NW.b1. The table gives the nearest shape of each drawn layer
to each edge in the merged GDS of the release 1.5 candidate, as the hand-off
set gives it within 20 um and ``make check-outline`` reads it. Where both
give a figure they agree, and the north edge's TopMetal2 distance, beyond 20
um, is the check's. The abstract does not carry these distances, because its
obstructions cover the whole outline.

.. list-table:: Shapes at the outline, um
   :header-rows: 1

   * - layer
     - west
     - east
     - south
     - north
   * - NWell
     - 0.720
     - 0.720
     - 5.520
     - 5.430
   * - pSD
     - 0.890
     - 0.890
     - 3.600
     - 3.600
   * - Activ
     - 0.960
     - 0.960
     - 3.630
     - 3.630
   * - Metal1
     - 0.960
     - 0.960
     - 3.560
     - 3.560
   * - Via1
     - 1.275
     - 1.275
     - 3.685
     - 3.685
   * - Metal2
     - 1.270
     - 1.270
     - 0.695
     - 3.635
   * - Via2
     - 1.275
     - 1.275
     - 0.745
     - 3.685
   * - Metal3
     - 0.960
     - 0.960
     - 0.315
     - 3.680
   * - Via3
     - 7.170
     - 7.170
     - 0.325
     - 3.685
   * - Metal4
     - 7.105
     - 7.105
     - 0.000
     - 3.635
   * - Via4
     - 7.300
     - 7.300
     - 0.745
     - 3.685
   * - Metal5
     - 7.105
     - 7.105
     - 0.740
     - 3.470
   * - TopMetal2
     - 0.000
     - 0.000
     - 18.780
     - 26.300

Decap and supply entry
----------------------

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill half of the
free row space of each level. They go in before detailed routing, guided by
the drop on VDD, and are fixed there, and plain fill takes the rest after
routing. Their capacitance was simulated between VDD and VSS at 1.2 V with
the kit's device models at the typical corner (``flow/decap_capacitance.py``):
35.46 fF for ``sg13g2_decap_8`` and 17.92 fF for ``sg13g2_decap_4``. Each
cell joins VDD and VSS, so the capacitance below lies between the two rails
and serves both. The counts below are those of the release 1.5 candidate's
final layouts, as each level's global-route stage placed them.

.. list-table:: Decap between VDD and VSS
   :header-rows: 1

   * - level
     - cells
     - capacitance
   * - ``sau_part``, each
     - 13,948
     - 437.7 pF
   * - ``birch_sau``, own rows
     - 8,037
     - 254.2 pF
   * - slot, four partitions included
     - 63,829
     - 2,005 pF

The chip feeds the straps only at their west and east ends, while sign-off
takes every strap over its whole length as an ideal source. With one source
of the strap's width at each end of every strap (72 on VDD and 74 on VSS),
the slot's powers from the workload and each partition drawing its own total
at its pins, the top's grid drops as below (``make check-ir-edges``). That
is within the top's 1% share of the specification's 2%. With the partition's
own drop from its sign-off run added (0.066%), the candidate's slot drops
0.722%, within the whole 2%.

.. list-table:: Static IR drop, fed at the strap ends
   :header-rows: 1

   * - layout
     - VDD
     - VSS
   * - release 1.5 candidate
     - 0.656% (7.875 mV)
     - 0.485% (5.823 mV)
   * - release 1.4
     - 0.442% (5.298 mV)
     - 0.485% (5.820 mV)
   * - release 1.3
     - 0.586% (7.036 mV)
     - 0.511% (6.130 mV)
   * - release 1.2
     - 0.442% (5.305 mV)
     - 0.467% (5.604 mV)
   * - release 1.1
     - 0.933% (11.190 mV)
     - 0.558% (6.695 mV)

A feed from the west ends only was not analysed on the candidate's layout.
The analysis takes each partition as a block with its total power, as
sign-off's top run does. It does not solve the partitions' own grids from
the strap ends, so a partition's own drop (0.066% on VDD in sign-off, with
ideal sources at its TopMetal1 pins) adds to these figures, and the check
holds that sum to 2%.

Fill
----

The slot's GDS holds no shapes on the kit's fill layers. Its rows are
completed with filler cells, and the fill that brings each layer within the
kit's density bounds is the chip's work. The kit's density deck was run on
the merged GDS of the release 1.5 candidate, the top with the four
partitions and the SRAMs' own layouts (``make check-density``, run record
"Sign-off of the release 1.5 candidate"). It reads each layer's global density over the
slot's 6.999 mm2, and for Metal1 to Metal5 also the density in windows of
800 x 800 um, stepped by 400 um, against a minimum of 25% and a maximum of
75% in each window. The report names every global figure and window outside
the kit's bounds, 100 in 9 rules, and the table gives them by layer. Windows
are given by their corners in um from the slot's south-west corner.

.. list-table:: Density of the merged GDS, release 1.5 candidate
   :header-rows: 1

   * - layer
     - global density
     - kit's bounds
     - windows below 25%
     - worst window
   * - Activ
     - 38.94%
     - 35% to 55%
     -
     -
   * - GatPoly
     - 20.74%
     - at least 15%
     -
     -
   * - Metal1
     - 36.14%
     - 35% to 60%
     - 0
     -
   * - Metal2
     - 20.56%
     - 35% to 60%
     - 25
     - 9.62%, (1200, 0) to (2000, 800)
   * - Metal3
     - 25.00%
     - 35% to 60%
     - 20
     - 10.97%, (1200, 0) to (2000, 800)
   * - Metal4
     - 23.14%
     - 35% to 60%
     - 25
     - 11.80%, (1600, 0) to (2400, 800)
   * - Metal5
     - 16.64%
     - 35% to 60%
     - 25
     - 4.06%, (1200, 0) to (2000, 800)
   * - TopMetal1
     - 13.89%
     - 25% to 70%
     -
     -
   * - TopMetal2
     - 32.96%
     - 25% to 70%
     -
     -
   * - LBE
     - 0.00%
     - at most 20%
     -
     -

Metal2 to Metal5 and TopMetal1 fall short of their global minimum, and
Activ, GatPoly, Metal1, TopMetal2 and LBE are within their bounds. No window
is over its maximum. The windows below the minimum all lie between 400 and
2,800 um from the west edge, over the partitions' logic and the spine, while
those along the west and east edges, over the SRAM columns, keep at least
25% on every metal layer. The worst windows of Metal2, Metal3 and Metal5 are
at the south end of the spine, where Metal5 keeps 4.06%. Sign-off's DRC of
each level does not check density.

Hand-off views
--------------

``make handoff`` makes the set of views for integration in
``build/handoff/birch_sau/``, or in the folder that ``HANDOFF`` names, with
the top's views in ``TOP_VIEWS``. It reads the layouts and the sign-off runs
in ``build/`` and never starts the flow. It stops when the constraints, the
partition budgets, the pin file or its own scripts differ from the commit,
unless ``HANDOFF_LOCAL=1`` is given, and the set then names the changed
files beside the commit. Every file is listed with its SHA-256 in
``SHA256SUMS`` and described in the set's ``README.rst``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``birch_sau.gds``, ``sau_part.gds``
     - the top's layout merged with the four partitions' layout, and the
       partition's layout
   * - ``birch_sau.lef``, ``sau_part.lef``
     - abstracts: outline, pins and obstructions of every routing layer, with
       the gate and diffusion areas on each pin's net where the abstract
       carries none
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views of each level at 1.08 V 125 C, 1.20 V 25 C and 1.32 V
       -40 C
   * - ``birch_sau.v``, ``sau_part.v``
     - routed netlists; the top instantiates ``sau_part`` four times
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each level in each mode, resolved as plain SDC
   * - ``LEVEL_CORNER.spef``
     - parasitics of each level at each corner from its last whole sign-off
       run; the partition's are read once under each instance path
       (``u_part0`` to ``u_part3``)
   * - ``sau_part_budgets.csv``
     - the partition budgets, one row for each group of ports
   * - ``south_edge_pins.txt``
     - the signal pins of the south edge, west to east
   * - ``integration_figures.rst``
     - the figures of these notes for the set's layout

The committed constraints take their port delays from the sign-off
command's helper, which finds the register nearest the mean clock arrival
on the layout at hand. The set's constraints are those files resolved on the
final layout: the router reads the final database with sign-off's
parasitics at all three corners and the committed constraints, and writes
them back as plain SDC. Each port delay then names its reference register,
the one nearest the mean arrival at every corner, so the file is read with
the routed netlist of its level. Sign-off chooses the register for each
corner alone, which moves an arrival or a slack by a few picoseconds. The
first line of each file names the commit.

The budgets file is written by ``flow/budgets.py`` from the tables of the
Birch-SAU partition budgets whose first column is the ports and whose
caption ends in ns. It has a column for each column of the table, and the
number of port bits that each row matches in the partition's functional
constraints.

Timing views
~~~~~~~~~~~~

The timing views are single-level models of each level's ports, one for
each mode and corner (``LEVEL_CORNER.lib`` for the functional mode and
``LEVEL_shift_CORNER.lib`` for shift). Each is written in a session that
loads its corner alone, from the final database with sign-off's parasitics
of that corner, the routed clock trees propagated, and the mode's
constraints less their driving cells, since a driving cell on a clock port
would be counted into every arc. The parasitics come from a run of
sign-off's extraction alone on the final layout, which gives the whole
run's files but for the date in their header, and the set checks that. The
top's views are written over the partition's view of the same mode. Their
clock tree paths carry the insertion delay of each clock pin.

.. list-table:: Constraints of the views, ns
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup / hold
     - port delays outside the slot
   * - ``clk``
     - 6.666
     - 0.2 / 0.05
     - 3.0 (``bundle_*``, scan ports), 3.6 (``pulse_*``, ``tile_*``)
   * - ``axi_clk``
     - 13.332
     - 0.2 / 0.05
     - 5.3 (``s_axi_*``)

The partition's outputs are loaded with the top's wire and pins, measured
on the routed top for each group of ports, and the top's outputs with
10 fF. Cell and net delays are derated by 0.95 early and 1.05 late, and the
uncertainty between ``clk`` and ``axi_clk`` holds the phase window. A view
gives its output arcs as tables of load, so these loads set only the view's
own checks.

Of the partition's 331 pins, only ``rst_n`` has arcs that differ by more
than 2 ps between the slow views of the two modes. In the functional view
``rst_n`` is captured by a register next to its pin, and in the shift view
it drives every reset pin directly, with no hold check. On release 1.3's
views, at the least transitions of their tables, the functional arc is
setup -0.338 ns and hold 0.583 ns at the slow corner (-0.161 and 0.264 ns at
the fast corner), and the shift arc is setup 1.456 ns at slow and 0.508 ns
at fast, for the recovery of the farthest reset pin.

The top's sign-off configuration names one view of the partition for each
corner and has no key for a mode, so the top's sign-off reads the
partition's functional views (``sau_part_slow.lib``, ``sau_part_typ.lib``
and ``sau_part_fast.lib``) in shift mode too, and never its shift views. It
then times ``rst_n`` into the partitions in shift mode against the register
of the functional view, earlier at the slow corner than the reset pins need
it, and with a hold check that shift mode does not have. The 15 ns bound on
the reset ports in shift mode leaves far more than that. Flat timing of
both modes, at both corners, with the partition's routed netlist and
parasitics in place of its views (``make check-flat``), stands in for the
shift view at the top, and times the path to every reset pin in full.
Every other port has the same arcs in both views.

.. list-table:: Clock tree paths of the top's views, rising edge at the least input transition, ns
   :header-rows: 1

   * - clock
     - slow min / max
     - typ min / max
     - fast min / max
   * - ``clk``
     - 1.354 / 2.409
     - 0.867 / 1.553
     - 0.592 / 1.069
   * - ``axi_clk``
     - 2.515 / 2.543
     - 1.573 / 1.601
     - 1.059 / 1.085

Timing inside the slot with the integrating core should use the netlists,
the parasitics and the set's constraints, as the flat timing check does.

Checks of the set
~~~~~~~~~~~~~~~~~

``make handoff`` prints one line for every item, starting with ``ok`` or
``MISS``, and stops at the first check with a miss. Each check missed as it
should on the bad input in the last column, made on the earlier outline's
set. The set made from the release 1.5 candidate's build at 29a9e59 passed
every check (92 items), with the sign-off verdict PASS at both levels (run
record "Sign-off of the release 1.5 candidate"). The set made from the release 1.4
candidate's build passed every check (90 items) but the sign-off verdict of
both levels, which it reported as open on the power goals alone, as its
rule allowed, and a report with another group failed gave a miss there
(run record "Sign-off of the release 1.4 candidate"). The set made from
the release 1.3 candidate's build passed every
check (92 items) at commit dd74b29. The set of the release 1.2 run passed
every check (92 items) at its release commit ac6d5db. The set of the release 1.1 run passed every check
(92 items) at commit 3112598; the first two attempts on that run stopped in the hand-off rules,
on a missing shift view of the partition and on decap cells, which
sign-off's netlist leaves out, in the comparison of the routed netlists. The views
check came after the release. It missed on its bad inputs with rebuilt
views of both levels, checked against the release run's parasitics and
against a log edited to name a missing file, and passed against the
extraction of their own layout.

.. list-table::
   :header-rows: 1

   * - check
     - holds
     - missed on
   * - sources
     - the constraints, budgets, pin file and hand-off scripts are committed
     - the hand-off scripts before their commit
   * - inputs
     - both sign-off runs passed; the build files that they read are
       unchanged; each final database writes the DEF that sign-off read;
       each routed netlist, decap cells aside, has the connections of the
       one sign-off timed
     - a sign-off report with one input checksum changed, one with a
       failing verdict, a DEF with one character added, a partition
       netlist with one SRAM data pin on another net
   * - constraints
     - no ``source`` line and no helper call; the commit on the first line;
       every constraint, reference registers aside, equal to what sign-off
       applied at each corner; each mean arrival within 5 ps of sign-off's
     - a ``source`` line of the helper, one port delay at 3.5 ns, a mean
       arrival 0.1 ns off
   * - read back
     - each SDC read alone in openroad with the set's netlist, views and
       parasitics, without a message; worst setup and hold slack within
       5 ps of sign-off's at every corner and mode
     - a delay on a port that does not exist (a warning), a setup
       uncertainty of 0.3 ns (slack 0.105 against 0.205 ns on the earlier outline), a helper call
       (the read stops)
   * - budgets
     - every budget row matches constrained ports, whose delay outside is
       the table's
     - a row at 3.5 ns against the constraints' 4.0 ns, a document without
       the table
   * - pin order
     - the pin file lists the abstract's south-edge pins west to east
     - two pins swapped
   * - views
     - every timing view was written with the parasitics of its level's
       last whole sign-off run, or with an extraction of the same layout
       that equals them but for the date
     - views of a layout other than the signed-off one, a view log that
       names a missing parasitics file
   * - abstract
     - the top's abstract of a metal-only change equals the one of the
       base's set byte for byte, or the parts that differ are named; the
       base's abstract is as its set's checksums list it
     - an abstract with one rectangle of ``bundle_ready`` moved by 0.01 um,
       a base abstract that does not exist, a base abstract with one line
       added after its set's checksums
   * - clocks
     - the clock report has every clock, corner and group of sinks, and
       paths between the clocks
     - constraints without ``axi_clk``
   * - files
     - every file of the set present and described
     - a timing view missing, an extra file

Metal-only change
~~~~~~~~~~~~~~~~~

``make handoff-eco`` makes the set of release 1.6's metal-only change in
``build/handoff/birch_sau-eco/`` by the rules and checks of ``make
handoff``. The top's files come from the change's final layout in
``build/birch_sau-eco/`` and from the whole run of the change's own
sign-off configuration, ``birch_sau-eco``. These are the merged GDS, the
routed netlist, the parasitics at the three corners, the constraints of
both modes resolved on the change's final database, and the timing views of
both modes at the three corners written from that database in
``build/birch_sau-eco/views/``. The partition's files are made as for
release 1.5's set, from its unchanged layout and sign-off run. The checks
judge the top with the change's run, so the set is made only when that run
and the partition's have passed, and the set's ``README.rst`` names the
change and its configuration's verdict.

A metal-only change keeps the top's abstract. The set's ``birch_sau.lef`` is
written from the change's database and compared with the abstract of
release 1.5's set in ``build/handoff/birch_sau/``, which ``make handoff``
makes first. The abstract check misses when they differ, and names each
pin, the obstructions or the macro's own lines that differ.

In the release run of 1.6 at 42841bf, ``make handoff`` made release 1.5's
set again with its 92 checks passed, and ``make handoff-eco`` made the
change's with 93, the abstract check among them: the change's
``birch_sau.lef`` equals release 1.5's byte for byte. The set's README
names the change and the verdict of its configuration, ``SIGNOFF PASS``.
Its clock report gives the mean arrival of ``clk`` at slow over the
slot's 18,332 flops as 2.269 ns, as release 1.5's over 18,331, and of
``axi_clk`` over 81 flops as 2.556 ns (release 1.5: 2.555 ns over 80).
The table below comes from a partial run of the change's configuration in
the working build, whose layout the release run rebuilt byte for byte.

.. list-table:: The change's top against release 1.5's at the slow corner
   :header-rows: 1

   * - figure
     - release 1.5
     - change
   * - ``clk`` clock tree path, min / max, ns
     - 1.354 / 2.409
     - 1.354 / 2.408
   * - ``axi_clk`` clock tree path, min / max, ns
     - 2.515 / 2.543
     - 2.516 / 2.552
   * - read-back setup / hold slack, func, ns
     - 0.239 / 0.419
     - 0.239 / 0.419
   * - read-back setup / hold slack, shift, ns
     - 7.602 / 0.420
     - 7.082 / 0.420
   * - registers on ``clk`` / ``axi_clk`` in the clock report
     - 18,331 / 80
     - 18,332 / 81

