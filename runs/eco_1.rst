Metal-only change of release 1.6
================================

Release 1.6 adds ``STATUS.STALLED`` and the metal revision in ``ID`` to the
top of release 1.5 by a change of its metal and via layers alone. The RTL
change (``eco/rtl.patch``) and the test change (``eco/tb.patch``) are
applied by ``make eco-src`` to a copy in ``build/birch_sau-eco/src``, so
that ``rtl/`` and ``tb/`` stay as release 1.5 built and judged them. The
layout change is ``flow/eco.tcl`` with the edit list
``eco/top_spares.tcl``, run on release 1.5's routed top database by ``make
eco-top``. The partitions are not touched. This record gives the working
build's runs at 503c546 to 24d6142; the release run's figures are in
Birch-SAU releases, section Release 1.6.

The change
----------

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - access, reset
     - function
   * - ``STATUS`` (0x008)
     - 3 ``STALLED``
     - RO and W1C, 0
     - set at every ``clk`` edge at which ``bundle_valid`` is 1 and
       ``bundle_ready`` is 0; cleared by a 1 written to bit 3, an event at
       the same edge setting it again
   * - ``ID`` (0x000)
     - 15:8 metal revision
     - RO, 0x01
     - 0x00 up to release 1.5

In the RTL, ``STALLED`` is a register beside ``TILE_DONE`` and
``PULSE_ERR`` in the ``clk`` domain, and its clear request
``request_clear_stalled`` a register beside theirs in the ``axi_clk``
domain, taken at a write of the ``STATUS`` word with byte 0's strobe and
data bit 3 and cleared at the write's act edge. The read multiplexer adds
``STALLED`` to bit 3 of ``STATUS`` and the constant 0x01 to bits 15:8 of
``ID``. Synthesis of the patched copy gives 35,997 cells and 5,677
registers, against release 1.5's 35,958 and 5,675.

Mapping on spares
-----------------

No tool computes the patch, so the new logic was mapped by hand onto the
spare groups nearest the nets that it reads, in gates that the groups hold.
The release 1.5 netlist already has each signal that the RTL change
reads: the write decode of the ``STATUS`` word and its strobe (``net7977``
and ``_30834_``, which ``request_clear_error`` also reads), the write
transfer (``_00998_``), the hold term of the clear requests (``_03442_``),
the inverse of ``axi_edge`` (``net1163``), ``bundle_valid`` after its input
delay cell (``net8576``), the skid's ready on its way to the output port
(``net14065``), and the read word decodes of ``STATUS`` and ``ID``
(``net5169``, ``net5170``). The two decodes were found by simulating the
netlist with random and then all 1,024 read words and matching each net's
response, and each depends on ``s_axi_araddr[11:2]`` alone.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - function
   * - 2, beside the write decode
     - ``sdfrbp_1``, ``nor2``, ``and2``, ``nand2``, ``inv``, ``mux2``
     - ``request_clear_stalled``: at a transfer the word, strobe and data
       bit 3, otherwise the register held unless at its act edge or in the
       AXI reset; the flop on the ``axi_clk`` leaf of the other clear
       requests, its reset pin on a tie-high cell as theirs
   * - 34, beside ``TILE_DONE``
     - ``sdfrbp_1``, ``or2``, ``and2``, ``nor2``, ``inv``
     - ``STALLED``: the event or the register kept unless the clear request
       meets an ``axi_clk`` edge; the flop on the ``clk`` leaf of
       ``TILE_DONE`` and ``PULSE_ERR``, its reset on their reset net
   * - 0, at the south edge
     - ``mux2``
     - the event, ``bundle_valid`` and not ``bundle_ready``, where both
       nets pass
   * - 34
     - ``mux2``, ``xor2``
     - ``STALLED`` into bit 3 of the read data, ahead of the bit's delay cell
   * - 2
     - ``xor2``
     - the ``ID`` decode into bit 8 of the read data, ahead of the bit's
       delay cell

Bit 3 of ``STATUS`` and bit 8 of ``ID`` read 0 in every word that the new
terms select, so an exclusive or adds each term to its bit. Both flops use
``Q`` or ``Q_N`` as the logic needs, and their scan pins stay on their
group's tie. The change rewires 17 cells, 15 of them spares and two the
delay cells at the inputs of the two read data bits.

Routing
-------

``flow/eco.tcl`` reads release 1.5's ``final.odb``, starts an incremental
global route, rewires the listed pins (clearing and then restoring
``dont_touch`` on the spares and their tie nets), checks that every touched
net keeps one driver and a load, removes the wires of the 38 touched nets,
ends the global route and routes detailed with the top's layers and
iterations. It then checks that every cell keeps its master, place and
orientation, and writes the spares used and left. The run took about a
minute on four threads: the router found 4 violations in its first pass
and none after the second, and no antenna violation. Besides the 38 nets,
the router moved the wires of four neighbouring nets (``_00413_``,
``_00465_``, ``_00472_`` and ``_02787_``), which the frozen check counts
among its 42 rerouted nets. The base layers do not show this, and the
masks check finds only metal and via layers changed.

The mask comparison (``make check-masks``) of the change's merged GDS with
release 1.5's took 25 s. Metal1 to Metal5 and Via1 to Via4 differ, all
within (1,302.1, 17.5) to (1,529.4, 1,172.8) um; TopVia1, TopMetal1,
TopVia2, TopMetal2 and every base layer are identical.

.. list-table::
   :header-rows: 1

   * - layer
     - XOR (um2)
   * - Metal1
     - 3.087
   * - Via1
     - 1.576
   * - Metal2
     - 133.969
   * - Via2
     - 6.283
   * - Metal3
     - 194.865
   * - Via3
     - 2.816
   * - Metal4
     - 457.025
   * - Via4
     - 1.733
   * - Metal5
     - 138.457

Spares used and left
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - spares
     - used
     - left
   * - ``birch_sau``
     - ``sg13g2_inv_2``, ``sg13g2_and2_2``, ``sg13g2_nor2_2``,
       ``sg13g2_xor2_1``, ``sg13g2_sdfrbp_1``
     - 46 each
     - 2 each
     - 44 each
   * - ``birch_sau``
     - ``sg13g2_mux2_2``
     - 46
     - 3
     - 43
   * - ``birch_sau``
     - ``sg13g2_nand2_2``, ``sg13g2_or2_2``
     - 46 each
     - 1 each
     - 45 each
   * - ``birch_sau``
     - all, with 138 ``sg13g2_tielo``
     - 506
     - 15
     - 491
   * - ``sau_part``
     - all, with 111 ``sg13g2_tielo``
     - 407 in each of four partitions
     - 0
     - 407

Groups 0, 2 and 34 have spares left: group 2 its ``or2``, group 34 its
``nand2`` and group 0 all but its ``mux2``. The groups' tie cells keep the
unused inputs low.

Timing
------

The change's whole sign-off run in the working build (``make signoff-eco
SIGNOFF_ARGS=--record``, at 24d6142) ended in ``SIGNOFF PASS``, 32 checks
passed, with setup +0.241 ns and hold +0.150 ns, as release 1.5's top
(+0.241 and +0.150 ns). It recorded the change's figures in
``runs/signoff.csv``. ``make eco-paths`` on its parasitics gives the worst
paths through the change's cells:

.. list-table::
   :header-rows: 1

   * - through
     - setup at slow (ns)
     - hold at fast (ns)
     - start of the worst path
   * - ``request_clear_stalled`` and its gates (group 2)
     - 5.579
     - 0.232
     - ``s_axi_awaddr``, into the flop
   * - ``STALLED``'s flop and gates (group 34)
     - 4.258
     - 0.289
     - ``u_regs.phase``, through ``axi_edge``
   * - the event (group 0)
     - 1.803
     - 0.265
     - ``bundle_valid``, across the spine's south end
   * - read data bit 3
     - 2.184
     - 0.285
     - ``u_skid.accepted`` for setup, ``STALLED`` for hold
   * - read data bit 8
     - 2.759
     - 0.252
     - ``u_skid.accepted`` for setup, ``s_axi_araddr[3]`` for hold

No path through the change needed a delay cell: the read data bits keep
their delay cells, the clear request's inputs come through the AXI
inputs' own, and ``bundle_valid`` through its input delay cell and about
500 um of wire. Flat timing of the change's top with release 1.5's
partition (``make check-flat-eco``) gives setup +0.319 ns and hold +0.078
ns, as release 1.5's, every boundary path inside both budget shares and
clock slew at most 0.159 ns on 27,525 pins, two more than release 1.5's.
In shift mode, at the 20 ns test period and 8 ns input delay, setup at
slow reads +7.082 ns against release 1.5's +7.602 ns: the worst path now
runs from ``s_axi_araddr[8]`` through the ``STATUS`` decode to group 34 and
back into read data bit 3 (+7.098 ns in the router's own timing of the
same parasitics).

Whole merged GDS
----------------

``make check-merged-drc`` ran on the change's merged GDS of the working
build, which the release run rebuilt from the same DEFs, in two runs
started 12 minutes apart on four cores: the main deck's back half in 12
windows with a halo of 50 um, two side by side, and its front half with the
extra deck in 12 windows with a halo of 40 um, three side by side. A third
invocation read both runs' reports together. They took 13 core-hours in
all, 181 minutes for the longer run.

.. list-table::
   :header-rows: 1

   * - deck
     - run
     - markers
   * - main, 14 front-end tables, 50 rules
     - 75.6 min, one deep run over the slot, 3.55 GB
     - none
   * - main, 23 back-end, pin, forbidden, off-grid and angle tables, 71
       rules
     - 12 windows of 8.0 to 22.3 min, 1.93 GB each at most
     - none
   * - extra, 272 rules
     - 12 windows of 20.6 to 73.0 min, 1.17 GB each at most
     - 46 M2.c1 in the SRAMs' row decoders (``RM_IHPSG13_2P_ROWDEC6``)
       in all four partitions

The joined reading of both runs' reports (``--reread``, whose summary
gives its own default of six side by side):

::

  front         50 rules in the report
  back          71 rules declared, named in the reports of 12 of 12 windows, 0 markers with their centre in a window's own area, 0 after joining
  extra         272 rules declared, named in the reports of 12 of 12 windows, 46 markers with their centre in a window's own area, 46 after joining
  main          37 of 37 tables named in the reports
  MISS  merged DRC: main and extra rules on birch_sau, 4 partitions and 24 SRAMs, 46 markers (extra M2.c1 46)

The extra deck's markers are all M2.c1 at Via1 of the SRAMs' row decoders,
in all 24 SRAMs, inside the partitions, 11, 11, 12 and 12 in ``u_part0`` to
``u_part3``. The check now places each marker at every placement of its
cell; placed at the report's one example placement alone, as up to release
1.5, the same reports give 23, release 1.5's count at release 1.5's
places. On a clip of 300 x 300 um around the two row decoders of one SRAM
of ``u_part2``, the deck in deep mode gives three of them and in flat mode
none, only markers at the clip's cut edges; the SRAM places its two
decoders mirrored at one origin, and the deep run keeps markers in the
mirrored variants. They look like an artefact of the deep mode, but stay
misses until a flat run of the windows settles them. The check's later flat
confirmation found none of them on the same layout (run record "Whole
merged GDS with flat confirmation"). The change does not
touch the partitions. No marker lies at the top level, and none near the
change's cells. This is the first run of the main deck's back half to its
end on the slot: in the deck's own tiling mode over the whole die it had
not finished on release 1.4 or 1.5, and one deep run of the whole back
half, for comparison, found nothing in 76.1 minutes (Birch-SAU own checks,
section Whole merged GDS).

Release run
-----------

A clean clone at 42841bf, placed beside the lock of the testbench and
limits, ran ``make signoff SIGNOFF_ARGS=--release`` with an empty build
folder, with no other make in it. It rebuilt release 1.5's final DEFs and
netlists of both levels byte for byte, applied the change, whose synthesis,
final DEF and netlist were again the working build's byte for byte, and
ran every configuration:

::

  SIGNOFF PASS sau_part: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS birch_sau: 32 passed; not applicable: frozen, rebuilt
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS birch_sau-eco: 33 passed; not applicable: rebuilt
  SIGNOFF PARTIAL sau_part-power (not signed off): 3 passed; open: goals; ...
  SIGNOFF PARTIAL birch_sau-power (not signed off): 3 passed; open: goals; ...

The own checks of release 1.5's top gave 167 items passed and the port
loads check's two fast input edges missed, as at release 1.5. Those of the
change's top (``make own-checks-eco``) gave 135 passed and three missed:
the same two edges, and the port loads check's item that the top's run
extracted the layout measured. That item read every DEF that the run had
read, and the change's run also reads its [frozen] start, release 1.5's
DEF. From 03def7b the check leaves the [frozen] start out; run again in the
clone on the same files, it passed the item and missed only the two edges,
and it misses on a run paired with the other top's DEF. ``make`` exited
with an error on those misses.

``make handoff`` then made release 1.5's hand-off set again in the same
folder (92 checks passed), and ``make handoff-eco`` the change's (93
checks passed, the abstract check among them): the change's top abstract
equals release 1.5's byte for byte, and its clock report gives the mean
arrival of ``clk`` at slow over 18,332 flops as 2.269 ns, as release
1.5's over 18,331.
