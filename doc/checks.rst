Birch-SAU own checks
====================

Sign-off judges timing, layout, power and the benches of each level on its
own. Fourteen checks of the project cover what it does not: the scan chains
shifted end to end, the control outputs after reset from an unknown start,
the partition boundary rules in the top's bench, timing of both levels flat
with the partition budgets unchanged, the specification's floorplan and
power targets that sign-off does not measure, the shapes of both levels
inside their outlines, the top's static drop with the chip's supply entry,
the top's loads and edges on the partition pins against those the partition
is signed off with, antennas on nets across the partitions' edges in the
merged GDS, the kit's DRC where the SRAMs meet, the spare cells at every
stage, the kit's main and extra rules and its density deck on the whole
merged GDS, and the masks of a metal-only change against the release's.
Each prints one line for every item, starting with ``ok`` or
``MISS``, and exits non-zero on any miss or when it cannot run. The make
targets are ``check-scan``, ``check-xprop``, ``check-boundary``,
``check-flat``, ``check-targets``, ``check-outline``, ``check-ir-edges``,
``check-port-loads``, ``check-antenna``, ``check-sram-drc`` and
``check-spares``, which ``own-checks`` runs whatever each gives, and
``check-merged-drc`` and ``check-density``, which run on
their own, since the first takes about 2.5 hours on 13 cores on the slot
(run record "Whole merged GDS with flat confirmation") and would double a
release run and the second is a half-hour report of
the chip's fill work. ``check-masks`` and the other checks of a metal-only
change run in ``own-checks-eco``.
They read what the layout flow left in ``build/``
and never start the flow themselves. By default they take each level's
latest layout (final, then routed, then placed), and make variables name
other inputs. The tools notes give the commands.

Scan shift
----------

The benches ``tests/scan/sau_part_scan_tb.sv`` and
``tests/scan/birch_sau_scan_tb.sv`` simulate the scan-stitched netlist of a
level with the kit's cell and SRAM models, four-state and without timing.
They read the level's chain list (``scan_chains.txt``, one line for each
flop: port, domain, position and name) and take each chain's length as its
highest position plus one. At the top, the partition's list is read four
times, moved to ports ``4*p`` to ``4*p+3``, and the top's own list gives the
last five ports. Ports are counted from ``SCAN_CHAINS`` and
``PART_SCAN_CHAINS`` in the package, so a chain that the netlist lacks is a
miss.

``test_mode`` and ``scan_en`` are 1, the resets are held released, every
other input is 0, and both clock ports carry one 50 MHz clock. The state
starts unknown. Every chain is shifted at once with a stream of four
segments, each the longest chain plus 16 bits:

.. list-table::
   :header-rows: 1

   * - segment
     - bits
     - finds
   * - 1
     - alternating, phase by chain
     - a break, a stuck or unknown bit, an odd length error
   * - 2
     - a walking one, ones at triangular distances
     - a length error of any size
   * - 3, 4
     - a walking zero, the same pattern inverted, twice
     - a reset that shift data reaches

Each bit must leave ``scan_out`` exactly its chain's length of edges after
it entered. A reset that shift data reaches (the design review's finding R6)
clears flops that hold ones while a zero passes, so the ones of the walking
zero segments come out as zeros. A miss names the first wrong edge and the
delay at which the walking segments do come out whole, if any.

Reset and unknowns
------------------

The benches ``checks/birch_sau_xprop_tb.sv`` and
``checks/sau_part_xprop_tb.sv`` run the synthesized netlist of each level
(the top with the partition's synthesized netlist) and the RTL in the
simulator's four-state mode from an unknown state. The resets fall a quarter
period after the start, stay low for 8 ``clk`` cycles, the minimum length in
the Birch-SAU interface, section Resets, and are released together. ``clk``
runs at 150 MHz and ``axi_clk`` at half that with aligned rising edges.
Valid inputs are 0, ready inputs 1, and test inputs 0. For 400 cycles after
the release, which includes the 256-cycle clear, every control output is
sampled at each falling edge of ``clk`` and must be known:

.. list-table::
   :header-rows: 1

   * - level
     - outputs
   * - ``birch_sau``
     - ``bundle_ready``, ``pulse_ready``, ``tile_valid``, ``tile_last``,
       ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
   * - ``sau_part``
     - ``res_valid`` (each lane), ``rd_valid``, ``wr_done``

The resets must fall from unknown after time zero, since a register's
asynchronous reset sees no edge from a value that a declaration sets.

Partition boundary
------------------

The Birch-SAU interface, section Outputs between transfers, states what
every partition output holds between transfers. ``tb/part_boundary_checker.sv``
asserts it, and is bound to every ``u_partN`` of the top. Sign-off's design
check refuses a bench that reaches inside the design, so the checker is not
in sign-off's bench, and its mutant check does not see it. ``make
check-boundary`` runs every run of the top testbench with the checker in the
simulator instead (about 20 s), and ``make bench`` runs them in Verilator.
A run misses when the bench fails or the checker reports.

It was seen to fail on a copy of the RTL (``BOUNDARY_RTL``) in which the
bank's ``rd_data`` register takes the free-running clock: every run missed
with ``rd_data changed without rd_valid``. With the result ports' timing of
release 1.1 it was seen to fail twice more: with the contribution registers
clocked by the pixel's gate every run missed (``contribution changed one
edge after no res_valid``), and with the pixel taken one lane stage early 11
of 12 runs missed on a pixel that did not match its operation.

The partition's own testbench (``tb/sau_part_tb.sv``), which sign-off runs
for the partition, asserts the same rules at the partition's ports, so its
mutant check sees them there.

SRAM collisions
---------------

``sram_2p_256x32`` asserts at every rising edge that its write port and its
read port are not both enabled on one address, since the macro defines no
outcome for that. The assertion runs in every run of both testbenches, in
sign-off's benches and in the simulator. The partition's sign-off plants
``tests/faults/sram_collision.patch``, which makes the bank's I SRAM read
the address that its write port takes, and its bench check must fail on
it. The bank forwarding proof asserts the same rule in its SRAM model.

Flat timing
-----------

``checks/flat_timing.tcl`` reads the top's netlist and the partition's
netlist, links the top with its hierarchy, and reads the partition's
parasitics once under each instance path (``u_part0`` to ``u_part3``) and
the top's for the rest. It then reads the committed top SDC of the mode and
reads the parasitics again, because a load that the SDC sets after them is
otherwise timed wrongly. The partition SDCs are not applied, so the budgets
stay as the Birch-SAU partition budgets give them. One session runs for each
of the modes ``func`` and ``shift`` at the slow and fast corners. Each
session prints the items below that apply to it:

.. list-table::
   :header-rows: 1

   * - item
     - holds
   * - setup
     - worst setup slack at least 0, with TNS
   * - hold
     - worst hold slack at least 0, with TNS
   * - setup and hold across partition edges
     - worst slack of the paths through a partition instance's pins at
       least 0, with the path's ends; a run that finds no such path misses
   * - SRAM pins
     - over every signal pin of the 24 SRAMs (``A_DLY`` and ``B_DLY``
       aside), the worst setup and hold slack of the paths through a pin at
       least 0; a pin on no timed path misses unless it is an input held
       by tie cells alone or an output that nothing reads (covers the
       Birch-SAU design review's R11 on the routed levels)
   * - parasitics
     - every driver with a load has parasitics, so that no partition net
       under a wrong path passes with its pin loads alone
   * - clock slew
     - only where an SDC of the mode sets ``set_max_transition
       -clock_path``: the slew at every cell pin of the clock network, tree
       buffers, delay cells, clock gates and sinks alike, under ``u_part*``
       against the partition SDC's limit and elsewhere against the top's,
       with the count of pins of each clock. A level with a limit and no pin
       measured misses, and so does a clock with a source and no pin.
   * - setup shares (``func``, slow corner) and hold shares (``func``,
       fast corner)
     - for every port of every instance that the partition's functional
       SDC gives a port delay, the partition side within the partition
       share and the top side within the top share, split as the Birch-SAU
       partition budgets, section Split of a boundary path, describe; one
       line for each port group (a port delay command of the SDC) and
       instance with the worst port of each side, a miss for every port
       outside its share, and one line for the worst boundary path

Once sign-off has run, the check reads its final netlists and its extracted
parasitics, with clocks propagated. Until then it takes the layout flow's
latest netlist of each level: a final netlist with the final stage's
parasitics (``reports/final_CORNER.spef``, extracted in OpenROAD as sign-off
extracts, with sign-off's capacitance factor for each corner), a routed one
with the router's own extraction and a placed one with its estimate
(``checks/parasitics.tcl``, one set for both corners). Clocks are then
propagated only when both levels have their trees, and are ideal otherwise. ``CORNER`` in a parasitics path stands
for the corner's short name (``slow``) or its library corner
(``slow_1p08V_125C``), as sign-off's extraction names its files; a corner
whose file is found under neither stops the session, which then misses. The
worst paths are written to ``MODE_CORNER_setup.rpt`` and ``_hold.rpt`` in the
output folder (``FLAT_OUT``, by default ``build/checks/flat``), and those
across partition edges to ``_edge_setup.rpt`` and ``_edge_hold.rpt``.

The shares items read the partition's functional SDC in a Tcl interpreter of
their own, which keeps only the clock period, the uncertainty and the port
delays, and take each instance's mean clock arrival over its own registers.
An SDC that cannot be read there, a port delay option that the split cannot
follow (such as ``-clock_fall``), no port delay at all, and a budgeted port
on no timed path are misses. ``MODE_CORNER_shares.txt`` lists every port
with both margins, the slack, the skew of the top's far register, the far
end and, for an output, the load on the partition's port buffer in fF.
``_share_worst.rpt`` holds the worst boundary path. The items add about a
second to a session. On the earlier outline, with 4.0 ns outside every
port, the setup shares item missed on 54 ports, which led to the budgets of
their own for ``res_pixel``, ``rd_valid`` and the scan ports (the Birch-SAU
partition budgets).

The shares items were seen to fail, on the earlier outline, on a copy of
the SDCs (``FLAT_SDC_DIR``) in which the partition's functional SDC keeps
5.0 ns instead of 4.0 ns outside the data inputs. The data input group,
which passed on the committed SDCs, missed on all four instances, with 29
ports over the partition share of 1.466 ns (worst 1.703 ns at
``u_part0``'s ``load_data[60]``), while the flat slack stayed the same. A copy with a
``set_max_delay`` line added to that SDC missed both shares items as
unread.

Targets
-------

``checks/targets.py`` reads the top's and the partition's final DEF and
holds them to the specification's targets below. The die area and the
south-edge pins are taken from the floorplan check (``flow/check_floorplan.py``),
which it runs on the top's DEF, so that each rule is written once.

.. list-table::
   :header-rows: 1

   * - item
     - holds
     - from
   * - outline
     - ``DIEAREA`` is one rectangle
     - top DEF
   * - aspect
     - long side over short side from 1.35 to 1.45, the meaning of about
       1.4 to 1 in the Birch-SAU implementation plan, section Floorplan
     - top DEF
   * - die area
     - at most 7.0 mm2, macros included
     - floorplan check
   * - south-edge pins
     - order, layer, pitch and side as the Birch-SAU interface gives them,
       section South-edge pin order (four items)
     - floorplan check
   * - partition utilisation
     - cell area over the die less SRAMs and keep-outs at most 62%,
       fill and decap cells left out
     - partition DEF and the cell and SRAM LEFs
   * - channels
     - a gap between neighbouring partitions that holds no cell is at
       most 40 um; a gap that holds cells (the spine) is no plain channel
     - top DEF
   * - TopMetal2 spacing (TM2.bR)
     - 5 um between two shapes where one is wider than 5 um and they run
       side by side for over 50 um, straps and rings included
     - special and signal wires of both DEFs
   * - IR drop
     - each level's ``ir_drop_pct`` at most 1%, and their sum at most 2%
     - ``build/signoff/LEVEL/report.json``
   * - clock slew
     - where an SDC sets a clock-path limit, no clock network pin over it
       at the slow or the fast corner, measured by flat timing after the
       clock tree, with a count of the pins measured
     - the SDCs and flat timing's ``MODE_CORNER_clock_slew.txt``

A missing sign-off report or slew measurement is a miss, and so is a slew
file without its count of measured pins. Vias and pin shapes on TopMetal2
are not measured, because they lie inside the straps that they join.

Every mode's SDC of both levels limits the clock network to 0.18 ns of
transition, the limit that the Slew limits document derives from the
kit's tables: the largest clock slew at which the worst flop's
clock-to-output plus setup cost stays within the 0.05 ns hold uncertainty,
at slow (0.049 ns) and at fast (0.033 ns). The limit binds at the slow
corner, where edges are slowest. Sign-off's own clock slew check holds the
sinks alone, at the typical corner, to a figure of its own. On a bad input,
the top's netlist with one leaf buffer of ``clk`` changed from
``sg13g2_buf_2`` to ``sg13g2_buf_1``, the item failed at the slow corner in
both modes with 26 pins over the limit and a worst of 0.200 ns (run record
"Clock trees at the derived slew limit"). With the root buffer of
``axi_clk``'s tree behind its delay cells (``clkbuf_0_axi_clk``) changed from
``sg13g2_buf_16`` to ``sg13g2_buf_1`` it failed at slow with 3 pins over and
a worst of 0.206 ns, counting 142 pins of ``axi_clk`` (run record "Clock
trees within their cells' reach").

Floorplan check
---------------

``flow/check_floorplan.py`` holds a placed level to its floorplan and scan
targets (``make check-part`` and ``make check-top``), and takes another DEF
with ``--def``. Two of its items follow the specification rather than the
flow's settings.

The partition's cell area over the die less SRAMs and keep-outs must be at
most 62%, the specification's partition utilisation. The top has no
utilisation limit in the specification, so its item holds the placed top at
or below the ceiling of 61% derived in the Birch-SAU implementation plan,
section Floorplan. Fill and decap cells are counted, which is why the item
is read on placed DEFs only. The Metal3 pitch that the partition's pins are
held to is read from the technology LEF.

The top's signal pins are compared with the Birch-SAU interface, section
South-edge pin order, which ``floorplan/pin_order.py`` reads. The pin file
that the pin placement reads is generated from the same section by that
script (``make floorplan/south_edge_pins.txt``), so the check never compares
the layout with the file. The spans are placed against the die's edges and
the spine as the DEF shows them.

.. list-table::
   :header-rows: 1

   * - item
     - holds
   * - names
     - the interface and the DEF name the same signal pins
   * - side
     - every signal pin's shape starts at the die's south edge and lies
       within its width
   * - order
     - the pins sorted by the centre of their shapes, west to east, are in
       the interface's order; a miss names the first pin out of place
   * - layers
     - every pin on its layer in the interface
   * - shapes
     - every pin's width and depth as the interface's layer table gives
   * - pitch
     - every pin centred within 1 nm of the track that its slot gives, so
       each span's pitch and start are held exactly

Antennas across partition edges
-------------------------------

The partition's abstract carries no antenna figures that the kit's deck can
use, and the kit's deck passes a gate whose net reaches a diode only through
a higher metal, as a net across a partition's edge does when the diode is
on the other side. ``checks/antenna_strict.py`` reads the kit's antenna deck
at run time and writes a stricter copy into ``build/checks/antenna``, in
which a diode counts only on the gate's own net at each layer; the kit's
file is neither changed nor kept. It runs that copy in KLayout's batch mode
on the merged top GDS (``ANTENNA_GDS``), the four partitions included, and
counts the items of every antenna rule in the report. Every item is a miss,
as are a deck that ends with an error, a report that is missing or cannot
be read, and a report that names no antenna rule. A run on the merged top
takes about 23 minutes and 4.2 GB.

Shapes at the outline
---------------------

``checks/outline_shapes.py`` reads the merged GDS of each level
(``OUTLINE_GDS``, by default both levels' files in ``final/``), takes the
outline from the die area layer (189/4) of its top cell, and prints for
every layer whose nearest shape comes within 1 um of an edge the distance
from each of the four edges, negative outside. Layers are named from the
kit's layer properties. Every layer that reaches past an edge is a miss,
named with one cell that draws the shape. A missing file, a file with more
than one top cell or no outline, and a file with no shapes are misses.
``make check-outline`` runs it and keeps the report in
``build/checks/outline``.

SRAM seams
----------

Sign-off's DRC takes the SRAM as a black box, so it cannot see a rule broken
where two SRAMs, or an SRAM and the logic, meet. ``checks/sram_drc.py``
(``make check-sram-drc``) runs the kit's DRC deck on the merged top GDS
(``SRAM_DRC_GDS``) with the SRAMs' own layouts in place. It finds every
placement of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` under the top cell and names
it by its instance path, such as ``u_part0/u_bank.u_sram_q.u_macro``. A
file with another count than ``SRAM_DRC_COUNT`` (24) is a miss, so a run on
the partition's GDS takes ``SRAM_DRC_COUNT=6``.

Each SRAM's window is its boundary with 2 um added, the reach, and a clip
of the layout takes 25 um more around it. Clips that overlap are joined,
which gives 14 clips for the 24 SRAMs of the top and 4 for the partition's
six. The clips are written as one layout, ``windows.gds`` in
``build/checks/sram_drc``, and the kit's main deck runs on it in KLayout's
batch mode, in deep mode with the kit's default rule values and only the
tables below. The kit's files are read where they are. A marker counts
when it touches a window and is printed with its rule, its centre and size
in the top's coordinates, and the SRAMs whose windows it touches. Markers
in the 25 um margin are counted and left out, since the clip cuts shapes
there and the deck reports the cut ends. The margin is wider than the
longest distance of these tables (LU.b, 20 um).

The tables are those of every layer that the kit's SRAM layout draws within
1 um of its boundary. The script finds these layers from the macro in the
merged GDS at each run, and a layer that it has no table for is a miss.

.. list-table::
   :header-rows: 1

   * - layers within 1 um of the SRAM's boundary
     - tables
   * - NWell
     - ``nwell``, ``nbulay``, ``pwellblock``
   * - Activ
     - ``activ``, ``latchup``
   * - GatPoly
     - ``gatpoly``
   * - pSD
     - ``psd``
   * - Cont
     - ``cont``, ``contbar``
   * - Metal1
     - ``metal1``
   * - Metal2, Metal3, Metal4
     - ``metaln``
   * - Via1
     - ``via1``
   * - Via2, Via3
     - ``vian``
   * - Metal1 to Metal4 pins
     - ``pin``
   * - DigiBnd
     - ``nwell``, ``cont``
   * - SRAM (the memory marker)
     - ``cont``

The 14 tables hold 85 rules. Every marker is a miss. So are a missing or
unreadable GDS, a GDS without the SRAM's own layout, a deck that ends with
an error, runs over 30 minutes or does not log its end, a report that
cannot be read or names no rule of one of the tables, and a marker that
cannot be placed in the top's coordinates. The last line starts with
``ok`` or ``MISS`` and gives the counts by rule.

On the top the run takes about 8 minutes and 1.7 GB with 4 threads, of
which the deck takes about 7.5 minutes, and on the partition about 2
minutes.

On the release 1.2 GDS the check missed 32 NW.b markers on the top, four
at each of the eight seams where two SRAMs' top edges abut, and 8 on the
partition's GDS. The same layouts written by the GDS writer with its NWell
joins gave no NW.b. Both still miss M2.b at every seam, 1,034 markers each
(8,272 on the top, 2,068 on the partition). The kit's SRAM ends 1,034
Metal2 shapes 0.03 um inside its top boundary, so two macros mirrored onto
that edge leave 0.06 um between them, where M2.b asks for 0.21 um. No other
rule of the 14 tables has a marker in the windows. A layout that holds the
kit's SRAM alone passes, so the macro is clean under these tables by
itself.

The partition's seams now stand 2.52 um apart, which clears NW.b1 with the
SRAMs as black boxes, and the GDS writer adds no shape of its own there
(Birch-SAU design review, row L6). The check passes on that layout's
partition GDS and on the top built on it, with no marker in the 14
tables.

The check does not cover markers outside the windows. Those belong to the
logic, which sign-off's DRC checks. Nor does it run the kit's extra rule
set, its density, antenna, off-grid, angle and forbidden-layer decks, or
the tables of layers that the SRAM does not draw near its edge. Rules that
tell nets apart, such as NW.b (same net) and NW.b1 (other nets), see only
the connections inside a clip. The release 1.2 partition gave the same
markers of the ``nwell`` and ``metaln`` tables on its whole layout as in its
clips, NW.b among them and no NW.b1.

Whole merged GDS
----------------

Sign-off's DRC takes the SRAMs as black boxes, and a release run of a design
of over 10,000 cells leaves out the kit's extra rules. The SRAM seams check
runs the kit's main tables in windows around the SRAMs only.
``checks/merged_drc.py`` (``make check-merged-drc``) runs the kit's main
deck and its extra deck on the whole merged top GDS (``MERGED_DRC_GDS``, by
default ``build/birch_sau/final/birch_sau.gds``), in which the GDS writer
has placed the four partitions with the layouts of their cells and of the
24 SRAMs. The kit's files are read where they are.

.. list-table::
   :header-rows: 1

   * - run
     - kit's file
     - mode
     - covers
   * - front
     - ``ihp-sg13g2.drc``
     - deep, one run over the whole layout
     - the 14 front-end tables of the ``main`` table set
   * - back
     - ``ihp-sg13g2.drc``
     - deep, one thread in each of 12 windows with a halo of 50 um
     - the other 23 tables: back end, pins, forbidden layers, off-grid and
       angle rules
   * - extra
     - ``rule_decks/sg13g2_maximal.drc``
     - deep, one thread in each of 12 windows with a halo of 40 um
     - the kit's extra rule set, 272 rules, with its filler, latch-up and
       recommended rules

Both main runs take the recommended rules and the kit's rule values as the
kit's runner passes them. The front half stays in one deep run because every
run with front-end tables extracts the NWell nets for NW.b and NW.b1, and
the tiling mode does that flat over the whole die on one thread. A run of
the whole main deck in tiling mode spent 10 minutes on its layer
derivations, then sat in the net extraction on one thread until it was
stopped at 21 minutes and 13.2 GB. In deep mode the well rules see whole
nets across partitions and SRAMs.

The back half extracts no nets, so it runs in windows as the extra deck
does. In the deck's tiling mode over the whole die, with tiles of 500 um and
borders of 30 um, it did not finish: on release 1.4's GDS it was stopped
after 72 minutes, and on release 1.5's its rule M1.b alone ran for more
than 23 minutes on four threads. The windows of both decks share
``MERGED_DRC_JOBS`` (6) processes, the back half's first, beside the front
run. ``MERGED_DRC_DECKS`` can name other runs (``back-whole`` for the back
half in one deep run, ``main`` for the whole main deck in one tiling run),
and the tables that a run leaves out are then misses.
``MERGED_DRC_THREADS`` sets the threads of the runs over the whole layout.

Windows
~~~~~~~

The script cuts the layout's extent into windows, writes a clip of each
window grown by a halo on every side, and runs the deck on the clips. The
extra deck takes ``MERGED_DRC_WINDOWS`` (4 x 3) windows of about 790 x 738
um grown by ``MERGED_DRC_HALO`` (40 um), the back half
``MERGED_DRC_BACK_WINDOWS`` (4 x 3) windows grown by
``MERGED_DRC_BACK_HALO`` (50 um). The back half's inner window edges lie on
the 5 nm grid, so that no cut leaves a vertex off the grid for its off-grid
rules. A marker counts only in the window whose own area holds its centre.
The own areas tile the extent with the west and south edges inside and the
east and north edges to the next window, and the outer windows reach to
infinity, so every marker has exactly one window. A marker in a window's
halo is in the own area of its neighbour, where the layout around it reaches
at least a halo further than in the halo.

The extra deck's halo is its longest reach on this layout with a margin of
10 um:

.. list-table::
   :header-rows: 1

   * - rules
     - reach
     - why it suffices
   * - LU.a
     - 20 um grown inside NWell in steps of 0.1 um, at most 28.3 um across
       a corner
     - a P+ Activ in a window's own area sees every tie that could reach it
   * - Slt.c on every metal
     - 30 um, metal that holds a 30 um square
     - a square of 30 um about a point of the own area lies inside the clip
   * - LU.c, LU.c1, LU.d, LU.d1
     - 6 um
     -
   * - all other rules on this layout
     - under 8.4 um
     -
   * - pad and LBE rules (Pad, Padc, LBE)
     - up to 150 um
     - the layout has no Passiv (9/0), pad (41/0) or LBE (157/0) shape
   * - MIM.g, LBE.b2 and the seal ring rules
     - whole shapes larger than a halo
     - the layout has no MIM (36/0) or EdgeSeal (39/0) shape

The back half's halo is its longest reach on this layout with a margin of
17.5 um:

.. list-table::
   :header-rows: 1

   * - rules
     - reach
     - why it suffices
   * - TM2.bR
     - 5 um beside TopMetal2 wider than 5 um along a run of more than 50
       um, so 25 um along the run from the marker's centre with the opening
       of 2.5 um and the space, 32.5 um
     - a window sees at least 50 um of a run whose centre lies in its own
       area, or the whole run
   * - M1.f, M2.f to M5.f
     - 0.6 um beside metal wider than 10 um along more than 10 um, 10.6 um
     -
   * - all other rules of the half on this layout
     - at most 3 um (TM1Fil.c, TM2Fil.c)
     -
   * - pad, solder bump, copper pillar, LBE and passivation tables, MIM.gR
       and the seal ring table
     - up to 150 um, the chip's extent or all MIM of the layout
     - the layout has no shape on the layers of the extra deck's last two
       rows or on Passiv

The check verifies that none of the layers of the last rows holds a shape,
and a layout with one of them is a miss, since the windows could not judge
their rules. A copy of the planted fault's clip with one MIM box missed on
this before any run. The back half's filler tables run in the deck's tiling
mode when a clip exceeds 1 mm2. The windows of 4 x 3 stay under it.

Shapes cut at a clip's edge give markers of their own, such as a sliver
under the minimum width, a via that is no longer square (V1.a to TV2.a) or a
via whose enclosure ends at the cut (V1.c to TV2.d). Each lies within the
rule's reach of the cut, so its centre lies in the halo and it is dropped.
Rules that judge a whole shape need more care:

- Minimum areas (Act.d, Gat.e, pSD.k, M1.d to M5.d, CntB.a1 and others, all
  in the extra deck): a piece cut at the clip's edge that reaches 40 um
  into the window is far above any minimum, so a false marker lies in the
  halo.
- Maximum areas (MIM.g): a shape larger than the halo may read smaller in
  every window, so a maximum area could pass unseen. The check refuses a
  layout with MIM, as above.
- Holes (the minimum hole areas of Activ and pSD): a ring cut by the clip
  loses its hole in one window, but a hole under the minimum area is far
  smaller than the halo and lies whole in the window that holds its centre.
- Polygon and edge pair markers that cross a window's edge, such as LU.a
  areas, Slt.c bands or a long run of TM2.bR, are found in both windows as
  pieces. Pieces of the same rule from two windows of one deck that overlap
  and leave their own areas are joined into one marker.
- Neither the extra deck nor the back half extracts nets, so no rule judges
  connectivity across a cut.

Each window's report must name all 272 rules of the extra deck or all 71
rule names of the back half's tables.

Markers and misses
~~~~~~~~~~~~~~~~~~

The script reads every table file of the main deck and the extra deck for
the rules that they declare, and each must be named in its report. Only
Seal.l and MIM.gR are excused, since the deck declares them only when the
layout holds a seal ring or more MIM than the chip's limit. A marker is
printed with its deck, rule, centre and size in the top's coordinates, the
cell in which the deck found it, and where it lies: in an SRAM, named by
its instance path, in a partition or in the top's own layout. A marker
found in a cell that is placed several times is printed once for each
placement.

A deep run's report keeps each marker in the cell where the deck found it,
with one example placement of that cell. The deck keeps in a cell only what
holds in all its placements, and splits the placements that a rule judges
differently by orientation into variants. The script therefore places each
marker at every placement of its cell under the top of the layout that the
deck read, the whole GDS or a window's clip, or at those in the variant's
orientation, and misses when the report's example is not among them. Up to
release 1.5 it took the example alone, so a marker in a cell placed several
times, such as a partition or a cell of an SRAM, counted once. All markers are listed in ``markers.txt`` in
``build/checks/merged_drc`` and the first 200 of each rule are printed.
The last line starts with ``ok`` or ``MISS`` and gives the counts by rule.

Every marker that counts is a miss: with the flat confirmation below, a
marker that its flat run finds, and without it, every marker. So are a
missing or unreadable GDS, a top cell that
places a cell without its layout, another count of SRAMs with their own
layout than ``MERGED_DRC_SRAMS`` (24), a run or window that ends with an
error or does not log its end, a report that cannot be read or is on
another cell, a rule that a report does not name, a marker that cannot be
placed in the top, and a check that runs over ``MERGED_DRC_MINUTES``. The
time-out is one deadline for all runs together, and a run still going then
is stopped.

Flat confirmation
~~~~~~~~~~~~~~~~~

A deep run judges each cell once, in the context that its placements share,
and splits placements that a rule tells apart by orientation into variants;
a flat run judges the shapes as they lie. With ``MERGED_DRC_CONFIRM``
(``--confirm-flat``, the default) the check runs each deck again in flat
mode around its markers. Markers of one run (front, back or extra) that lie
within two margins of each other form a group, the margin being
``MERGED_DRC_CONFIRM_MARGIN`` (20 um). The group's area is its markers'
extent grown by the margin. The check writes a clip of that area grown by
the run's halo (40 um for the extra deck, 50 um for the main deck) and runs
the same deck with the same switches in flat mode on it, one thread a clip,
``MERGED_DRC_JOBS`` clips side by side, within the check's one deadline.

- A deep marker counts when the flat run finds the same rule on a marker
  that overlaps or touches it.
- A marker of the flat run with its centre in the group's area counts when
  no deep marker of the group matches it, so a flat run cannot hide what it
  finds there. Its markers in the halo are those of the cut and are dropped.
- A deep marker that the flat run does not find does not count. It is
  listed in ``markers.txt`` as a note with the clip that did not find it,
  and the check prints how many there are.

The script's ``--extra-mode flat`` runs the extra deck's windows
themselves in flat mode, for a run that judges the whole layout flat; the
make target keeps them deep. A flat run that ends with an error, does not
log its end or leaves no readable report is a miss, and so are more than 400
groups. The flat runs
judge only the groups' areas: a layout on which a deep run misses a fault
that a flat run would find is not covered by them.

Back half windows seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/faults/metal2_space_gds.py`` plants a Metal2 bar 0.10 um beside a
Metal2 wire of ``u_part0`` near its first SRAM, where M2.b asks for 0.21
um. With ``--clip 200`` on the metal-only change's GDS it writes a clip of
400 x 400 um about the bar, from (2249.26, 495.39) to (2649.26, 895.39). The
back half ran on it in three ways, and in windows on the same clip of the
change's GDS without the bar. The times were taken on four cores shared
with the whole run below.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - time
     - peak memory
     - back half markers
   * - ``main``, the whole main deck in tiling mode, one tile
     - with the bar
     - 12.1 min
     - 1.12 GB
     - 1,247
   * - ``back-whole``, the back half in one deep run
     - with the bar
     - 5.3 min
     - 0.72 GB
     - 1,247
   * - ``back`` in 2 x 2 windows with a halo of 50 um
     - with the bar
     - 1.4 to 3.2 min each
     - 0.56 GB
     - 1,247
   * - ``back`` in 2 x 2 windows with a halo of 50 um
     - without the bar
     - 1.8 to 3.2 min each
     - 0.58 GB
     - 1,246

The three runs on the clip with the bar give the same 1,247 markers, rule
by rule, with the same centres and sizes, to the nanometre between the deep
runs and within 1 nm between deep and tiling. All but one lie on the clip's
outer edges, where the clip cut shapes: slivers (M1.a 229, M2.a 164, M3.a
64, M4.a 17, M5.a 6), vias that are no longer square with their enclosures
(V1.a and V1.c 76 each, V2.a and V2.c 90 each, V3.a and V3.c 197 each,
V4.a and V4.c 2 each, TV2.a, TV2.c and TV2.d 8 each) and TV1.d 12. The one
inside is the bar's M2.b at (2449.11, 695.39), 0.10 x 1.37 um. The bar lies
across the windows' inner seam at x = 2449.26, and the window west of the
seam holds the marker's centre. The windows on the clip without the bar
give the other 1,246 markers and no M2.b, so the check misses on the bar.
Before each marker was placed at every placement of its cell, the deep run
gave 506 markers and the windows 524, since the clip's cut cells, such as
vias and standard cells on its edge, are placed more than once.

Run on the metal-only change of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check ran on the change's merged top GDS
(``build/birch_sau-eco/final/birch_sau.gds``) on four cores as two
invocations started 12 minutes apart, ``--decks front extra`` with three
extra windows side by side and a time-out of 245 minutes, and ``--decks
back`` with two back windows side by side and a time-out of 210 minutes.
``--reread --decks front back extra`` then read the reports of both from one
folder. The clips of the planted fault and a deep run of the whole back half
shared the same cores.

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - time
     - peak memory
     - markers
   * - front, deep
     - the whole layout
     - 75.6 min
     - 3.55 GB
     - none, 50 rules named
   * - back, deep
     - 12 of 12 (4 x 3, halo 50 um), 2 side by side
     - 8.0 to 22.3 min each, 180 min in all
     - 1.93 GB
     - none, 71 rule names in every report
   * - extra, deep
     - 12 of 12 (4 x 3, halo 40 um), 3 side by side
     - 20.6 to 73.0 min each, 528 min in all
     - 1.17 GB
     - 46 M2.c1, 272 rules in every report
   * - back-whole, deep, for comparison
     - the whole layout
     - 76.1 min
     - 7.17 GB
     - none

The first invocation ended after 181.3 minutes and the second after 90.7,
with every window finished and all 37 tables of the main deck named.
``MERGED_DRC_MINUTES`` is 240 minutes, so that the whole check ends within
its time-out on four cores. The back windows of the two middle columns,
over the spine and the partitions' inner halves, took 17.5 to 22.3 minutes,
those of the outer columns 8.0 to 11.6. Every marker in the back windows'
reports lies in a halo. The back half in one deep run over the whole die
finished as well and found no marker either.

All 46 markers are M2.c1, Metal2 endcap over Via1, 0.19 x 0.19 um, at Via1
of the row decoders (``RM_IHPSG13_2P_ROWDEC6``) in all 24 SRAMs, inside the
partitions, which the change does not touch:

.. list-table::
   :header-rows: 1

   * - partition
     - markers
     - x (um)
   * - ``u_part0``
     - 11
     - 2797.38 to 2817.55
   * - ``u_part1``
     - 11
     - 2797.38 to 2817.55
   * - ``u_part2``
     - 12
     - 342.29 to 362.46
   * - ``u_part3``
     - 12
     - 342.29 to 362.46

No marker of any deck lies in the top's own layout, and none near the
change's cells between x = 1,290 and 1,540 um and y = 0 and 430 um. The
list with each SRAM's instance path is in ``markers.txt``. Read as up to
release 1.5, with one example placement per cell, the same reports give 23
of the 46, 4, 7, 4 and 8 in ``u_part0`` to ``u_part3``, the count and
spread of release 1.5's run.

These markers look like an artefact of the deck's deep mode. On a clip of
300 x 300 um from (192, 300) to (492, 600), which holds the two row
decoders of ``u_part2/g_lane[0].u_lane.u_windows.u_odd.u_macro``, the
extra deck in deep mode gives M2.c1 at (342.29, 449.375), (342.77, 449.375)
and (361.98, 449.375), where the window gave (362.46, 449.375) for the
third, and in flat mode it gives none there, only markers on the clip's cut
edges. On clips of whole SRAMs grown by 40 um, ``u_part2`` and ``u_part0``
``g_lane[0].u_lane.u_windows.u_odd.u_macro``, the deep mode again gives
M2.c1 at the row decoders, at (362.46, 449.375) and (2817.55, 449.375), and
the flat mode none inside either clip, with 130 on each clip's cut edges.
The SRAM places its two row decoders mirrored at one origin, and the deep
run keeps the markers in orientation variants of the decoder. This run was
made before the check had its flat confirmation, so all 46 were misses.
The check with the flat confirmation ran on the same layout and passed:
none of the 24 flat runs about the SRAMs' row decoders finds any of them
(run record "Whole merged GDS with flat confirmation").

Run on the release 1.4 candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check has not finished on the whole GDS. It ran as two invocations
side by side on cores 0 to 7, one with ``--decks extra`` and one with
``--decks front back`` started 6.5 minutes later, so that a finished part
could be read on its own:

.. list-table::
   :header-rows: 1

   * - run
     - time
     - peak memory
     - state
   * - main deck whole, tiling, 8 threads (earlier run, alone)
     - 21.1 min
     - 13.15 GB
     - 10 minutes of layer derivations, then the NWell net extraction on
       one thread, stopped
   * - front, deep, 8 threads
     - 44.8 min
     - 7.78 GB
     - finished, 14 tables, 50 rules, no marker
   * - back, tiling, 8 threads
     - 50.8 min
     - 9.37 GB
     - 25 minutes of layer derivations, then 24 minutes on M1.a and M1.b, stopped
   * - extra, windows of the west column
     - 31.2, 36.7 and 30.9 min
     - 0.81 GB each
     - finished
   * - extra, the other 9 windows
     - 48.1, 50.9 and 48.4 min for the second column, the third and fourth columns stopped after 9 to 26 minutes
     - under 1.2 GB each
     - second column finished, the rest stopped

The extra deck's windows need 31 to 51 minutes each on one thread,
so the 12 windows alone take about 8 core-hours, and the check
cannot end within 30 minutes on 8 cores with this deck. The back half in
tiling mode spent most of its time before its first rule on layer
derivations that run on one thread. It runs in windows from release 1.6.

Both checks were stopped at 51 and 57 minutes and missed on the stopped
runs. The six finished windows of the west and second columns cover the
west half of the die, with the SRAMs of ``u_part2`` and ``u_part3``. Their
markers, each with its centre in a window's own area, all lie in the west
column:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - where
     - cause
   * - NW.d, NWell space to N+ Activ
     - 3,168
     - 1,584 in each of the two partitions, about 396 in each of four of
       the six SRAMs of a partition
     - seam: the partition's own cell carries 264 NWell rectangles, 1.15 or
       0.78 by 1.96 um, across the seams of two SRAM pairs, which join the
       SRAMs' BITKIT_CORNER NWell and come within 0.31 um of the SRAMs'
       N+ Activ. The SRAM's own layout gives no marker in the extra deck
       alone.
   * - M2.c1, Metal2 endcap over Via1
     - 12
     - in the SRAMs' RM_IHPSG13_2P_ROWDEC6, in six SRAMs of the two
       partitions
     - SRAM pins with partition wires: the SRAM alone gives none, so the
       partition's Metal2 that meets the SRAM's pin shapes turns a Via1 of
       the macro into an endcap
   * - all other rules
     - 0
     -
     - the deck's own counts of 3,474, 5,626 and 3,474 markers in the three
       reports lie in the halos, most along the clips' cut edges, and are
       dropped

The NW.d fix is in the partition: the rectangles that join the SRAMs'
NWell across the seams are to be drawn back to 0.31 um from the N+ Activ
of the SRAMs' edge cells, or left out where the seam is wide enough for
NW.b1 without them. The GDS writer draws no NWell of its own, so they come
from the partition's routed database. The M2.c1 fix is in the router's pin
access at the SRAMs' row decoder pins, with the wire's end reaching past
the Via1 by the endcap of 0.05 um.

On release 1.4 the check was seen to fail on the planted Metal2 space on a
clip of 300 x 300 um about the bar, with the main deck in tiling mode on 4
threads and the extra deck in 2 x 2 windows. The main deck gave the bar's
M2.b marker at (2429.91, 652.34) with its own markers on the clip's outer
edges, and the bar lies on the windows' seam at x = 2430.06. No extra deck
marker lay on the windows' inner seams.

The check does not cover antennas (see Antennas across partition edges),
density and the metal slits (see Density), Magic's rules or LVS. The kit
calls its extra rules neither verified nor tested, so a marker of those
needs a look at the layout before it counts against the design.

Density
-------

``make check-density`` runs the kit's density deck
(``rule_decks/density.drc``) with the kit's rule values on the same GDS
(``DENSITY_GDS``), in deep mode with 3 threads. The block carries no fill,
which is the chip's work, so the check reports and does not judge. The GDS
holds no placement boundary (189/0) and no seal ring, so the deck takes the
layout's extent as the chip, which is the die, 3,138.72 x 2,215.08 um. The
check prints the global density of each layer that the deck's log gives,
with the kit's bounds, and for each rule that the deck reports the windows
of 800 x 800 um (stepped by 400 um, with the deck's extra row and column at
the top and east edges) or the global figure outside the bounds, with the
worst value and every window's corners. Markers of the deck's metal slit
rules (Slt.i) would be printed as markers.

The check fails only when the deck cannot run: a deck that ends with an
error, does not log its end or runs over ``DENSITY_MINUTES`` (90 minutes),
a report that cannot be read, a log without the area and the ten layer
figures, and a window marker without its ratio or limit. It ends with an
``ok`` line otherwise.

On the release 1.4 candidate's GDS the deck ran in 32.5 minutes at a peak
of 1.70 GB, while the main and extra decks ran beside it on the same 3
cores. Every metal from Metal2 to TopMetal1 misses its global minimum, and
Metal2 to Metal5 miss the window minimum of 25% in 20 to 25 of the 35
windows. The windows of the west and east columns, which hold the SRAMs,
pass. Corners are in um:

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - kit's bounds
     - windows under 25%
     - worst window
   * - Activ
     - 39.02%
     - 35% to 55%
     - none (25% to 65%)
     -
   * - GatPoly
     - 20.75%
     - at least 15%
     - no window rule
     -
   * - Metal1
     - 36.22%
     - 35% to 60%
     - none (25% to 75%)
     -
   * - Metal2
     - 20.74%, M2.j missed
     - 35% to 60%
     - 25 (M2Fil.h)
     - 10.44%, (1600, 0) to (2400, 800)
   * - Metal3
     - 24.66%, M3.j missed
     - 35% to 60%
     - 20 (M3Fil.h)
     - 11.50%, (1200, 0) to (2000, 800)
   * - Metal4
     - 22.66%, M4.j missed
     - 35% to 60%
     - 25 (M4Fil.h)
     - 10.79%, (1600, 0) to (2400, 800)
   * - Metal5
     - 16.91%, M5.j missed
     - 35% to 60%
     - 25 (M5Fil.h)
     - 4.74%, (1200, 0) to (2000, 800)
   * - TopMetal1
     - 13.88%, TM1.c missed
     - 25% to 70%
     - no window rule
     -
   * - TopMetal2
     - 32.96%
     - 25% to 70%
     - no window rule
     -
   * - LBE
     - 0.00%
     - at most 20%
     - no window rule
     -

No window is over a maximum and the deck found no metal slit marker. The
emptiest windows lie over the spine at its south and north ends. The chip's fill must bring Metal2 to TopMetal1 above their
global minimums and every window above 25%.

Supply entry
------------

The chip joins the slot's TopMetal2 straps at the west and east edges only,
while sign-off feeds every strap over its whole length. ``flow/ir_edges.tcl``
(``make check-ir-edges``) solves the top's grid on the final database with
one source of the strap's width at each end of every VDD and VSS strap, the
router's power-grid analysis and the layer resistances of its technology.
The cells take their powers from the workload's power run of the top's last
whole sign-off (``IR_POWERS``), and each partition draws the total of its
own level's run (``IR_PART_REPORT``) at its TopMetal1 pins, as sign-off's
top run takes it. The first item is the worst drop of VDD and VSS against
``IR_LIMIT``, the top grid's 1% share of the specification's 2%. The second
adds the partition's own drop from its sign-off run (``ir_drop_pct``) and
holds the sum to ``IR_TOTAL_LIMIT``, the whole 2%, since the drops of the
two levels add. ``IR_SIDES=west`` feeds the west ends only. A net without a
strap that reaches the named edges, a database or report that cannot be
read, and a run that prints no result are misses.

Port loads
----------

The partition is signed off with the top's load on each output group and the
top's edge at each input group, from the include
``constraints/sau_part_ports.sdc``, which ``make port-environment`` writes
from an earlier routed top. An output group gets the worst instance's wire
and pin load at the slow corner with 30% added, and no outside load at the
fast corner. An input group gets ``sg13g2_buf_1`` as its driving cell on
both sides, with the outside load that brings the cell's edge, at the
group's heaviest pin plus the input of an ``sg13g2_buf_4``, to the slowest
edge measured at slow with 80% added and at most 98% of the data limit of
0.64 ns, and at its lightest pin to the sharpest edge that the cell gives
with no outside load. The include follows the last top alone. The top's
wires move with each layout of the partition, so the include is always one
top behind. ``make check-port-loads`` measures the final top again with the
partition pins' nets from the top's sign-off parasitics
(``flow/port_environment.tcl``), and ``checks/port_loads.py`` holds every
instance's load to the group's maximum at slow and minimum at fast, and
every input pin's edge to the edge that the group's driving model gives at
that pin's capacitance in the partition's slow and fast views
(``PORT_LOADS_VIEWS``), read from the cell library's tables. It also holds
each output group's ``load_ff`` in the partition's sign-off configuration
(``PORT_LOADS_CONFIG``) to the include's maximum load, within 0.05 fF. The
parasitics must be those of the measured layout (the run's record of its DEF
is compared by checksum). A group with no load or no driving cell in the
include, an output group with no ``load_ff`` or a ``load_ff`` with no group,
a line of either file that it cannot read and a failed measurement are
misses.

Spare cells
-----------

``make check-spares`` reads the database of every stage from placement on, at
both levels, with ``flow/spare_check.tcl``, and holds the spare cells to the
map that placement wrote (``build/LEVEL/layout/reports/spares.rpt``). It
counts the cells named ``spare_*`` against the map and checks each cell's
master, that every spare but the flops is ``dont_touch``, that every input,
the flops' clock pins included, is on a tie net of its own group, that every
output is open, and that no spare stands in a scan chain. A stage whose
database is missing, a map without a cell count and a name outside the
scheme are misses. It failed as it should on the first build, whose flops'
clock pins were left open, and on a database with ``dont_touch`` cleared on
one cell, an input moved off its tie and a flop removed.

Masks of a metal-only change
----------------------------

A metal-only change may redraw the metal and via masks and no other.
``checks/mask_compare.py`` (``make check-masks``) compares release 1.5's
merged top GDS (``MASKS_BASE``, by default
``build/birch_sau/final/birch_sau.gds``) with the change's
(``MASKS_CHANGED``, by default ``build/birch_sau-eco/final/birch_sau.gds``),
partitions and SRAMs included, on every layer and datatype that either file
draws under ``birch_sau``. Layers are named from the kit's layer properties.
The metal and via layers are those that the kit's stream layer map gives to
Metal1 to Metal5, TopMetal1, TopMetal2, Via1 to Via4, TopVia1 and TopVia2,
with all their datatypes, such as drawing, pin, text, fill and no-fill. Every
other layer is a base layer.

The flattened shapes of the two files are XORed in tiles of 200 um on two
threads (``MASKS_THREADS``) with KLayout's tiling processor. A top instance
that stands at the same place and orientation in both files, with a cell
that KLayout's layout comparison finds identical down to its leaves, adds
the same shapes to both files. The check therefore XORs the rest, which is
the top's own shapes and every other instance, and takes the shapes of the
instances placed alike off that XOR where it is not empty. The result equals
the XOR of the flattened files. Texts are compared by string and place in
the top's coordinates.

The check prints a table with a row for each layer: its name, layer and
datatype, class, the flattened shape count of each file, the XOR area in
um2, the texts that differ, the box that holds the differences and its
state. It keeps the table as ``masks.txt`` and the XOR as
``differences.gds`` in ``build/checks/masks`` (``MASKS_OUT``). The verdict
is one line. It is ``ok`` when only metal and via layers differ, with their
names, or with none when the files are identical, and ``MISS`` naming the
base layers that differ. A layer that only one file draws, a missing or
unreadable file, a file without ``birch_sau``, a crash and a run over
``MASKS_MINUTES`` (30 minutes) are misses.

On the release 1.5 GDS against itself the check ran in 28 s on two cores
and 0.7 GB, of which the XOR took 4 s. ``--flat`` XORs every shape of both
files instead. On the moved cell below it took 914 s, of which the XOR took
680 s, and gave the same table and the same differences.

.. list-table::
   :header-rows: 1

   * - changed GDS, a copy of release 1.5's
     - result
   * - identical
     - ok, none of 38 layers differ
   * - one Metal2 bar of 0.2 x 2 um added in free space
       (``tests/faults/moved_cell_gds.py --metal2``)
     - ok, Metal2.drawing differs by 0.400 um2
   * - one ``VIA_Via1_XY`` instance of the top removed
     - ok, Metal1.drawing, Metal2.drawing and Via1.drawing differ
   * - ``_30931_`` (``sg13g2_inv_4``) moved three sites east
       (``tests/faults/moved_cell_gds.py``)
     - MISS on Activ, GatPoly, Cont, pSD and NWell, within
       (1826.47, 1107.95) to (1830.475, 1111.14)
   * - the same instance swapped for ``sg13g2_inv_2``
       (``--swap sg13g2_inv_2``)
     - MISS on the same five base layers
   * - one GatPoly square added to a cell inside the SRAM
       (``RM_IHPSG13_2P_COLCTRL2_end``)
     - MISS on GatPoly, 0.811 um2 in the 24 SRAMs. The four partitions
       were XORed whole, and the run took 851 s
   * - one ThickGateOx square added at the top
     - MISS, ThickGateOx.drawing only in the changed file
   * - cut short at 20 MB, a missing file, ``--top`` naming no cell
     - MISS, unreadable, missing and no cell
   * - ``--timeout 0.1``
     - MISS, no verdict within 0.1 minutes

The change's sign-off configuration (``birch_sau-eco``) plants the moved
cell as its fault ``moved_cell``. The fault's script writes the moved copy
over the change's merged GDS in a copy of the project, and ``make
check-masks`` must pass before and report ``MISS  masks: base layer``
after.

Checks of a metal-only change
-----------------------------

``make own-checks-eco`` runs the own checks that read the top's layout
again on the change's, whatever each gives: the masks against release
1.5's, the scan targets and shift, flat timing, the shapes at the outline,
the port loads, the DRC where the SRAMs meet and the strict antennas, each
into ``build/checks/eco``. ``make signoff`` runs it after ``own-checks``.

``make check-scan-eco`` holds the change's final DEF to the scan targets
with ``flow/check_floorplan.py --scan-only``, against release 1.5's chain
list, and shifts every chain of the change's netlist as the scan shift
check does. A spare flop whose clock pin is on a net other than its group's
tie is in use. Each flop in use must be listed in ``eco/out_of_scan.txt``
with the function that it holds and the reason that it stands out of the
chains, and none may be stitched. The check prints a line for each listed
flop with its reason, and misses on a flop in use that is not listed and on
a listed flop that is not in use. It missed, as it should, on the change's
DEF without the list, on release 1.5's DEF with it, and on the list without
``spare_2_sdfrbp_1_0``, which the change's configuration plants as its
fault ``eco_flop_unlisted``.

``make check-flat-eco`` is the flat timing check with the change's netlist
and parasitics from its whole sign-off run in place of the top's, and the
partition's netlist and parasitics from release 1.5's run.

``make eco-paths`` is a report, not a check. It gives the worst setup and
hold path through the output of every cell that the change rewires, at slow
and fast, on the parasitics of the change's last sign-off run
(``ECO_PATHS_RUN``), in ``build/birch_sau-eco/layout/reports``. A cell
output with no timed path stops it.

Seen to fail
------------

Each check was run once on an input that was made bad on purpose, in
``build/checks/bad``. Three faults are also planted by the top's sign-off
in every whole run (its faults check), each in a copy of the project, where
the check must pass before the fault and report it after:

.. list-table::
   :header-rows: 1

   * - fault
     - check and what it must report
   * - ``tests/faults/scan_first_flop.sh`` ties the scan input of the
       partition netlist's first scan flop low
     - scan shift, a miss on chain 0
   * - ``tests/faults/pulse_ready_reset.patch`` removes the reset of
       ``pulse_ready``
     - reset and unknowns, ``pulse_ready`` unknown
   * - ``tests/faults/sram_false_path.patch`` adds a false path to the data
       inputs of each partition's ``u_bank.u_sram_i``
     - flat timing on the final stage's parasitics, a miss on the SRAM
       pins at the slow corner

The targets check was left out there while it missed the partition
utilisation and the aspect on the clean copy too. It passes on the new
outline, but has not been made a fault yet. The antenna check would take
23 minutes on the clean copy's GDS.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scan shift
     - partition placed netlist with the test-mode input of the reset
       multiplexer taken from the pin register ``rst_n_pin`` on chain 0,
       instead of the ``rst_n`` port
     - all four chains missed, 2,006 of about 3,274 bits wrong from the
       first compared edge
   * - reset and unknowns
     - top synthesized netlist with the reset pin of the ``pulse_ready``
       flop tied high
     - ``pulse_ready`` unknown on 401 of 401 edges, the other eight known
   * - flat timing
     - a copy of the SDCs with ``set_max_transition -clock_path 0.15``
       on ``clk`` in the top's functional SDC
     - clock slew item missed, 5,392 of 5,414 top clock pins over the
       limit on the placed top, worst 2.691 ns
   * - flat timing and targets, clock slew
     - a copy of the SDCs with the clock-path limit lowered from 0.15 to
       0.10 ns in both functional SDCs, on the routed levels with the
       layout flow's extraction
     - ``func`` slow clock slew missed with 874 of 26,013 clock network
       pins over, worst 0.139 ns at a clock gate's output in ``u_part3``,
       and the other three sessions passed. The targets check missed the
       same item. It also missed on slew files that were missing or had no
       count of measured pins.
   * - flat timing, edges
     - a copy of the SDCs with ``clk`` at 6.2 ns in the top's functional
       SDC, on sign-off's routed netlists and parasitics
     - ``func`` slow setup missed at -0.305 ns (TNS -28.165 ns), and
       across partition edges at -0.171 ns
   * - flat timing, SRAM pins
     - a copy of the SDCs with a false path to the ``A_DIN`` pins of each
       partition's ``u_bank.u_sram_i``, on sign-off's routed netlists and
       parasitics
     - ``func`` fast SRAM pins missed: 128 pins on no timed path, such as
       ``u_part0/u_bank.u_sram_i.u_macro/A_DIN[0]``
   * - targets
     - top DEF with an L-shaped ``DIEAREA``, ``u_part1`` moved 40 um
       north and one TopMetal2 strap moved 16 um south; sign-off reports
       of 1.2% (top) and 0.9% (partition); the SDC copy above
     - 8 misses: outline (6 points), channel ``u_part0`` to ``u_part1``
       of 44.98 um, one TopMetal2 pair at 4.00 um, the top's drop, the sum
       of 2.1%, clock slew at both corners, and the partition utilisation,
       which the real layout misses too
   * - targets, aspect
     - the signed-off top DEF (3,245.28 x 2,156.76 um)
     - aspect 1.50 missed against 1.35 to 1.45
   * - floorplan check, partition utilisation
     - the placed partition DEF
     - utilisation 64.4% missed against at most 62% (the routed partition
       gives 67.0% in the targets check)
   * - floorplan check, SRAM seams
     - a routed partition DEF with the backs of the pairs abutted, from
       before the seams
     - both seams missed: 0.00 um against the 1.26 um planned
   * - floorplan check, top utilisation
     - a copy of the placed top DEF with one more keep-out of 100 x 500 um
       in the spine (``build/checks/bad/birch_sau_placed_blocked.def``)
     - utilisation 55.7% missed against at most 55%, and 2,164 cells in
       keep-outs
   * - shapes at the outline
     - the release 1.0 GDS of both levels
     - 8 misses: NWell 0.240 um and pSD 0.080 um (partition, west) or
       0.070 um outside the west and east edges of each level, drawn by the
       cells at the ends of the rows (fill cells, and an ``sg13g2_xnor2_1``
       for the partition's pSD at the west edge)
   * - whole merged GDS
     - a clip of 120 x 120 um from a copy of the release 1.4 candidate's
       merged top GDS that ``tests/faults/metal2_space_gds.py --clip 60``
       writes, with one Metal2 bar 0.10 um east of a Metal2 wire of
       ``u_part0``, 4.8 um west of its SRAM
       ``g_lane[0].u_lane.u_windows.u_even.u_macro``
     - M2.b missed at (2429.910, 652.340), found in the partition and the
       top together, beside 1,442 markers of shapes that the clip cuts at
       its edges
   * - whole merged GDS, flat confirmation
     - a copy of the partition's merged GDS that
       ``tests/faults/metal2_endcap_gds.py`` writes, with one Via1 whose
       Metal2 wire ends flush with it, 4.8 um west of the SRAM
       ``g_lane[0].u_lane.u_windows.u_even.u_macro``, run with ``--decks
       extra --windows 2x2 --srams 6 --confirm-flat``
     - M2.c and M2.c1 at (585.8, 666.8) missed, both found again by the
       flat run of their clip; the 12 M2.c1 markers of the deep windows at
       the six SRAMs' row decoders, which the same run gives on the
       partition's GDS without the via, found by none of the six flat runs
       about them and listed as notes
   * - SRAM seams
     - the release 1.2 GDS of both levels, with the backs of the SRAM pairs
       abutted
     - NW.b missed 32 times on the top and 8 times on the partition, each
       a 0.01 um gap between NWell columns of two SRAMs, and M2.b 8,272 and
       2,068 times, each a 0.06 um gap between bit lines of two SRAMs
   * - supply entry
     - the release 1.0 top database with ``IR_LIMIT=1``, and a database
       path that does not exist
     - drop 1.162% missed against 1.00%, and the run stopped on the
       missing database
   * - supply entry, shares
     - the release 1.2 top database and sign-off reports with
       ``IR_LIMIT=0.4 IR_TOTAL_LIMIT=0.5``
     - both items missed: the top's drop 0.467% against 0.4%, and the sum
       with the partition's 0.105%, 0.572%, against 0.5%
   * - port loads
     - the include of release 1.1 against the first top built after the
       early-clock and tie-cell changes (7dbdd36), and the next include
       against the top built on it
     - 4 misses: ``rd_data`` 112.9 fF over 111.4 fF, ``res_q`` 248.0 fF
       over 198.2 fF, ``scan_out`` 308.1 fF over 269.4 fF, and
       ``res_valid`` 29.6 fF under its minimum of 36.1 fF; then
       ``rd_valid`` 109.7 fF over 83.8 fF
   * - port loads, input edges
     - the include of release 1.2, which drives every input with
       ``sg13g2_buf_4`` from the functional constraints, against the first
       top built with the data transition limit
     - 34 misses, one for each side of the 17 input groups, each on a group
       with no driving cell and load of its own, and every output load
       passed
   * - port loads, slow input model
     - a copy of the include written from the release 1.4 top with
       ``load_kind``'s outside load at slow set to 0, against that top
     - 1 miss: ``load_kind`` at most 0.273 ns at slow
       (``u_part1/load_kind[0]``), include 0.042 ns; every other item
       passed
   * - port loads, slow edge margin
     - the include written from the release 1.4 top with 50% over each
       slowest edge, against the top built on the partition made with it
     - 1 miss: ``load_lane`` at most 0.382 ns at slow
       (``u_part3/load_lane[0]``), include 0.314 ns, from 0.217 ns on the
       release top; the margin is now 80%
   * - port loads, least output loads
     - the include written from the top of the row above, with 80% over
       each slowest edge and 30% off each least load at fast, against the
       top built on the partition made with it
     - 1 miss: ``rd_valid`` at least 6.9 fF at fast
       (``u_part1/rd_valid``), include 15.8 fF, from 22.6 fF on the top it
       came from; the minimum loads now leave no outside load
   * - port loads, sign-off loads
     - the release 1.4 include and sign-off configuration, against the
       release 1.4 top
     - 2 misses: ``res_i`` 219.5 fF in the configuration against 234.2 fF
       in the include, and ``wr_done`` 124.2 fF against 135.1 fF
   * - SRAM collisions
     - ``tests/faults/sram_collision.patch`` applied to a copy, ``tb/run.sh
       sau_part``
     - every run failed at the first write of its opening clear:
       ``Assertion failed in sau_part_tb.dut.u_bank.u_sram_i.no_collision:
       read and write of address 0 at the same edge``; the RTL of release
       1.0 failed seven runs of the two levels on its own
   * - partition cases
     - one changed line in ``tests/part_cases/bank.reads.hex``
     - ``test_partition_cases_are_reproducible`` failed on that file
   * - floorplan check, south-edge pins
     - a copy of the routed top DEF in which
       ``tests/faults/swap_south_pins.py`` swaps the places of
       ``bundle_data[15]`` and ``bundle_data[16]``
     - order missed, first apart at 1,531.68 um, and pitch missed with 2 of
       418 pins off their slot's track; the targets check reports both
       through its south-edge items

The antenna check was run on a small layout that
``tests/antenna/bad_antenna_gds.py`` writes: one ``sg13g2_inv_1`` from the
kit's cell layout with a Metal1 plate of about 600 um2 joined to its input
(gate area 0.24 um2) and no diode. It missed Ant.b on Metal1 and, by the
cumulative ratio, on every layer above: 14 items in 7 rules.

While the scan bench was written it first waited for two falling edges per
shifted bit, so every chain showed half its length. The walking segments
caught that at once, on every simulator tried.

Results on the current layout
-----------------------------

The results on the layouts of release 1.5 are in run record "Sign-off of the
release 1.5 candidate", section Own checks. Every item of ``make
own-checks`` passes but two of the port loads check, where the top's
fastest input edges at the fast corner of ``upd_addr`` and ``upd_clear``
are sharper than the ``sg13g2_buf_1`` model of the partition's include can
give. The whole merged GDS check and the density report ran on their own,
with the results that the same record gives. On release 1.6's merged GDS
the whole merged GDS check with its flat confirmation passes: the deep runs'
46 M2.c1 markers at the SRAMs' row decoders are found by none of the flat
runs about them (run record "Whole merged GDS with flat confirmation").

The results on the layouts of the release 1.4 candidate, whose whole
sign-off runs at commit 40a1abc ended open on their power goals alone, are
in run record "Sign-off of the release 1.4 candidate", section Own checks:
every item passes, the port loads check included. The release run of a
clean clone gave the same results (that record, section Clean clone).

The results on the layouts of the release 1.3 candidate, which whole
sign-off runs of both levels passed at commit 6ae17cb, are in run record
"Sign-off of the release 1.3 candidate", in a working build and in a clean
clone's release run, which gave the same results. Every item passed but
three of the port loads check, where the top's fastest input edges at the
fast corner of ``load_kind``, ``load_valid`` and ``op_window`` were up to 13%
sharper than the partition's constraints model.

The results on the release 1.2 layout of both levels, from the release
run of ``make signoff`` at commit ac6d5db, are in run record
"Sign-off of release 1.2", section "Own checks". Every item passes, and
``signoff/pending`` is gone. The first release 1.2 run, at 589959c,
stopped in the top's faults check on two clock pins over the slew limit,
before the own checks ran (run record
"Clock slew at the partitions' early SRAM clock buffer", section
"Release run at 589959c"). The release 1.1 layout missed flat timing's
clock slew (4 of 26,067 pins, worst 0.182 ns) and the partition utilisation
(62.6%), as run record "Sign-off of release 1.1", section "Own checks",
gives them. The release 1.0 layout passed every item (run record
"Sign-off of the new outline and release 1.0", section "Own checks"). The
earlier outline's results, with the partition utilisation missed (67.0%
against 62%), are in run record "Own checks on the signed-off layout".
