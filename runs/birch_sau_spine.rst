Top placement, spine width
==========================

The top's first synthesis (35,602 cells, 5,328 flops) was placed between
the four partitions' views with a spine of 320 um and channels of 10 um
(die 3,089.76 x 2,156.76 um, 6.66 mm2). Setup after placement was -0.167 ns,
within the stage's target, but the global route overflowed on 8 % of the
die, up to 409 % next to ``u_part0``'s pins.

The overflow was vertical and lay in the lower half of the spine, between
the strip and the partitions' pins. About 1,400 nets cross y = 400 um and
1,600 cross y = 1,000 um, while the spine offers some 900 vertical tracks
after the layer adjustments. Smaller adjustments alone (0.1 on every layer)
still left 30,000 tracks of overflow on the narrow spine, and a density of
0.9, which packs the logic nearer the pins, made it worse (143,000).

The spine and its channels then took all the width that 7.0 mm2 allows: a
spine of 455.84 um with channels of 20 um, and adjustments of 0.3 on Metal2
and Metal3 and 0.15 above.

.. list-table::
   :header-rows: 1

   * - figure
     - spine 320 um
     - spine 456 um
   * - die
     - 3,089.76 x 2,156.76 um
     - 3,245.28 x 2,156.76 um
   * - worst setup slack after placement
     - -0.167 ns
     - 0.199 ns
   * - worst setup slack at global route
     - -1.549 ns
     - -0.019 ns
   * - global-route overflow
     - 107,688 tracks
     - 10,875 tracks
   * - Metal2 use
     - 143 %
     - 50 %

The remaining overflow is still vertical in the spine between y = 400 and
1,200 um (9,743 of the 10,875 tracks), so detailed routing is not expected
to close there. The die has no room left to widen the spine. The crossing
count comes from the top's own logic, which spreads along the whole spine
between the strip and the partitions' pins. The merge, bank queues and
crossbar carry some 90 result bits, 50 update bits and 64 read bits for each
partition, and the loads and operations fan out to all four.

With the platform's cell views (run 2, commit 561d331), setup after
placement is -0.094 ns (TNS -0.656 ns) and -0.145 ns at global route, with
10,592 tracks of overflow. The failing endpoints are the eight entries of
the tile port's buffer at bit 53 (``u_tile.g_entry[*].stored[53]``)::

    u_part0/rd_valid (sau_part)            0.77 ns   clock-to-output of the view
    rebuffer1989 .. rebuffer1996           1.81 ns   select tree of rd_valid
    _59651_ (a22oi_1), _59652_ (nand2_1)   0.81 ns   read-data mux
    rebuffer4836, max_length8023, rebuffer7162   2.78 ns   wire to the strip
    -0.09   slack (VIOLATED)

The bank's read valid selects the 64-bit read data of four partitions
straight into the tile buffer in the south strip. The partitions' pins stand
at the die centre, so the mux output crosses about 1,000 um of the spine in
the same cycle. A register stage for the read data and its select in the
spine, ahead of the tile buffer, would take the wire out of that cycle.

The top's own chains miss the scan target: three ``clk`` chains hold 1,749
to 1,750 flops against 1,500.

On the later synthesis (35,412 cells, run 3) the top places at +0.050 ns,
with the pulse port's ready register the worst endpoint. At global route,
setup reads -1.024 ns (TNS -34 ns) and the overflow over the adjusted
capacity is 22,856 tracks, though no gcell edge is short of free tracks.
Setup at global route was not read further.
