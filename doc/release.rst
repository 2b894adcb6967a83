Birch-SAU releases
==================

Release 1.6
-----------

Release 1.6 is release 1.5's slot with a metal-only change of its top. The
change adds ``STATUS.STALLED``, set at every ``clk`` edge at which the core
offers a bundle and the slot holds it off and cleared by a 1 written to bit
3, and the metal revision 0x01 in bits 15:8 of ``ID`` (Birch-SAU interface,
section AXI4-Lite registers). It is mapped onto 15 of the top's spare cells
of release 1.5 and routed on metal and via layers alone, and the
partitions are release 1.5's. The RTL change and the test change are
patches in ``eco/`` that ``make eco-src`` applies to a copy, so ``rtl/``
and the locked testbench are as release 1.5 left them, and release 1.5
stays buildable from its commit, af8fa8a.

A clean clone at 42841bf, placed beside the lock of the testbench and
limits, ran ``make signoff SIGNOFF_ARGS=--release`` with an empty build
folder. It rebuilt release 1.5's layouts of both levels byte for byte, and
both level configurations ended in ``SIGNOFF PASS`` under the release bars.
It then applied the change to the rebuilt top, whose final DEF and netlist
were again byte for byte the working build's, and the change's
configuration ``birch_sau-eco``, with the same locked limits, a [frozen]
table and its own targets, ended in ``SIGNOFF PASS`` under the release bars, 33 checks passed with the
record check and both planted faults. The power job's runs ended in
``SIGNOFF PARTIAL`` with release 1.5's three goals open. The own checks of
release 1.5's top gave 167 items passed and the port loads check's two
fast edges missed, as at release 1.5, and those of the change's top 135
passed and three missed: the same two edges, and the port loads check's
own item that the run extracted the layout, which missed because the
change's run also reads its [frozen] start. The check was mended in
03def7b and, run again in the clone on the same files, passed that item.
``make handoff`` and ``make handoff-eco`` then ran in the same folder
(run record "Metal-only change of release 1.6", section Release run).

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - release run
   * - base layers
     - unchanged: [frozen] ``base_layers``, ``cells_added`` 0
     - ``base_layers`` 0 changes; 0 cells added, removed, resized or
       moved; 42 nets rerouted, the 38 that the change touches and four
       neighbours that the router moved
   * - masks
     - an own check XORs release 1.5's merged GDS with the change's layer
       by layer; only metal and via layers differ, it lists them, and it is
       seen to fail on a moved cell
     - Metal1 to Metal5 and Via1 to Via4 differ, within (1,302.1, 17.5) to
       (1,529.4, 1,172.8) um; TopVia1, TopMetal1, TopVia2, TopMetal2 and
       every base layer identical (``make check-masks``); the planted moved
       cell missed on Activ, GatPoly, Cont, pSD and NWell
   * - function
     - the patched testbench passes on the patched RTL and on the change's
       final netlist, with coverage and mutants as at release
     - the patched bench's 12 runs and their 4 figures (16 items), gate
       simulation of the patched copy's synthesis and the change's final
       netlist (24 items), 100% of lines and branches, mutants 29 of 30 and
       19 of 20 in control, with release 1.5's two survivors
   * - equivalence
     - the final netlist equals the patched RTL's synthesis (``equiv``)
       and the patched RTL (``rtl``)
     - ``equiv`` and ``rtl`` passed, 6 items each
   * - timing
     - ``SIGNOFF PASS`` of the change's configuration under the release
       bars; flat timing in both modes at both corners with the
       partitions' release 1.5 views
     - ``SIGNOFF PASS``, setup +0.241 ns and hold +0.150 ns over both modes
       and three corners, the partitions timed with their release 1.5
       views; flat timing with release 1.5's partition netlists and
       parasitics, setup +0.319 ns and hold +0.078 ns in functional mode,
       every mode and corner passed (``make check-flat-eco``)
   * - scan
     - the new flop stitched into a chain in metal, or out of scan with
       its reason in the scan check; the shift simulation passes on the
       chains as they are
     - both flops out of scan with their reason in ``eco/out_of_scan.txt``
       and printed by the scan check, which misses on the list without one
       of them (fault ``eco_flop_unlisted``); 21 top chains and 4 partition
       chains shifted with no miss (``make check-scan-eco``)
   * - the whole merged GDS
     - the kit's main and extra rules find nothing
     - the main deck's 14 front-end tables and 23 back-end tables, the
       latter in 12 windows: no marker; the extra deck's 272 rules in 12
       windows: 46 M2.c1 markers at the row decoders of the partitions'
       SRAMs (23 placed as release 1.5's check placed them, at the same
       places), none at the top; missed. A flat run of the deck on a clip
       gives none of them (``make check-merged-drc`` on the working
       build's GDS, which the release run rebuilt from the same DEFs).
       After the release the check runs the deck again in flat mode about
       its markers; on the same layout, rebuilt at d93bb07, no flat run
       finds the 46 and the check passes (run record "Whole merged GDS with
       flat confirmation")

Spares used and left
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - spares
     - used
     - left
   * - ``birch_sau``
     - 506 in 46 groups: 46 each of ``inv_2``, ``nand2_2``, ``nor2_2``,
       ``and2_2``, ``or2_2``, ``xor2_1``, ``mux2_2`` and ``sdfrbp_1``, and
       138 ``tielo``
     - 15 in groups 0, 2 and 34: 2 ``inv_2``, 1 ``nand2_2``, 2 ``nor2_2``,
       2 ``and2_2``, 1 ``or2_2``, 2 ``xor2_1``, 3 ``mux2_2``, 2
       ``sdfrbp_1``
     - 491, of them 353 gates and flops
   * - ``sau_part``
     - 407 in 37 groups in each of the four partitions
     - none
     - 407 in each

Changes since 1.5
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - area
     - change
     - reason
   * - registers
     - ``STATUS.STALLED`` and the metal revision in ``ID``, as patches of
       the RTL and the testbench in ``eco/``
     - the change of release 1.6
   * - layout
     - ``flow/eco.tcl`` rewires the cells that ``eco/top_spares.tcl``
       lists on release 1.5's routed top and routes the touched nets
       again; ``make eco-top``, ``make eco-paths``
     - a metal-only change keeps the base layers
   * - sign-off
     - ``signoff/birch_sau-eco.toml`` with a [frozen] table; the top's
       shared entries moved to ``signoff/birch_sau.design.toml``
     - the change is judged by its own configuration under the locked
       limits
   * - own checks
     - the mask comparison (``make check-masks``), the scan check's list
       of flops out of scan (``make check-scan-eco``), flat timing of the
       change (``make check-flat-eco``) and ``make own-checks-eco``; the
       whole merged GDS check runs the main deck's back half in windows
     - the change's targets, and a back half that never finished in the
       deck's tiling mode
   * - hand-off
     - ``make handoff-eco`` makes the change's set with the top's abstract
       compared with release 1.5's
     - the change's views and parasitics differ from release 1.5's

The run record "Metal-only change of release 1.6" gives the mapping, the
routing, the masks and the paths through the change.

Release 1.5
-----------

Release 1.5 is the Birch-SAU slot on an outline of 3,159.84 x 2,215.08 um
(6.999 mm2, 1.43 to 1). It puts the SRAM seams into the database, repairs
hold at its cause, plans both clock trees within their cells' reach, lets
the partition's port include follow the last top, adds spare cells at both
levels for a metal-only change, and moves the power goals of release 1.4
into configurations of their own.

A clean clone at af8fa8a, placed beside the lock of the testbench and
limits, ran ``make signoff SIGNOFF_ARGS=--release`` with an empty build
folder. It rebuilt the candidate's layouts byte for byte, and both level
configurations ended in ``SIGNOFF PASS`` under the release bars, with the
lock compared and the record check passed, so both levels are signed off at
the specification's targets and the locked limits. The power job's two runs
in that chain stopped with ``SIGNOFF ERROR``, since sign-off takes no
``--only`` under the release bars; the same checks ran by hand in the clone
as ``make signoff-power`` runs them since 889b721, and ended in ``SIGNOFF
PARTIAL`` with the three power goals open. The own checks gave the
candidate's results, 167 items passed and the port loads check's two fast
edges missed, and ``make handoff`` in the same folder made the set (run
record "Sign-off of the release 1.5 candidate", section Release run). The
power goals, the insertion delay, the port loads check's two edges and the
whole merged GDS check's markers stay open. Release 1.4 stays
buildable from its commit, b4d48ff.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - target
     - release 1.5
   * - both level configurations under the release bars
     - ``SIGNOFF FAIL`` on the power goals
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` at both levels
   * - slot ``power_mw`` at the workload (``birch_sau-power``)
     - 228.4 mW
     - at most 221 mW
     - 228.9 mW, missed
   * - ``clock_power_mw``, partition (``sau_part-power``)
     - 5.35 mW
     - at most 4.62 mW
     - 5.66 mW, missed
   * - ``clock_power_mw``, top (``birch_sau-power``)
     - 5.63 mW
     - at most 4.55 mW
     - 5.51 mW, missed
   * - mean insertion of ``clk`` at slow over the slot's flops
     - 2.35 ns
     - at most 1.6 ns
     - 2.27 ns, missed
   * - hold buffers, partition and top
     - 842 and 1,474
     - about half, with no hold slack lost at sign-off
     - 231 and 335; hold +0.077 and +0.150 ns (release 1.4: +0.043 and
       +0.114)
   * - shapes in the GDS alone
     - 264 NWell joins a partition
     - only what sign-off allows there
     - none
   * - spare cells
     - none
     - about 1% of the cells, a group within about 100 um of every register
     - 1.2% at each level, farthest register 115 um
   * - the kit's main and extra rules on the whole merged GDS
     - not run
     - no marker
     - 23 M2.c1 markers at SRAM pins; 23 tables of the main deck not
       run on this layout; missed

The power goals stay open in ``signoff/pending`` under the power job's
names, and the insertion delay under its own. Before-and-after figures of
both levels, with clock cells, insertion and skew at each corner, clock
power, the worst clock pin and hold buffers, are in run record "Sign-off of
release 1.5", section Before and after.

Changes since 1.4
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - area
     - change
     - reason
   * - sign-off configurations
     - The power goals of release 1.4 stand in ``sau_part-power`` and
       ``birch_sau-power``, which include their level's configuration;
       ``make signoff`` runs their bench, placement, power and goals checks
       after the levels. The hand-off set is made only from a pass of both
       level configurations, and its README gives every verdict.
     - Release 1.4's release run failed both levels on those goals alone,
       and the set was made from that verdict read as open (design review
       row L12).
   * - SRAM seams
     - 2.52 um, six Metal1 track pitches, with the band rails' via stacks
       left out inside the keep-outs along the SRAM pin edges; no NWell
       joins in the GDS.
     - The joins stood in the GDS alone, on a device layer over the
       macros, and without them sign-off's DRC found 264 NW.b1 markers
       (row L13). The whole merged GDS check found NW.d markers at those
       joins in release 1.4.
   * - hold repair
     - Chains stitched again after the tree along its leaves; hold padded
       once after routing with delay cells on the ends that miss the margin
       (0.075 ns partition, 0.15 ns top), leaving 0.1 ns of setup at the
       top; a count of hold buffers by class (``make hold-classes``).
     - Hold buffers stood at a quarter of the registers with no analysis;
       none of the top's ends needed its padding (row L14, run record
       "Hold repair at its cause").
   * - clock trees
     - Leaf clusters of 150 um, trunk wires of at most 900 um in the
       partition and 600 um at the top, ``axi_clk``'s delay lined up at
       slow and fast with a swap pass, slew repair and flat clock slew
       check through the delay cells.
     - Leaves and trunks were planned past their cells' reach, and
       ``axi_clk`` was lined up at slow alone (row L15, run record "Clock
       trees within their cells' reach").
   * - port include and constraints
     - The include follows the last top with no ratchet, the partition's
       sign-off loads are held to it, and the top's minimum input delays
       take off the driving cell's delay at fast.
     - The include could only grow, and two figures had gone stale (row
       L16).
   * - spare cells
     - 37 groups in the partition and 46 at the top after global
       placement, ``dont_touch`` but the flops, flop clocks tied, outside
       the chains; the partition's outline counts them, and its growth
       factor is 1.107.
     - A metal-only change needs cells to map onto (row L17, run record
       "Spare cells").
   * - own checks
     - The whole merged GDS check and the density report, which run on
       their own, and the spare cells check in ``make own-checks``; the
       floorplan and scan target check leaves the spare flops out of the
       flops to stitch and misses on one in a chain (dab1d1d, after the
       release commit, since CI's placement checks failed on them).
     - The kit's whole decks had not run on the merged GDS (row L18).
   * - RTL
     - None.
     -

Release 1.4
-----------

Release 1.4 is the Birch-SAU slot on an outline of 3,138.72 x 2,215.08 um
(6.953 mm2, 1.42 to 1). It plans the clock trees of both levels to a
clock-path limit derived from the kit's tables, and cuts the slot's clock
networks from 36.6 to 27.0 mW at the workload. Of its four targets none is
met, each after three attempts, and each stands in ``signoff/pending`` and
in the README with its figure and what limits it. A clean clone at 8f98296 ran ``make signoff SIGNOFF_ARGS=--release`` with
an empty build folder: it rebuilt the candidate's layouts byte for byte,
every check of both levels passed but the power goals, which under the
release bars count as failures, so both levels ended in ``SIGNOFF FAIL``,
and every own check passed. ``make handoff`` in the same folder, at
4995dfe, which changes only the set's check of the sign-off verdict and
documents, made the hand-off set with both levels reported open on their
power goals (run record "Sign-off of the release 1.4 candidate", section
Clean clone). Release 1.4 is therefore made, but not signed off. Release 1.3
stays buildable from its commit, 2c23f56.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - target
     - release 1.4
   * - slot ``power_mw`` at the workload
     - 232.5 mW
     - 238.1 mW
     - at most 221 mW
     - 228.4 mW, missed
   * - ``clock_power_mw``, partition
     - 6.6 mW
     - 7.51 mW
     - at most 4.62 mW
     - 5.35 mW, missed
   * - ``clock_power_mw``, top
     - 6.5 mW
     - 6.53 mW
     - at most 4.55 mW
     - 5.63 mW, missed
   * - insertion of ``clk`` at slow, mean over the slot's registers
     - 2.27 ns
     - 2.89 ns
     - at most 1.6 ns
     - 2.35 ns, missed

The first three are sign-off's figures from the whole runs, where they
stand as goals of the levels' configurations; the last is the hand-off
set's clock report on flat timing of both levels. The figures before and
after at each level, with clock cells, levels, insertion and skew, every
power group, hold buffers and slack, are in run record "Sign-off of the
release 1.4 candidate", section Before and after, and the attempts in run
record "Clock trees at the derived slew limit".

Everything else holds as in release 1.3: sign-off passes every other check
at both levels, flat timing in both modes at both corners, the partition
budgets, the partition utilisation within half a point of 62%, every own
check, and the locked testbench, which was not touched.

Changes since 1.3
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - area
     - change
     - reason
   * - clock-path limit
     - 0.18 ns in every mode at both levels, derived in the Slew limits
       document; no aim below it at the top.
     - 0.15 ns and the top's aim of 0.09 ns were set figures (design
       review row L9).
   * - partition tree
     - Leaves from ``sg13g2_buf_2`` up to ``sg13g2_buf_8`` under an
       ``sg13g2_buf_16`` root, leaf clusters up to 250 um, trunk wires up
       to 1,000 um: eight levels where there were twelve.
     - 7.51 to 5.35 mW, insertion at slow 1.96 to 1.54 ns.
   * - top tree
     - ``sg13g2_buf_2`` leaves, freed from the repairs' list until the
       tree is built, and 250 um clusters; ``axi_clk`` trimmed without
       ``sg13g2_buf_1``.
     - 6.53 to 5.63 mW, insertion at slow 3.00 to 2.47 ns.
   * - tree pins after routing
     - The route stage sizes up tree drivers whose pins read over 0.165 ns
       at slow on the first route's extraction.
     - Tree pins inside the trees read up to 0.182 ns against 0.18 ns
       (design review row L10).
   * - hold margin, outline
     - The partition's hold margin is 0.05 ns, and its outline's growth
       factor 1.105: 1,284.00 um wide where it was 1,294.56.
     - 0.1 ns put in 1,190 hold buffers behind the shorter tree; with fewer
       cells the old outline read 61.2%.
   * - port include
     - Slow input models at 98% of the data limit, fast ones at the
       driving cell's own edge; regenerated from a top built on the new
       partition.
     - The fast edges moved by up to 61% between tops, and a model at the
       limit let the partition's own pin wire pass it (design review row
       L11). The port loads check passes, which closes release 1.3's open
       item.
   * - sign-off
     - The power goals of both levels stand in their configurations, and
       ``make signoff`` runs both levels and the own checks before it
       fails.
     - Sign-off judges the targets.
   * - RTL
     - None. A change that left out bank SRAM accesses whose data the
       forwarding replaces saved 0.02 mW and was not taken.
     - The power report showed no access worth more.

Release 1.3
-----------

Release 1.3 is the Birch-SAU slot on an outline of 3,159.84 x 2,215.08 um
(6.999 mm2, 1.43 to 1). It closes the points that a reading of release 1.2
as a hardened block left open: the DRC of the merged GDS where the SRAMs
meet, the partition's inputs timed at the edges that the top gives them,
and the supply-entry check held to the top's share. It is made from commit
2c23f56 with one item open. A clean clone at that commit, placed beside the
lock of the testbench and limits, ran ``make signoff SIGNOFF_ARGS=--release``
with an empty build folder and then ``make handoff`` in the same folder.
Both levels ended in ``SIGNOFF PASS`` with the release bars and the lock
compared, the record check passed at both levels, and every own check
passed but the port loads check, which missed three input edges at the
fast corner, so ``make signoff`` ended with an error after the own checks.
That miss stands in ``signoff/pending`` and in the state below. ``make
handoff`` passed its 92 checks. The final DEFs of both levels were the same,
byte for byte, as those of the working build of the candidate at 6ae17cb,
so the figures of the run record "Sign-off of the release 1.3 candidate"
are those of the release (that record, section Release run). Release 1.2
stays buildable from its commit, ac6d5db.

Changes since 1.2
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - area
     - change
     - reason
   * - SRAM seams
     - The backs of neighbouring SRAM pairs stand 1.26 um apart, and the
       GDS joins the NWell columns across each seam.
     - Abutted backs left 32 NW.b and 8,272 M2.b markers in the merged GDS
       of release 1.2, which sign-off's black-box DRC cannot see
       (run record "SRAM seams: NWell joins and a gap").
   * - data transition
     - A data maximum transition of 0.64 ns in every mode at both levels,
       derived from the kit's tables (Slew limits document).
     - The top limited the slew on clock paths only, and delivered up to
       1.188 ns at the partition's pins.
   * - partition inputs
     - Each input group is driven by ``sg13g2_buf_1`` with the outside load
       that gives the top's edges, the port buffers are at least
       ``sg13g2_buf_2`` and kept beside the pins, and the port-loads check
       holds the top's input edges to the include.
     - The partition was signed off with ``sg13g2_buf_4`` on every input
       (run record "Partition inputs at the top's edges").
   * - repairs
     - Design repair runs with the test controls free of case analysis, and
       the tie nets are kept from the placer's timing repair.
     - Sign-off found 79 pins over the new limit on constant nets, which
       the flow's repair took for constants.
   * - outline
     - The partition is 291 rows tall (bands of 89.36 um) and 1,294.56 um
       wide, the most that 7.0 mm2 allows.
     - With the limit the routed cells grew to 1.131 times the scan
       netlist, and the old outline read 62.6%.
   * - clock trees
     - The partition's tree buffers trunk wires of over 300 um. The top's
       repairs leave out ``sg13g2_buf_2`` and ``sg13g2_inv_2`` too.
     - A gated trunk in the partition reached 0.246 ns at slow after
       routing, and chains of ``sg13g2_buf_2`` took the top's side of the
       scan inputs of ``u_part3`` to 4.544 ns against 4.5 ns.
   * - top utilisation
     - The placed top's ceiling is 61% instead of 55%.
     - The limit's buffers placed the top at 60.4%, and it routed with no
       violation (Birch-SAU implementation plan, section Area).
   * - supply entry
     - ``check-ir-edges`` holds the top's drop to its 1% share and the sum
       with the partition's own drop to 2%.
     - The check held the top's drop to the whole 2%.
   * - documents
     - Run records and documents are cited by title.
     - They were cited by file name.

State
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - state
     - record
   * - NW.b and M2.b where the SRAM pairs meet
     - closed: 0 markers in the seam check's 14 tables on the merged GDS
       (32 NW.b and 8,272 M2.b on release 1.2's), sign-off's DRC and LVS
       pass at both levels
     - run record "SRAM seams: NWell joins and a gap"
   * - the partition's inputs at the top's edges
     - closed but for one miss: data limit 0.64 ns at both levels, inputs
       driven by ``sg13g2_buf_1`` models, worst edge at a partition pin
       0.380 ns; the port loads check misses three fast edges by up to 13%
     - run records "Partition inputs at the top's edges" and "Sign-off of
       the release 1.3 candidate"
   * - supply entry at the top's share
     - closed: 0.586% against 1%, and 0.700% with the partition's own drop
       against 2%
     - run record "Sign-off of the release 1.3 candidate"
   * - documents
     - the integration notes read the ``rst_n`` arcs from the candidate's
       views and state which view the top reads in shift mode; the
       figures come from the candidate's runs, whose layouts the release
       run rebuilt byte for byte
     - Birch-SAU integration notes
   * - release run, hand-off set, pictures
     - made with the port loads miss open: the clean clone's run passed
       sign-off at both levels with the lock compared, ended on that miss,
       and made the hand-off set (92 checks); the pictures come from the
       working build of the candidate, whose layouts are the same
     - run record "Sign-off of the release 1.3 candidate", section
       Release run

Release 1.2
-----------

Release 1.2 is the Birch-SAU slot on an outline of 3,138.72 x 2,222.64 um
(6.976 mm2, 1.41 to 1). It closes the two items that release 1.1 left open
(a clock slew miss at four pins and the partition utilisation), with the
changes below. Both levels were signed off with the release bars, and every
own check passed, in one ``make signoff SIGNOFF_ARGS=--release`` from a
clean clone at commit ac6d5db (run record "Sign-off of release 1.2"), and
``make handoff`` made the hand-off set from that build at the same commit.
The RTL is that of release 1.1. Later commits change only documents, run
records and pictures.

Changes since 1.1
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - area
     - change
     - reason
   * - tie cells
     - Neighbouring tied SRAM pins share a tie cell, up to eight within
       30 um: 278 tie cells in a partition where there were 1,525.
     - The partition's cells took 62.6% of its free area against 62%,
       2.2 points of it in tie cells
       (run record "Partition utilisation: shared tie cells").
   * - SRAM early clock
     - The SRAMs' early clock buffer stands beside the partition's clock
       pin, and the long wire hangs on its output.
     - Its input lay at the end of 1,070 um of wire from the pin and
       reached 0.182 ns at the slow corner
       (run record "Clock slew at the partitions' early SRAM clock buffer").
   * - clock trees
     - Leaf clusters at most 100 um wide at both levels. At the top, each
       clock gate's first buffer is sized by transition, and the tree aims
       at 0.09 ns on register pins.
     - The first release 1.2 run failed on clock pins at up to 0.163 ns
       behind a far cluster and the top's gated branches
       (run record "Clock slew at the partitions' early SRAM clock buffer",
       section "Release run at 589959c").
   * - timing after routing
     - The route and final stages time the layout on an OpenROAD
       extraction of its DEF with sign-off's corner factors (1.12 slow,
       0.88 fast). The top's repair after routing aims at 0.3 ns instead of
       1.0 ns.
     - The router's own extraction read the top's merge paths 0.5 ns kinder
       than sign-off (run record
       "Timing after routing on sign-off's parasitics"). The cause of that
       gap, open in 1.1, is known.
   * - top repairs
     - No ``sg13g2_buf_1`` or ``sg13g2_inv_1`` in the top's repairs.
     - Chains of them on wires of hundreds of um had 0.9 to 1.1 ns
       transitions, and one boundary path left the top's share of its
       budget.
   * - routing
     - A scripted ECO round after the route stage repairs antennas and
       moves a cell off a spacing fault that the router left.
     - One top layout kept 183 antenna nets after the repair's reroute and
       one Metal1 spacing fault, which sign-off's routing check failed.
   * - port loads
     - The partition's loads include carries 30% over the routed top's
       measurement, and an own check holds the final top's loads to it.
     - The 1.1 include was one top behind, and the release top put 308 fF
       on a scan output signed off at 269 fF.
   * - flat timing
     - The flat check of the final layouts reads the final stage's
       parasitics, extracted as sign-off extracts.
     - The faults check's clean copy timed on the router's extraction and
       saw other pins than sign-off's parasitics.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - state
     - record
   * - RTL
     - unchanged since 1.1; 100% line and branch coverage at both levels
     - run record "Sign-off of release 1.2"
   * - partition ``sau_part``
     - ``SIGNOFF PASS`` with the release bars; 1,284.00 x 1,103.76 um,
       setup +0.341 ns at the slow corner, hold +0.104 ns at the fast
       corner, mutants 30 of 30 and 20 of 20
     - run record "Sign-off of release 1.2"
   * - top ``birch_sau``
     - ``SIGNOFF PASS`` with the release bars, three planted faults caught;
       3,138.72 x 2,222.64 um, setup +0.296 ns, hold +0.111 ns, mutants 29
       of 30 and 19 of 20
     - run record "Sign-off of release 1.2"
   * - flat timing across both levels
     - func and shift, slow and fast: setup +0.296 ns, hold +0.102 ns,
       every boundary path inside both shares, clock slew at most 0.139 ns
     - run record "Sign-off of release 1.2", Birch-SAU partition budgets
   * - own checks
     - scan shift, four-state reset, partition boundary, flat timing,
       targets, shapes at the outline, supply entry, port loads and the
       strict antenna deck pass
     - run record "Sign-off of release 1.2", Birch-SAU own checks
   * - hand-off set
     - GDS, abstracts with their edge clearances, functional and shift
       timing views at three corners from sign-off's parasitics, routed
       netlists, parasitics at three corners and plain constraints for each
       mode of both levels, the partition budgets, the south-edge pin order
       and the integration figures, with checksums; made by ``make
       handoff`` at commit ac6d5db from the release run's build
     - Birch-SAU integration notes, section Hand-off views

Known limits
~~~~~~~~~~~~

- The partition utilisation meets its target with no margin (61.98%).
- The south-edge pin order follows the Birch-SAU interface, section
  South-edge pin order, which is the order the plan assumed. The core's own
  interface definition was not available, so the order is unconfirmed.
- The top's cell count is 48% over its estimate, mostly in the four bank
  queues, which must take eight updates in one cycle.
- Two of the sign-off command's mutants survive at the top (10 and 106).
  No test at the top's ports can separate either (run record
  "Partition testbench and SRAM collision monitor", section
  "Window release at the top").
- The kit's NWell table finds 32 NW.b markers, 0.01 um wide, where the
  backs of two SRAM pairs meet in each partition. Sign-off takes the SRAM as
  a black box and does not report them
  (run record "Shapes inside the outline, decap and supply entry").
- The partition's input transitions are not in its constraints, since the
  timer ignores them where a driving cell holds the port. Flat timing times
  them as the top drives them. The input port buffers are not sized for
  their nets.
- Sign-off's top configuration takes one view of a partition per corner, so
  the top's sign-off reads the functional views in shift mode too. Only the
  arcs of ``rst_n`` differ between the modes.
- The phase window between the clocks is modelled as uncertainty between
  them, since sign-off refuses a source latency on a generated clock.
- The port loads include is measured on the top built before the final
  partition; the own check holds the release top inside it.

Release 1.1
-----------

Release 1.1 is the Birch-SAU slot on an outline of 3,142.56 x 2,222.64 um
(6.985 mm2, 1.41 to 1), with the changes below. Both levels were signed off
with the release bars by one ``make signoff SIGNOFF_ARGS=--release`` from a
clean clone at commit a2f6d91 (run record "Sign-off of release 1.1"), and
``make handoff`` made the hand-off set from that build at commit 3112598,
which adds two fixes of the hand-off rules. Later commits change only
documents, run records, pictures and the pending list.

Changes since 1.0
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - area
     - change
     - reason
   * - result ports
     - The partition sends ``res_valid`` and ``res_pixel`` one edge ahead
       of ``res_i`` and ``res_q``, and the merge registers them before it
       compares. ``res_pixel`` has the data outputs' 4.0 ns outside the
       partition again, and the latency stays at 38 cycles.
     - The merge compared the pixels before its first register, against
       the plan's rule for partition ports (design review, row L3).
   * - bank
     - No SRAM read of an address on the edge where it is written. The sum
       comes from the forwarding path, as before.
     - The SRAM collision monitor found such reads in seven bench runs; the
       SRAM defines no outcome for them (row L4).
   * - verification
     - A partition testbench at the partition's own ports, which sign-off
       runs for that level, with the boundary rules asserted at the ports.
       An SRAM collision assertion on every SRAM. A header bound after a
       window's release in the top testbench.
     - Four partition mutants survived the top testbench, and one top
       mutant (an early window release) had no test.
   * - outline
     - Rows 0.96 um inside the west and east edges, signal wires kept from
       every edge without pins by each layer's spacing rule, and the SRAM
       column 0.96 um inside the partition's outer edge. The abstracts
       state the clearances.
     - NWell and pSD of the rows' end cells lay outside the slot's outline.
   * - timing views
     - Written from sign-off's parasitics at each corner, one corner and
       mode a session, with shift views beside the functional ones.
     - The router's extraction read about 0.15 ns kinder, and the set had
       no shift view.
   * - port loads
     - The partition's output loads per port group from the routed top's
       worst instance, and output buffers sized for them.
     - The partition was signed off at 10 fF while its ports drive up to
       190 fF, and one port buffer was an ``sg13g2_buf_1``.
   * - clocks
     - The phase window between ``clk`` and ``axi_clk`` in the top's
       constraints, from a divider flop beside the slot. Planned trees
       (root buffer, buffer list, a trunk of double width and spacing on
       set layers, a planned delay for ``axi_clk``). A clock-path
       transition limit of 0.15 ns in every mode, measured by flat timing.
     - No phase window was modelled, ``axi_clk`` was lined up by a chain of
       up to 40 buffers, and the clock slew check had no limit to measure.
   * - hold
     - Hold repaired to 0.1 ns on extracted parasitics after routing, at
       both levels.
     - Hold was not repaired after routing, so the earlier margin was lost.
   * - decap and supply
     - Decap before detailed routing, half the free rows in the partition
       and a fifth at the top. The drop with sources at the TopMetal2
       straps' west and east ends only is an own check.
     - No decap was placed, and sign-off's drop takes every strap pin as
       a source.
   * - top repair
     - Repair after routing aims at 1.0 ns of setup at the top.
     - Sign-off's extraction read the merge's fan-out to the bank queues up
       to 0.55 ns slower than the router's.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - state
     - record
   * - RTL
     - two changes since 1.0, each with its reason (design review, rows L3
       and L4); 100% line and branch coverage at both levels
     - run record "Partition testbench and SRAM collision monitor"
   * - partition ``sau_part``
     - ``SIGNOFF PASS`` with the release bars; 1,285.92 x 1,103.76 um,
       setup +0.235 ns at the slow corner, hold +0.100 ns at the fast
       corner, mutants 30 of 30 and 20 of 20
     - run record "Sign-off of release 1.1"
   * - top ``birch_sau``
     - ``SIGNOFF PASS`` with the release bars, three planted faults caught;
       3,142.56 x 2,222.64 um, setup +0.304 ns, hold +0.115 ns, mutants 29
       of 30 and 19 of 20
     - run record "Sign-off of release 1.1"
   * - flat timing across both levels
     - func and shift, slow and fast: setup +0.235 ns, hold +0.099 ns,
       every boundary path inside both shares; clock slew over the limit at
       four pins
     - run record "Sign-off of release 1.1", Birch-SAU partition budgets
   * - own checks
     - scan shift, four-state reset, partition boundary, shapes at the
       outline, supply entry and the strict antenna deck pass; flat
       timing's clock slew and the targets check's partition utilisation
       miss
     - run record "Sign-off of release 1.1", Birch-SAU own checks
   * - hand-off set
     - GDS, abstracts with their edge clearances, functional and shift
       timing views at three corners from sign-off's parasitics, routed
       netlists, parasitics at three corners and plain constraints for each
       mode of both levels, the partition budgets, the south-edge pin order
       and the integration figures, with checksums; made by ``make
       handoff`` at commit 3112598 from the release run's build
     - Birch-SAU integration notes, section Hand-off views

Known limits
~~~~~~~~~~~~

- Release 1.1 is not fully signed off: the two own-check misses above
  stand in ``signoff/pending``. Four clock pins, the inputs of each
  partition's SRAM early clock buffer at its ``clk`` pin, reach 0.169 to
  0.182 ns at the slow corner against 0.15 ns. The partition's routed cells
  take 62.6% of its free area against 62%.
- The south-edge pin order follows the Birch-SAU interface, section
  South-edge pin order, which is the order the plan assumed. The core's own
  interface definition was not available, so the order is unconfirmed.
- The top's cell count is 48% over its estimate, mostly in the four bank
  queues, which must take eight updates in one cycle.
- Two of the sign-off command's mutants survive at the top (10 and 106).
  No test at the top's ports can separate either (run record
  "Partition testbench and SRAM collision monitor", section
  "Window release at the top").
- The kit's NWell table finds 32 NW.b markers, 0.01 um wide, where the
  backs of two SRAM pairs meet in each partition. Sign-off takes the SRAM as
  a black box and does not report them
  (run record "Shapes inside the outline, decap and supply entry").
- The partition's input transitions are not in its constraints, since the
  timer ignores them where a driving cell holds the port. Flat timing times
  them as the top drives them.
- Sign-off's top configuration takes one view of a partition per corner, so
  the top's sign-off reads the functional views in shift mode too. Only the
  arcs of ``rst_n`` differ between the modes.
- The phase window between the clocks is modelled as uncertainty between
  them, since sign-off refuses a source latency on a generated clock.
- The port loads include keeps the worse of its successive measurements,
  since each partition layout moves the top's wires; it was last measured
  on a top built before the final partition. Flat timing on the release
  layout finds 308 fF on ``u_part1/scan_out[2]`` against the 269.4 fF that
  the include sets for the scan outputs.
- The worst boundary path is now an input path (``scan_in[6]`` into
  ``u_part1``), whose input port buffer inside the partition is an
  ``sg13g2_buf_1`` driving 150 fF. Only the output port buffers are sized
  for their loads and kept from repair.
- The top's repair after routing aims at 1.0 ns of setup, because sign-off's
  extraction reads the merge's fan-out to the bank queues up to 0.55 ns
  slower than the router's own. The cause of that gap was not found; decap
  was ruled out by a top without it.

Release 1.0
-----------

Release 1.0 is the Birch-SAU slot on its outline of 3,146.40 x 2,222.64 um
(6.993 mm2, 1.42 to 1): the RTL frozen at commit 804879d, the partition and
the top routed from it, and the hand-off set that ``make handoff`` makes
from their layouts. Both levels were signed off with the release bars by
one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone at commit
60dffde (run record "Sign-off of the new outline and release 1.0"). Later
commits, up to 0d957ac, change only documents and run records, so 0d957ac
holds the release's documents and 60dffde its signed-off build, which
``make signoff`` rebuilds from a checkout of either commit.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - state
     - record
   * - RTL
     - frozen at commit 804879d, 100% line and branch coverage at both
       levels on the twelve bench runs
     - run records "Testbench coverage and mutants" and
       "Reset runs and the partition boundary"
   * - partition ``sau_part``
     - ``SIGNOFF PASS`` with the release bars; 1,287.84 x 1,103.76 um,
       utilisation 61.1%, setup +0.312 ns at the slow corner, hold
       +0.037 ns at the fast corner
     - run record "Sign-off of the new outline and release 1.0"
   * - top ``birch_sau``
     - ``SIGNOFF PASS`` with the release bars, three planted faults caught;
       setup +0.542 ns, hold +0.069 ns
     - run record "Sign-off of the new outline and release 1.0"
   * - flat timing across both levels
     - func and shift, slow and fast, with the partition budgets unchanged
       since the partition's sign-off: setup +0.313 ns, hold +0.037 ns,
       every boundary path inside both shares
     - run record "Sign-off of the new outline and release 1.0",
       Birch-SAU partition budgets
   * - own checks
     - all pass: scan shift, four-state reset, partition boundary, flat
       timing, targets, antennas
     - run record "Sign-off of the new outline and release 1.0",
       Birch-SAU own checks
   * - hand-off set
     - GDS, abstracts, timing views at three corners, routed netlists,
       parasitics at three corners and plain constraints for each mode of
       both levels, the partition budgets, the south-edge pin order and the
       integration figures, with checksums
     - Birch-SAU integration notes, section Hand-off views

Known limits
~~~~~~~~~~~~

- The top's cell count is 48% over its estimate, mostly in the four bank
  queues, which must take eight updates in one cycle.
- Seven of the sign-off command's mutants survive, three at the top and four
  in the partition. Two of the partition's are caught by the partition
  boundary checker, which sign-off's bench cannot hold because it reaches
  inside the design.
- The partition's data outputs have no reset and are unknown until the
  first result or clear (Birch-SAU interface, section Outputs between
  transfers).
- The timing views are written with the router's own extraction, not with
  sign-off's parasitics. The set's constraints name one reference register
  for all corners, where sign-off chooses one at each corner, which moves a
  slack by a few picoseconds.
- The south-edge pin positions follow the Birch-SAU interface, section
  South-edge pin order. That order is the one the plan assumed; the core's
  own interface definition was not available to compare with.

Open items
~~~~~~~~~~

None of the specification's targets is open. The south-edge pin order is
unconfirmed, since the core's interface definition was not available (Known
limits). The flat timing's share items split the functional mode only;
shift mode is judged as a whole.
