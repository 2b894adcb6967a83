First synthesis of both levels
==============================

Both levels were synthesized at the slow corner (1.08 V, 125 C) against their
functional constraints, the partition alone and the top with ``sau_part`` as a
black box. The RTL was that of commit b496bfd, with ``sau_part.sv``,
``sau_axi_regs.sv`` and ``sau_bank_queue.sv`` taken from the working tree
before they were committed. Registers keep their RTL names, so no register is
merged or dropped for being constant or equal to another.

Cells and area
--------------

Counts are cell instances, the SRAMs included. Area is the cells' Liberty area
without the SRAMs (96,266.6 um2 each). The unit figures come from a second run
with the units kept as modules, which lands within 0.5% of the flat netlist.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``sau_lane``, each of two
     - 14,074 (2 SRAMs)
     - 183,600
   * - ``sau_bank``
     - 1,343 (2 SRAMs)
     - 34,230
   * - partition registers and gates
     - 289
     - 10,810
   * - ``sau_part``, flat
     - 29,704 (6 SRAMs)
     - 412,253
   * - ``sau_bank_queue``, each of four
     - 4,762 to 4,882
     - 62,400
   * - ``sau_merge``
     - 7,892
     - 134,450
   * - ``sau_axi_regs``
     - 1,801
     - 31,980
   * - ``sau_tile_port``
     - 1,348
     - 37,190
   * - ``sau_admit``, ``sau_pulse_decoder``, ``sau_skid``, ``sau_windows``
     - 3,328
     - 66,000
   * - ``sau_transport`` (three), ``sau_sweep``, top registers and gates
     - 2,145
     - 30,220
   * - ``birch_sau`` without its partitions, flat
     - 35,408
     - 549,803
   * - slot, four partitions and the top
     - 154,224
     - 2,198,815

The target is about 136,000 cells, 28,000 a partition and 24,000 at the top.
The partition is 6% over its share, and the top 48% over, mostly in the four
bank queues (19,300 cells) and the merge (7,900).

``LANES_PER_PART``
------------------

The package was not changed. A copy of the RTL with ``LANES_PER_PART`` at 1
was synthesized the same way.

.. list-table::
   :header-rows: 1

   * - ``LANES_PER_PART``
     - partition
     - top
     - slot
     - from 136,000
   * - 1
     - 15,351
     - 19,880
     - 81,284
     - -54,716
   * - 2
     - 29,704
     - 35,408
     - 154,224
     - +18,224

The planned value of 2 comes nearest the target and stays.

Timing
------

Synthesis meets 6.666 ns by its own layout estimate, with 0.11 ns to spare in
the partition and 0.007 ns at the top (note FLOW-040). Its plain timing report,
with ideal clocks and wires by fan-out alone, shows negative slack:

.. list-table::
   :header-rows: 1

   * - level
     - worst slack (ns)
     - total negative slack (ns)
     - worst paths
   * - ``sau_part``
     - -1.032
     - -146.9
     - square root steps, then the interpolation and rotation stages
   * - ``birch_sau``
     - -0.817
     - -40.7
     - merge output to the bank queue slots (E31 to E32), AXI counters,
       ``tile_ready`` to the tile beat count, record geometry to the load data

::

   Endpoint g_lane[1].u_lane.u_sqrt.step[17].bits_q[0]$_DFF_P_/D, slack -1.0319, from g_lane[1].u_lane.u_sqrt.step[14].bits_q[0]$_DFF_P_/CLK
   Path from u_merge.g_lane[0].out_pixel[0]$_DFF_P_/Q to g_queue[3].u_queue.g_slot[3].entry[6]$_DFF_P_/D: ... slack 0.007

Equivalence
-----------

Both netlists were proved equal to the RTL (``make equiv-part``,
``make equiv-top``, exit 0) with ``scan_en`` and ``test_mode`` held at 0. The
top's reference holds x on the unused arms of ``unique case`` selects in the
pulse decoder, so its job takes x as don't care. The same job fails on the
partition netlist with one NAND2 changed to a NOR2.

Not checked
-----------

Hold, clock trees and real wires are left to layout. The synthesis warns that
the reset test multiplexers are built of plain gates (MAP-008), so a reset pin
can pulse while ``test_mode`` changes, and that the registered partition
resets (``birch_sau.sv``, four places) feed a reset pin through a register of
the same clock (SV-265).
