Own checks on the signed-off layout
===================================

``make check-scan``, ``check-xprop``, ``check-flat``, ``check-targets`` and
``check-antenna`` were run on 2026-12-24 at commit ec165ca, after the top's
second whole sign-off run (run record "Top sign-off, second whole run") and
on its outputs. Each check was seen to fail once on a bad input, as the
Birch-SAU own checks describe under "Seen to fail". Every item passed
except the partition utilisation.

Scan shift
----------

Final routed netlists of both levels, with the chain lists that the layout
flow wrote::

    sau_part   scan shift: 4 chains, 4074 edges, 0 misses
    birch_sau  scan shift: 21 chains, 6949 edges, 0 misses

Unknowns after reset
--------------------

Synthesized netlists and RTL of both levels, each from an unknown start: all
26 control outputs known on all 401 edges after reset (4 in the partition and
9 at the top, each in netlist and RTL).

Flat timing
-----------

Sign-off's final netlists of both levels and its extracted parasitics at
each corner, the partition's read under each of ``u_part0`` to ``u_part3``,
with the committed top SDCs and propagated clocks.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - across partition edges, setup / hold
     - SRAM pins, setup / hold
   * - func, slow
     - +0.161 ns
     - +0.268 ns
     - +0.295 / +0.615 ns
     - +1.145 / +0.411 ns
   * - func, fast
     - +1.942 ns
     - +0.083 ns
     - +2.091 / +0.248 ns
     - +4.497 / +0.083 ns
   * - shift, slow
     - +6.608 ns
     - +0.268 ns
     - +8.629 / +0.615 ns
     - +14.479 / +0.411 ns
   * - shift, fast
     - +9.831 ns
     - +0.083 ns
     - +10.425 / +0.248 ns
     - +17.831 / +0.083 ns

Every driver with a load had parasitics (805 unloaded drivers left out). Of
the 8,784 signal pins of the 24 SRAMs, 6,768 are inputs held by tie cells
alone or outputs that nothing reads (282 of each SRAM's 366), and no other
pin is on no timed path. The worst hold, +0.083
ns, is at a bank SRAM's data input inside a partition
(``u_part0/u_bank.u_sram_i.u_macro/A_DIN[4]``), 4 ps above the partition's
own sign-off figure of +0.079 ns, which its port budgets give. The worst
setup, +0.161 ns, is the top's merge-to-bank-queue path that sign-off also
reports (+0.162 ns).

Targets
-------

::

    ok    outline is one rectangle (2 points in DIEAREA, 6.999 mm2)
    ok    aspect 1.50 : 1 (3245.28 x 2156.76 um), about 1.4 (from 1.25 to 1.6)
    ok    die area: die 6.999 mm2, at most 7.0 (floorplan check)
    ok    south edge pin order: south edge pins in the pin file's order, west to east (floorplan check)
    MISS  partition utilisation 67.0% (504953 um2 of cells over 753218 um2 less 6 SRAMs and 7 keep-outs), at most 62%
    ok    channel u_part0 to u_part1: 4.98 um, plain, at most 40
    ok    channel u_part2 to u_part3: 4.98 um, plain, at most 40
    ok    birch_sau TopMetal2: 0 pairs among 71 wire shapes closer than 5 um, one wider than 5 um, side by side over 50 um
    ok    birch_sau IR drop 0.062 %, at most 1 %
    ok    sau_part IR drop 0.045 %, at most 1 %
    ok    IR drop of both levels 0.107 %, at most 2 %
    ok    clock slew: no SDC in constraints sets set_max_transition -clock_path, so there is no limit to hold

The channels between east and west partitions hold the spine's logic
(17,828 and 15,041 cells) and are not plain channels.

At 62%, the measured routed cell area of a partition (504,953 um2) needs
814,440 um2 of free area against 753,218 um2 now. At the same partition
height of 997.92 um that is about 61 um more width (about 1,436 x 998 um).
With the spine and strip unchanged the die becomes about 3,368 x 2,157 um,
7.26 mm2, over the 7.0 mm2 limit.

Antennas across partition edges
-------------------------------

The kit's antenna deck, made strict at run time, on the merged top GDS with
the four partitions (23 minutes, 4.2 GB)::

    ok    31 antenna rules, 0 items in all, 0 rules with items

Hand-off set
------------

``make handoff`` then collected the merged GDS, the top's abstract and its
three timing views (each written in a session of its own: ``s_axi_rvalid``
clock-to-output 1.24 ns fast, 1.81 ns typical, 2.84 ns slow at the smallest
load), both routed netlists, both SDCs and both levels' sign-off parasitics
at the three corners into ``build/handoff/birch_sau`` with checksums.
