Birch-SAU design review
=======================

The plan was reviewed twice before the RTL was written, each time by readers
who had only the requirements and the plan, and who worked concrete cases
through it. Every finding below gives the failing case, its severity, the fix
now in the plan or the reason for none, and the test or run that covers it.
Runs named ``+test=...`` are runs of the top testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Spread bundles every cycle: the seventh bundle is refused two cycles
       after it was accepted, with two more accepted behind it, and one
       bundle is lost at each refusal.
     - serious
     - Three-entry skid buffer ahead of admission; ``bundle_ready`` is a
       register, high after an edge that leaves at most one entry taken, not
       counting that edge's accept.
     - ``+test=random`` at full rate, every accepted operation counted
       through the tile and ``PERF_BUNDLES``
   * - R2
     - A tile unload starts while updates are still in the pipeline, so the
       last updates of a tile land in the next one.
     - serious
     - The unload lowers ``bundle_ready``; the sweep waits for an in-flight
       counter (up at admission, down at each bank write) to read zero.
     - ``+test=unload``: a spread burst filling one queue and a final
       pulse-parallel bundle, each unloaded at once
   * - R3
     - Full records of 129 beats and more cannot keep eight windows a
       1,024-cycle tile supplied; the rate falls to 7.88.
     - serious
     - Variable-length records; eight updates per cycle hold with records
       of at most 120 beats, as the interface states.
     - ``+test=workload`` loads the next set during the run and prints
       ``parallel_updates_per_cycle``
   * - R4
     - Sample index 255 reads word 0 of the other window, and indices
       outside the window read a wrong neighbour.
     - serious
     - Valid indices end at 254; the even-SRAM address never carries into
       the window bit; an operation outside the loaded range contributes
       zero and still writes.
     - ``+test=window``: indices 0, 254, 255 and outside the window while
       the other window loads
   * - R5
     - ``rst_n`` clears the configuration while the AXI slave completes a
       write; an asynchronous ``axi_rst_n`` changes a register that a live
       ``clk`` register samples.
     - serious
     - ``rst_n`` also resets the AXI domain; the AXI domain's reset is
       synchronised at both edges and used synchronously.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both``
   * - R6
     - In shift mode a 0 shifted through a partition's reset register clears
       the partition mid-shift.
     - serious
     - In test mode every reset pin, in the partitions too, follows its reset
       port through ``reset_test_mux``.
     - Scan shift simulation through every chain, at both levels (after
       the chains are stitched in layout)
   * - R7
     - A pulse load writes a word of a window that a lane is reading, and the
       undefined read is accumulated.
     - serious
     - Window states per lane and window; a record waits until the window's
       last read has passed, and bundles wait for a loaded window.
     - ``+test=window``: records and reads of one window pressed together
   * - R8
     - A lane does not fit 11,000 cells, and the partition's cell area
       exceeds 0.51 mm2.
     - serious
     - Widths come from the reference model's error bound; the merge
       recomputes its compares; cells and area are counted at the first
       synthesis and the outline is re-derived, with the 7.0 mm2 and 62%
       targets kept.
     - Run record "First synthesis of both levels"
   * - R9
     - Pulse and tile outputs appear to lose the partition clock latency from
       their 3.6 ns budget.
     - not a fault
     - Budgets count from the mean clock arrival at the registers, so only
       the port registers' skew binds. The integration notes give the
       insertion delay.
     - Sign-off port budget and clock checks at every corner
   * - R10
     - The bank stage needs four edges, not three.
     - minor
     - Corrected; the latency table is now exact at 38 (see S5).
     - ``latency_cycles`` figure of ``+test=workload``
   * - R11
     - SRAM read data leaves under 1 ns of its cycle, and its data input
       hold is up to 1 ns.
     - serious
     - Read data registered at the SRAM pins with nothing between; SRAM
       inputs from registers in the band; SRAM clock pins fed early.
     - Flat timing of the routed levels: setup and hold through every SRAM
       signal pin at the slow and fast corners in both modes, with every
       pin that is neither tied nor unread on a timed path
   * - R12
     - An AXI strobe acts on two ``clk`` edges: a write-1-to-clear loses an
       event and a command acts twice.
     - minor
     - The ``clk`` side takes the phase of ``axi_clk`` from a toggle register
       and acts on each write once; an event at the edge of a clear wins.
     - ``+test=axi``: ``CMD`` acting once, a W1C clear swept across its
       event

Two remarks were not shown as faults: a generated clock on the ``axi_clk``
port may draw a timer warning, and the pin order must come from the core's
interface definition. The order is written into the floorplan's pin file.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ownership tied only to admitted reads, a header for the next
       pulse of a window holds the bundles still meant for the current one,
       which then read the new pulse; a bundle issued before its own header
       reads the previous pulse.
     - serious
     - A last-use bit in the lane operation releases the window; bundles
       wait for a FULL window and records for an EMPTY one, so both ports
       wait on valid/ready alone.
     - ``+test=window``; every case's streams rely on it
   * - S2
     - An accepted bundle that waits in the skid buffer for a loading window
       is not yet in the in-flight count, so the sweep starts without it.
     - serious
     - The sweep also waits for the skid buffer and admission to be empty.
     - ``+test=unload``: the last bundle waits for a record held back until
       after the unload command
   * - S3
     - A short record leaves samples of an earlier pulse beyond its end,
       and operations there interpolate stale data.
     - serious
     - Each window stores the first and last sample that its record loaded;
       an operation contributes zero unless n and n+1 lie in that range.
     - ``+test=window``: a 100-beat record after a full one, with operations
       at and beyond its end
   * - S4
     - With every SRAM input registered, the write lands three edges after
       the read, and forwarding from two writes misses a same-pixel update
       at distance 3.
     - serious
     - Forwarding from the three sums in flight; the write edge is stated as
       read + 3.
     - Formal proof of the bank forwarding at distances 1 to 4 with
       collision read data left free; bank unit test
   * - S5
     - The registers that the plan requires elsewhere (merge compare, second
       bank input register, sum register) bring the latency to 42.
     - serious
     - The merge compare shares the transport cycle at the die centre, the
       queue head is the crossbar's register, the lane has 24 edges with its
       pin registers, and every register is in the table: 38 edges.
     - ``latency_cycles`` figure and the latency checker of the testbench
   * - S6
     - An asynchronous ``axi_rst_n`` falling just before an ``axi_clk``
       edge can let a write strobe through with some address or data bits
       cleared.
     - serious
     - The AXI domain's reset is synchronised at both edges and every AXI
       register uses it synchronously.
     - ``+test=reset_axi`` and the AXI unit test; structural, since the
       simulation is zero-delay

Outline change
--------------

The south strip was removed so that the partitions could be sized for 62%
within 7.0 mm2 at 1.42 to 1 (run record "Outline at 1.4 to 1 and 62 %").
The new arrangement was worked through the same kinds of cases before it
was adopted. Its findings follow, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - O1
     - With the southern partitions one row above the south edge, a pin
       placed under a partition has no room to reach the logic: the old
       spread put ``s_axi_awvalid`` at 20 um from the west corner.
     - serious
     - Every pin lies under the spine, at fixed pitches from the centre
       line, and the pin placement stops if a span reaches beyond the
       spine.
     - The floorplan check's south-edge items against the Birch-SAU
       interface, section South-edge pin order, on the routed top
   * - O2
     - The core's register-file side was to match the old, die-width
       dependent spread, so any later outline change would move every pin.
     - minor
     - The interface now gives the spans at fixed pitches from the centre
       line, so the positions no longer follow the die width.
     - Same check
   * - O3
     - The interface registers moved from the strip into the spine's south
       end, so the bundle's two transport stages (E3, E4) now run from
       there to pins up to 1.1 mm away beside partitions instead of above
       them.
     - minor
     - No change of pipeline: the distance is the same as from the strip,
       and the stages keep their fences along the spine.
     - Sign-off timing of the top and flat timing across both levels, slow
       and fast

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - L1
     - The interface promised no response to an access taken in the two
       ``axi_clk`` cycles before the AXI domain's reset asserts. A read
       taken one edge before that assertion is answered at the asserting
       edge itself (OKAY, and after ``rst_n`` with the reset value), since
       the slave learns of the reset only at that edge through its
       synchroniser.
     - minor
     - The interface, section Resets, now states that a response at the
       asserting edge completes its access, and that none follows it. No
       RTL change: no slave that registers its response can see the reset
       one edge earlier without using the synchroniser's first stage.
     - ``+test=reset_window``
   * - L2
     - With 4.0 ns outside every partition port, flat timing on the new
       outline found the top's side of ``res_pixel`` up to 4.61 ns, of
       ``rd_valid`` at ``u_part2`` 4.01 ns and of the scan ports up to
       4.34 ns, over their share.
     - minor
     - Budgets of their own: ``res_pixel`` 4.8 ns (the merge compares the
       pixels before its register), ``rd_valid`` 4.2 ns (it enables an
       early-clocked gate), scan ports 4.5 ns in functional mode (their top
       side reaches the slot's scan ports).
     - Flat timing's share items, every boundary path
   * - L3
     - The merge compared ``res_pixel`` and ``res_valid`` straight from the
       partition ports, before its first register, although the Birch-SAU
       implementation plan registers every partition port next to its pin
       on both sides and gives the compare a registered stage of its own.
       This is why ``res_pixel`` needed 4.8 ns outside the partition (row
       L2).
     - minor
     - The partition sends ``res_valid`` and ``res_pixel`` one edge ahead of
       ``res_i`` and ``res_q``, from lane stage L21 through their own pin
       registers. The merge registers them at its input at E28, compares
       the registered values and captures the contributions at E29 with
       the registered valid as enable, so the compare starts from a
       register at both ends and the wire between the pins holds no logic.
       All 12 runs of the top testbench pass with the latency at 38 edges,
       and both synthesized levels are proved equivalent to the RTL. The
       new port timing is in the Birch-SAU interface, section Outputs
       between transfers. Its timing on a layout is not measured yet.
     - ``latency_cycles`` figure of ``+test=workload`` (38), ``make
       check-boundary``
   * - L4
     - The bank read an SRAM address on the edge where it wrote the same
       address whenever two updates or clears of that address came exactly
       three edges apart (read at P1, write at P4). The SRAM defines no
       outcome for a read and a write of one address on one edge. The read
       data was never used, since the earlier sum is forwarded from P6, but
       the write is then left to an undefined case of the macro. The SRAM
       collision monitor found it in seven bench runs at both levels.
     - major
     - The bank drops the SRAM read whenever the read address is the one
       being written on that edge, so the sum comes from P6 alone as
       before. The bank forwarding proof now also asserts that no read meets
       a write of its own address, and passes by k-induction at depth 4.
     - SRAM collision monitor in every bench run, bank forwarding proof
   * - L5
     - Flat timing of the first release 1.1 layouts, on the layout flow's
       extraction, found the top's side of the data outputs' hold check at
       -0.001 ns (``u_part3``, ``res_pixel`` into the merge's pin
       registers, with wire alone between), and the top's side of
       ``rd_valid`` at 4.595 ns against its 4.2 ns, while the partition's
       side used 0.950 of its 2.266 ns.
     - minor
     - The data outputs have a minimum of -0.1 ns outside, so the partition
       holds them 0.1 ns longer, and ``rd_valid`` has 4.8 ns outside
       (Birch-SAU partition budgets).
     - Flat timing's share items
   * - L6
     - The kit's SRAM layout ends four of its NWell columns 0.005 um below
       the macro's top boundary, and 1,034 bit-line shapes on Metal2
       0.03 um below it. Where the backs of two mirrored SRAMs abut, the
       columns stand 0.01 um apart and the bit lines 0.06 um, so the kit's
       rules NW.b (0.62 um) and M2.b (0.21 um) flag 8 and 2,068 places in
       each partition, 32 and 8,272 in the merged GDS of release 1.2.
       Sign-off's DRC takes the SRAM as a black box and cannot see them, but
       the chip's full DRC will.
     - serious
     - The backs of neighbouring pairs stand 2.52 um apart, six track
       pitches, so every SRAM's pins keep their track offsets, NW.b1
       (1.8 um) holds with the SRAMs as black boxes, and each band gives up
       1.68 um. The rails inside the keep-outs along the SRAM pin edges
       have no via stacks there, since a stack beside the pins shut one in.
       NWell joins written into the GDS alone, which the database did not
       hold, were removed (run record "SRAM seams in the database").
     - ``make check-sram-drc`` on the merged top GDS, and sign-off's DRC and
       LVS at both levels
   * - L7
     - The partition was signed off with ``sg13g2_buf_4`` driving every
       input, so its input paths saw sharp edges, while the top delivered
       up to 1.188 ns at the partition's pins (``cfg_pitch``) and over 1 ns
       on ``load_*`` and ``upd_i``. The top's constraints limited the slew
       on clock paths only.
     - serious
     - A data maximum transition of 0.64 ns in every mode at both levels,
       derived in the Slew limits document, which the top's repair meets at
       every partition input. Each input group of the partition is driven
       by ``sg13g2_buf_1`` with an outside load that gives the worst edge
       measured on the routed top at slow, at most the limit, and the least
       at fast. The input port buffers are sized by their load, at least
       ``sg13g2_buf_2``, and kept beside the pins.
     - Sign-off's electrical and constraint groups at both levels, ``make
       check-port-loads`` (input edges against the include's models)
   * - L8
     - ``check-ir-edges`` held the top's drop, with the chip's supply at the
       straps' ends only, to the specification's whole 2%, although the
       plan gives the top grid 1% and a partition 1%, and the two drops add.
     - minor
     - The check holds the top's drop to 1%, and the sum of it and the
       partition's own drop from its sign-off run to 2%.
     - ``make check-ir-edges``
   * - L9
     - The clock-path transition limit of 0.15 ns in every SDC and the top
       tree's aim of 0.09 ns were set figures, not derived ones. Under them
       the partition's tree had twelve levels of mostly single loads and
       1.96 ns of insertion at slow, and drew 7.5 mW at the workload, more
       than release 1.2's 6.6 mW.
     - major
     - The limit is derived from the kit's tables (Slew limits, Clock
       edges): 0.18 ns, where the worst flop's clock-to-output plus setup
       cost reaches the hold uncertainty. The trees are planned to it: leaf
       clusters up to 250 um, trunk wires up to 1,000 um, leaves from
       ``sg13g2_buf_2``, no aim below the limit at the top (run record
       "Clock trees at the derived slew limit").
     - Flat timing's clock slew items at the limit, seen to fail on a leaf
       buffer made weaker; sign-off's power group at both levels
   * - L10
     - The tree is built on placement's wires at an aim on register pins.
       Pins inside the tree, where a buffer drives other buffers or a clock
       gate over a long trunk, are not aimed at, and 17 of them read 0.180
       to 0.182 ns at slow after routing against the 0.18 ns limit.
     - major
     - The route stage sizes up each tree driver whose pins read over the
       limit less 0.015 ns on the first route's extraction, before the
       changed nets are routed again.
     - Flat timing's clock slew items on the release layouts
   * - L11
     - The port include took 30% off each input group's fastest edge at the
       fast corner, but successive tops moved those edges by up to 39%
       (``load_kind``, 0.064 and 0.039 ns), so release 1.3's top was up to
       13% sharper than the include on three groups, and a later top 3% on
       ``load_valid``.
     - minor
     - The fast edges take a margin of 45% of their own, and the include is
       regenerated from a top built on the current partition.
     - ``make check-port-loads`` on the release top
   * - L12
     - Release 1.4 kept its power goals in the level configurations, so its
       release run ended ``SIGNOFF FAIL`` at both levels on those goals
       alone, and the hand-off inputs check read that verdict as open and
       made the set all the same, while the set's README said that it came
       from layouts that sign-off passed.
     - major
     - The level configurations hold the specification's targets and the
       locked limits. The power goals stand, with the same bounds, in
       ``sau_part-power`` and ``birch_sau-power``, which include their
       level's configuration and keep their pending rows under their own
       names. ``make signoff`` runs their bench, placement, power and goals
       checks after the levels. The set is made only from a pass of both
       level configurations, and its README gives every verdict.
     - ``make signoff``, ``make handoff``; the inputs check seen to fail on
       release 1.4's reports (``SIGNOFF OPEN``)
   * - L13
     - Row L6's NWell joins stood in the GDS alone, 264 boxes a partition
       reaching 0.35 um into both SRAMs of each seam, on a device layer over
       the macros. Neither the database, the DEF, the LEF nor the netlist
       held them, and without them sign-off's DRC found 264 NW.b1 markers,
       so a GDS streamed again from the hand-off DEF and LEF would get the
       markers back.
     - serious
     - The seams are 2.52 um, six Metal1 track pitches, which clears NW.b1
       with the SRAMs taken as black boxes and keeps their pins on their
       track offsets. The band rails' via stacks inside the keep-outs along
       the SRAM pin edges are left out, since one shut a pin in. The GDS
       writer adds nothing at the seams (run record "SRAM seams in the
       database").
     - ``make check-sram-drc``, sign-off's DRC and LVS at both levels
   * - L14
     - Hold buffers stood at about a quarter of the registers, 1,474 at the
       top and 842 a partition, with no analysis of their paths. Chains were
       stitched before the tree, and hold was repaired four times with one
       margin. None of the top's ends needed its padding to meet hold.
     - major
     - The chains are stitched again after the tree, along its leaves.
       Hold is padded once after routing, with delay cells on the ends that
       miss the level's margin (0.075 ns partition, 0.15 ns top), and the
       earlier stages cure misses alone. At the top the pads leave 0.1 ns of
       setup. SRAM inputs, cross-leaf data paths and the partition's outputs
       keep padding at their cause, for the reasons in the run record "Hold
       repair at its cause".
     - ``make hold-classes``, sign-off's slack group, ``make check-scan``
   * - L15
     - Both trees were planned past their cells' reach, with leaf clusters of
       250 um behind ``sg13g2_buf_2`` (214 um at the limit) and partition
       trunks of 1,000 um behind ``sg13g2_buf_8`` (900 um). ``axi_clk`` was
       lined up with ``clk`` at slow alone, and the slew repair's walk
       stopped at its delay cells, so it never read ``axi_clk``'s tree.
     - major
     - Leaf clusters of 150 um at both levels, trunk wires of at most 900 um
       in the partition and 600 um at the top, ``axi_clk``'s delay built and
       then trimmed cell by cell for the least gap at the worse corner, and
       the slew repair and the flat clock slew check reading both clocks
       through the delay cells. Both insertion legs are mostly cells, so no
       trunk moved to another layer (run record "Clock trees within their
       cells' reach").
     - Flat timing's clock slew items by clock, seen to fail with
       ``axi_clk``'s root weakened; sign-off's clocks group
   * - L16
     - The port include kept the worse of each new measurement and the
       include that it replaced, so every slow input model stood at 0.627 ns
       against 0.17 to 0.37 ns measured. The partition's sign-off loads and
       the budgets had gone stale against it, and the top's minimum input
       delays left the driving cell's delay at fast in.
     - minor
     - The include follows the last routed top, with a stated margin and no
       ratchet. The port loads check holds the configuration's loads to it,
       and the top's minimum input delays take off what the driving cell
       adds at fast. The maximum input delays keep the slow models' own
       delay, since sign-off holds each to at least the configuration's
       budget, and the check misses two fast edges that an
       ``sg13g2_buf_1`` model cannot reach; both stand open in the README.
     - ``make check-port-loads``, seen to fail on release 1.4's loads and
       on a planted slow model
   * - L17
     - The slot had no spare cells, so a metal-only change had nothing to
       map its logic onto.
     - major
     - Groups of an inverter, NAND2, NOR2, AND2, OR2, XOR2, MUX2, a scan
       flop with reset and tie cells, placed after global placement on a
       staggered grid of 190 by 182.3 um, ``dont_touch`` but the flops,
       flop clocks tied off, outside the scan chains, and counted in the
       partition's outline (Birch-SAU integration notes, section Spare
       cells).
     - ``make check-spares`` at every stage of both levels
   * - L18
     - The kit's whole main deck and its extra rules had not run on the
       merged top GDS with the SRAMs' own layouts, which the chip's DRC will
       run. Sign-off's DRC takes the SRAMs as black boxes and leaves the
       extra rules out at a release of over 10,000 cells.
     - major
     - An own check runs both decks on the whole merged GDS, failing on any
       marker, time-out or uncovered table, and the kit's density deck
       reports the chip's fill work.
     - ``make check-merged-drc``, seen to fail on a planted Metal2 space,
       which on release 1.5 finds 23 M2.c1 markers at SRAM pins, open, and
       has not run the main deck's back-end tables to their end;
       ``make check-density``
   * - L19
     - The whole merged GDS check ran the main deck's back half in the
       deck's own tiling mode over the whole slot, where it never finished:
       stopped after 72 minutes on release 1.4, and on release 1.5 its rule
       M1.b alone ran for more than 23 minutes on four threads. Its 23
       tables had never judged the slot.
     - major
     - The back half runs in deep mode on 12 windows with a halo of 50 um,
       wider than its longest reach on this layout, as the extra deck runs,
       and each window's report must name all 71 of its rules. On a clip
       the windows gave the same markers as one run over the clip.
     - ``make check-merged-drc``: on release 1.6's merged GDS the back half
       ran to its end in 12 windows and found nothing
   * - L20
     - A deep run reports a marker once for each cell, at one example
       placement, and the whole merged GDS check placed it there alone. A
       marker in a cell placed many times counted once, and one whose
       example fell in a window's halo was dropped even where another
       placement lay in the window's own area.
     - serious
     - The check places each marker at every placement of its cell in the
       layout that the deck read, in the variant's orientation, and misses
       if the report's example is not among them.
     - ``make check-merged-drc``, seen to miss on a window's GDS with one
       instance moved by 1 um; on release 1.6 the extra deck's M2.c1
       markers number 46 where the old placement gave release 1.5's 23,
       and the check's flat confirmation finds none of them
