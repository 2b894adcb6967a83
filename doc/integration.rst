Birch-SAU integration notes
===========================

Birch-SAU abuts the register-file side of the VLIW core. Every signal pin is
on the slot's long south edge, in the order of the core's interface, so the
core's bundle, pulse, tile and AXI4-Lite wiring runs straight across the
abutment. The pin order is kept in the floorplan's south-edge pin file, which
the pin placement reads. The ports and registers are specified in the
Birch-SAU interface.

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
     - ``clk`` divided by 2 outside the slot, rising edges aligned with
       ``clk`` at the pins

The crossing between the two clocks inside the slot is timed, with no
synchroniser, so ``axi_clk`` must come from the same source as ``clk`` and
keep its phase at the pins within the clock budget of the chip's tree. The
port budgets count from the mean clock arrival at the slot's port registers.
The chip's clock tree must therefore deliver ``clk`` to the core's registers
at the slot's insertion delay at its port registers; that figure is measured
on the built clock tree and recorded with the layout runs.

In shift mode both clock pins carry the 50 MHz tester clock.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and must stay low
for at least 8 ``clk`` cycles. ``rst_n`` resets the whole slot, the AXI slave
included. ``axi_rst_n`` resets only the AXI slave, and core traffic goes on.
After ``rst_n`` rises the slot clears its image banks in 256 cycles before
``bundle_ready`` first rises. The AXI master must not start an access while it
holds ``rst_n`` low.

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
  0.11 rad, and records at or below 120 beats for eight updates per cycle.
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

Power
-----

The slot's supplies are on TopMetal2 straps. The static IR drop inside the
slot is at most 2% of the supply, of which 1% is the top grid's and 1% each
partition's.

Hand-off views
--------------

``make handoff`` collects the views for integration in
``build/handoff/birch_sau/``, with a ``SHA256SUMS`` list, and stops when any
of them is missing:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``birch_sau.gds``
     - the top's layout merged with the four partitions' layout
   * - ``birch_sau.lef``
     - abstract: outline, pins and obstructions of every routing layer, with
       the gate and diffusion areas on each pin's net where the abstract
       carries none
   * - ``birch_sau_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each
       written in a session that loads that corner alone, from the
       functional SDC without its driving cells, with the routed clock
       trees propagated
   * - ``birch_sau.v``, ``sau_part.v``
     - routed netlists; the top instantiates ``sau_part`` four times
   * - ``birch_sau_func.sdc``, ``birch_sau_shift.sdc``
     - the slot's constraints in functional and shift mode
   * - ``birch_sau_CORNER.spef``, ``sau_part_CORNER.spef``
     - parasitics of each level at each corner from its last whole sign-off
       run; the partition's are read once under each instance path
       (``u_part0`` to ``u_part3``)

The timing models are single-level views of the slot's ports. Timing
inside the slot with the integrating core should use the netlists and
parasitics, as the flat timing check does.
