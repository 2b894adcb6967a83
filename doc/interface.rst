Birch-SAU interface
===================

Birch-SAU accumulates backprojected radar echoes into a 32 x 32 pixel tile.
The core issues one bundle of lane operations per cycle. Each active lane
computes the contribution of one pulse to one pixel, contributions aimed at
the same pixel are summed, and the sums are added into 32-bit I and Q
accumulators held in four image banks. A DMA loads echo windows and geometry
on the pulse port and unloads the finished tile on the tile port. The core
configures the slot and reads its counters over AXI4-Lite.

This document gives everything that can be seen at the ports of
``birch_sau`` and ``sau_part``. Timing is counted in rising edges of ``clk``.
An event "at edge t" is sampled by the registers clocked by that edge.
``LANES`` is 8 with the planned ``LANES_PER_PART`` of 2.

Top ports
---------

Every output is driven straight from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 150 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - ``clk`` divided by 2, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``bundle_valid``
     - in
     - 1
     - ``clk``
     - a bundle is presented
   * - ``bundle_ready``
     - out
     - 1
     - ``clk``
     - the slot takes a bundle
   * - ``bundle_data``
     - in
     - 16 x ``LANES``
     - ``clk``
     - lane ``l`` in bits ``16*l+15:16*l``
   * - ``pulse_valid``, ``pulse_ready``
     - in, out
     - 1
     - ``clk``
     - pulse record beat handshake
   * - ``pulse_data``
     - in
     - 64
     - ``clk``
     - pulse record beat
   * - ``pulse_last``
     - in
     - 1
     - ``clk``
     - last beat of a record
   * - ``tile_valid``, ``tile_ready``
     - out, in
     - 1
     - ``clk``
     - tile beat handshake
   * - ``tile_data``
     - out
     - 64
     - ``clk``
     - one pixel, Q accumulator in 63:32, I in 31:0
   * - ``tile_last``
     - out
     - 1
     - ``clk``
     - last pixel of the tile
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - read data channel
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - held at 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - shift clock
     - scan chains, see `Test`_

A transfer on a valid/ready port happens at an edge where both are 1. Data
and last must be stable while valid is 1 and ready is 0, and valid must not
fall before the transfer.

Lane operation
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - pixel
     - row x 32 + column
   * - 10
     - window
     - echo window of this lane to read
   * - 11
     - active
     - the lane takes part in this bundle
   * - 12
     - last use
     - this is the last operation that reads the window's current record
   * - 15:13
     - reserved
     - ignored, write 0

A bundle holds one operation for every lane. A bundle whose lanes are all
inactive is accepted and has no effect. The window and last-use bits of an
inactive lane are ignored.

Echo windows and ownership
--------------------------

Each lane has two echo windows of 256 samples. A sample is 16-bit signed I in
its low half and 16-bit signed Q in its high half. Each window is in one of
four states.

.. list-table::
   :header-rows: 1

   * - state
     - entered when
     - bundles that select it
     - records for it
   * - EMPTY
     - reset, or the read of the operation that released it has passed
     - held
     - start loading
   * - LOADING
     - its record's header is taken
     - held
     - held
   * - FULL
     - the record's last beat is written
     - admitted
     - held
   * - RELEASED
     - a bundle that selects it with the last-use bit is admitted
     - held
     - held

A bundle is admitted only when every active lane's window is FULL, so an
operation always reads a whole record and the geometry that came with it. A
record starts loading only when its window is EMPTY, so no operation reads a
window that a later record is overwriting. The core must set the last-use bit
on the last operation of each lane and window, and records must arrive in an
order that the bundles can follow; otherwise the two ports wait for each other
and nothing moves.

Pulse record
------------

A record is one header beat, two geometry beats and from 0 to 127 sample
beats, with ``pulse_last`` on its last beat.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - header
     - 2:0
     - lane, 0 to ``LANES`` - 1
   * -
     - 3
     - window
   * -
     - 10:4
     - first word ``w0``, 0 to 127
   * -
     - 17:11
     - sample beats ``nb``, 0 to 127
   * -
     - 63:18
     - reserved, write 0
   * - geometry 0
     - 23:0
     - antenna x, ``ax``, signed
   * -
     - 47:24
     - antenna y, ``ay``, signed
   * -
     - 63:48
     - phase rate ``k``, unsigned
   * - geometry 1
     - 23:0
     - antenna z, ``az``, signed
   * -
     - 47:24
     - window start range ``r0``, unsigned
   * -
     - 63:48
     - reserved, write 0
   * - sample ``j``
     - 31:0
     - sample ``2*(w0+j)``, Q in 31:16 and I in 15:0
   * -
     - 63:32
     - sample ``2*(w0+j)+1``, Q in 63:48 and I in 47:32

The record loads samples ``2*w0`` to ``2*(w0+nb)-1``, and that range is
stored with the window as ``first`` and ``last``. Samples outside it are never
used, whatever the window held before. A record with ``nb`` = 0 leaves the
window with no valid sample. Sample beats past word 127 are dropped, ``last``
is then 255, and ``PULSE_ERR`` is set.

Geometry is in range units of 1/16 of a sample spacing. The tile registers
``TILE_X0`` and ``TILE_Y0`` are read when geometry beat 0 passes, after any
write that acts at that edge, and the record stores
``bx = sat(TILE_X0 - ax)``, ``by = sat(TILE_Y0 - ay)`` and
``bz = sat(-az)``, where ``sat`` limits a value to the 22-bit signed range
-2,097,152 to 2,097,151. A record whose lane field is ``LANES`` or more is
discarded and sets ``PULSE_ERR``.

``pulse_last`` must come on beat ``3 + nb``, counting the header as beat 1. If it comes earlier, the record
ends there: the window becomes FULL with the samples written so far (none if
the record ended before its first sample beat), and ``PULSE_ERR`` is set. If
it does not come on that beat, the window becomes FULL as the header said, the
beats that follow are discarded up to and including the next one with
``pulse_last``, and ``PULSE_ERR`` is set.

With records of at most 120 beats, eight records load in under 1,024 cycles
while the other window set is read, and pulse-parallel bundles then run at
eight updates per cycle. ``pulse_ready`` is low while a record waits for its
window, and during reset. It may also wait for ``pulse_valid`` before it
rises, so a source must not wait for ``pulse_ready`` before raising
``pulse_valid``.

Lane arithmetic
---------------

For an operation of lane ``l`` on pixel ``p`` (row ``p[9:5]``, column
``p[4:0]``) with window ``w``, using that window's ``bx``, ``by``, ``bz``,
``r0``, ``k``, ``first`` and ``last``, and the register ``TILE_PITCH``. All
values are integers, ``floor`` rounds toward minus infinity, and ``>>`` is an
arithmetic shift.

1. ``dx = bx + column * TILE_PITCH``, ``dy = by + row * TILE_PITCH``,
   ``dz = bz``.
2. ``in_range`` is true when ``|dx|``, ``|dy|`` and ``|dz|`` are all below
   2^20.
3. ``S = dx^2 + dy^2 + dz^2`` and ``R = floor(sqrt(S))``, which is below
   2^21 when ``in_range``.
4. ``D = R - r0``, ``n = D >> 4`` and ``f = D & 15``.
5. ``valid`` is ``in_range`` and ``D >= 0`` and ``first <= n`` and
   ``n + 1 <= last``, and the window's record loaded at least one sample.
6. ``phase = (R * k) mod 2^16``, quadrant ``q = phase[15:14]``, index
   ``i = phase[13:8]``.
7. ``v = s[n] + ((s[n+1] - s[n]) * f >> 4)``, for I and for Q, where
   ``s[m]`` is sample ``m`` of the window.
8. ``T[j] = round(32767 * sin(pi * (2j + 1) / 256))`` for ``j`` = 0 to 63.
   The rotation is by the angle ``2 pi (64q + i + 0.5) / 256``:

   ===  ==============  ==============
   q    c               s
   ===  ==============  ==============
   0    ``T[63-i]``     ``T[i]``
   1    ``-T[i]``       ``T[63-i]``
   2    ``-T[63-i]``    ``-T[i]``
   3    ``T[i]``        ``-T[63-i]``
   ===  ==============  ==============

9. The contribution is ``cI = (vI*c - vQ*s) >> 15`` and
   ``cQ = (vI*s + vQ*c) >> 15``, 17-bit signed, or 0 and 0 when not
   ``valid``.

The reference model states the error of these steps against a floating-point
computation. Since ``R`` is rounded down to a whole range unit, the phase of a
contribution lags by less than ``2 pi k / 2^16`` radians, and the table's bin
and the rounding of its entries add less than 128/65536 of a turn, so the
total lag is under ``2 pi (k + 128) / 2^16`` radians. A phase rate ``k`` of
at most 1,024 keeps it within 0.111 rad, and the core should keep to it.
``TILE_PITCH`` must not be written while an operation is in flight, since
operations in flight may then use either value.

Merge and accumulation
----------------------

In one bundle, the active lanes that name the same pixel are merged. Each
distinct pixel gives one bank write, whose value is the sum of its lanes'
contributions (20-bit signed) and which counts as one update per merged lane.
An operation that is not ``valid`` contributes zero but still takes part in
its pixel's write. The write adds the sum, sign-extended, to the pixel's I and
Q accumulators modulo 2^32. Pixel ``p`` lies in bank ``p[1:0]`` at address
``p[9:2]``.

Every update is accumulated exactly once, whatever the order and distance of
updates to one pixel. Merging within a bundle and accumulation across
bundles are additions modulo 2^32, so the order in which the lanes or bundles
add is free and the result is exact.

Admission and throughput
------------------------

Accepted bundles wait in a three-entry buffer and then in the one-bundle
compare stage, from which they are admitted in order, so up to four accepted
bundles wait. For each bank ``b``, admission keeps a backlog ``B[b]``; each
cycle it becomes ``max(B[b] - 1, 0) + n[b]``, where ``n[b]`` is the number
of distinct pixels of bank ``b`` in the bundle admitted in that cycle (0 if
none). A bundle is admitted only when every ``B[b]`` after it would be at
most 8, and every active lane's window is FULL. ``bundle_ready`` is a register. After an edge
it is 1 when at most one bundle is left in the buffer after that edge, not
counting a bundle that the edge accepted, the slot is not unloading, and the
image is not being cleared.

A bundle that is accepted into an empty buffer with the backlog at zero is
written exactly 38 edges after the edge that accepted it. That latency is
fixed: a bundle that waits for admission or in a bank queue is written later
by exactly the wait. Pulse-parallel bundles (one pixel, eight lanes) issued
every cycle are admitted every cycle and give eight updates per cycle. Spread
bundles with two distinct pixels in each bank are admitted every second cycle
and give four.

Tile unload
-----------

Writing 1 to ``CMD.UNLOAD`` starts an unload. ``bundle_ready`` is low from the
edge that takes the command. Every bundle accepted before that edge or at it
is admitted and written first; the sweep starts only when the buffer and
admission are empty and every admitted update has been written. The sweep
reads pixels 0 to 1023 in order, clears each as it is read, and sends one
pixel per beat on the tile port, with ``tile_last`` on pixel 1023.
``bundle_ready`` rises again once pixel 1023 has been cleared. A bundle
accepted after that goes into the next tile. ``STATUS.TILE_DONE`` is set when
the beat with ``tile_last`` is transferred, and ``STATUS.UNLOADING`` is 1 from
the command to that beat. An unload command is ignored from the command up
to and including the edge that transfers the beat with ``tile_last``.

After ``rst_n`` is released, the slot clears all accumulators in 256 cycles
before ``bundle_ready`` first rises, so the first tile starts at zero; the
first bundle can be taken at the 267th ``clk`` edge after the ``clk``
domain's release. An unload commanded during the clear starts after it.

AXI4-Lite registers
-------------------

The slave takes one access at a time. Between accesses the slave chooses at
each ``axi_clk`` edge: a write if ``s_axi_awvalid`` and ``s_axi_wvalid`` are
both 1, otherwise a read if ``s_axi_arvalid`` is 1 and both of those are 0. It
takes the chosen access at the next ``axi_clk`` edge, a write's address and
data together, whatever the other valid signals are then, so a write that
becomes valid in that cycle waits for the read. A write is answered only
after it has taken effect in the ``clk`` domain, and each write acts exactly
once. Byte lanes whose ``s_axi_wstrb`` bit is 0 are not written. A mapped
address answers OKAY (``2'b00``); any other answers SLVERR (``2'b10``),
returns 0 and changes nothing. Address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0xB15A_0100 + ``LANES``
     - 7:0 lanes, 15:8 metal revision (0x01), 31:16 block code (0xB15A)
   * - 0x004
     - ``CMD``
     - WO, reads 0
     - 0
     - 0 ``UNLOAD``, 1 ``PERF_CLEAR``
   * - 0x008
     - ``STATUS``
     - RO and W1C
     - 0
     - 0 ``UNLOADING`` (RO), 1 ``TILE_DONE``, 2 ``PULSE_ERR``, 3 ``STALLED``
   * - 0x010
     - ``TILE_X0``
     - RW
     - 0
     - 23:0 signed; reads sign-extended to 32 bits
   * - 0x014
     - ``TILE_Y0``
     - RW
     - 0
     - 23:0 signed; reads sign-extended to 32 bits
   * - 0x018
     - ``TILE_PITCH``
     - RW
     - 16
     - 11:0 unsigned
   * - 0x020
     - ``PERF_CYCLE``
     - RO
     - 0
     - edges of ``clk`` since the ``clk`` domain's release, the first edge
       after it writing 1, modulo 2^32
   * - 0x024
     - ``PERF_FIRST_ACCEPT``
     - RO
     - 0
     - ``PERF_CYCLE`` at the first bundle accepted since the last clear
   * - 0x028
     - ``PERF_LAST_ACCEPT``
     - RO
     - 0
     - ``PERF_CYCLE`` at the latest bundle accepted
   * - 0x02C
     - ``PERF_FIRST_WRITE``
     - RO
     - 0
     - ``PERF_CYCLE`` at the first bank write since the last clear
   * - 0x030
     - ``PERF_LAST_WRITE``
     - RO
     - 0
     - ``PERF_CYCLE`` at the latest bank write
   * - 0x034
     - ``PERF_UPDATES``
     - RO
     - 0
     - updates written since the last clear
   * - 0x038
     - ``PERF_BUNDLES``
     - RO
     - 0
     - bundles accepted since the last clear

Bits that the table does not name read 0 and ignore writes.

A bank write here is one that an admitted bundle makes; sweep writes are not
counted. Bundles count only if accepted, active lanes or not. ``PERF_CYCLE``
at an edge is the value that the edge itself writes, so
``PERF_FIRST_WRITE - PERF_FIRST_ACCEPT`` is 38 for a first bundle that
passes without waiting. ``PERF_CLEAR`` zeroes every PERF register other than
``PERF_CYCLE`` and re-arms the two first-event captures; an event at the same
edge as the clear is counted after it.

The metal revision is raised by each metal-only change. Releases up to 1.5
read 0x00 there and have no ``STALLED``; release 1.6, whose change added it,
reads 0x01.

``STATUS.STALLED`` is set at every ``clk`` edge at which ``bundle_valid`` is 1
and ``bundle_ready`` is 0, that is, the core offered a bundle and the slot held
it off. A transfer does not set it, nor does an edge with ``bundle_valid`` at 0.
It counts whatever holds ``bundle_ready`` low: a full buffer, an unload from
its command until pixel 1023 has been cleared, and the 256-cycle clear after
``rst_n`` is released, so a bundle offered from the first cycle after the
release sets it. While ``rst_n`` holds the ``clk`` domain in reset it is 0,
and ``axi_rst_n`` alone keeps it.

A 1 written to a W1C bit clears it, except that an event at the same edge
sets it again, so an event is never lost. ``CMD`` acts once for each write.
The slot acts on an AXI write at exactly one ``clk`` edge, the one that
coincides with the ``axi_clk`` edge after the write data is taken.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - asserted
     - released
     - clears
     - keeps
   * - ``rst_n``
     - asynchronously in the ``clk`` domain; in the AXI domain the slave's
       registers clear at the third ``axi_clk`` edge after it falls
     - ``clk`` domain 2 ``clk`` edges after it rises; AXI domain 2
       ``axi_clk`` edges after that
     - everything: bundles, records, windows (all EMPTY), queues, registers,
       counters, the tile stream, any AXI access in progress
     - nothing; the accumulators are cleared after release
   * - ``axi_rst_n``
     - the slave's registers clear at the third ``axi_clk`` edge after it
       falls
     - 2 ``axi_clk`` edges after it rises
     - the AXI slave and any access in progress, which gets no response
     - every register and all ``clk``-domain traffic, which go on

Both resets must be held low for at least 4 ``axi_clk`` cycles (8 ``clk``
cycles), alone or together. While the logic behind a port is in reset the
port takes no transfer: ``bundle_ready`` and ``pulse_ready`` are 0,
``tile_valid`` is 0, and the AXI ready and valid outputs are 0. An access in
progress when its domain is reset is abandoned: a write either took effect
whole or not at all, and gets no response.

In the AXI domain the synchroniser asserts at the second ``axi_clk`` edge
after the pin falls, and the slave's registers clear at the third. The AXI
ports may transfer up to and including that third edge and take nothing after
it. A read whose address is taken at the second edge is answered at the
third, OKAY, with the value that it would return without the reset, which
after ``rst_n`` is the register's reset value. An address or write data taken
at the third edge is abandoned. The AXI master must not start an access while
it holds ``rst_n`` low, since one taken after the pin falls may be
abandoned.

The AXI domain's reset is synchronised to ``axi_clk`` at both edges, so no
register that launches into the ``clk`` domain changes between ``axi_clk``
edges.

Test
----

Scan is mux-D and full, with separate chains for the ``clk`` and
``axi_clk`` domains. In shift mode ``scan_en`` and ``test_mode`` are 1 and
both clock ports carry the 50 MHz tester clock. With ``test_mode`` at 1
every reset pin follows its reset port directly and every clock gate is
open. Chains ``scan_in[4*p+k]`` to ``scan_out[4*p+k]`` for ``k`` = 0 to 3
run through partition ``u_part``\ *p*. The last five chains are the top's
own, four on ``clk`` and one on ``axi_clk``.

South-edge pin order
--------------------

Every signal port of ``birch_sau`` has one pin on the slot's south edge,
which abuts the register-file side of the core. The core's side matches the
order and positions given here. The supply pins are not part of the order.

The pins lie in three spans at fixed pitches, all within 270 um of the
centre line of the south edge, under the spine that carries the interface
logic. The bundle span is centred on that line, the west span ends at the
bundle span and the east span starts there. Below, ``centre`` is the centre
line, at half the die width, and positions grow from west to east.

======  ==========  ====================  ====================  ==========
span    slots       west end (um)         east end (um)         pitch (um)
======  ==========  ====================  ====================  ==========
west    0 to 176    ``centre - 269.49``   ``centre - 62.4``     1.17
bundle  177 to 306  ``centre - 62.4``     ``centre + 62.4``     0.96
east    307 to 417  ``centre + 62.4``     ``centre + 268.86``   1.86
======  ==========  ====================  ====================  ==========

Slot ``k`` of a span whose first slot is ``f`` lies nominally at the span's
west end plus ``k - f + 0.5`` pitches. Its pin is centred on the track of
its layer nearest to that point, the eastern one at a tie, with tracks
counted from the die's west edge. A pin is a rectangle of its layer that
reaches from the south edge into the die.

======  =========  ==========  ==========
layer   grid (um)  width (um)  depth (um)
======  =========  ==========  ==========
Metal4  0.48       0.2         1.0
======  =========  ==========  ==========

A bus takes one slot a bit, from its first pin in the west to its last pin
in the east, so every bus has bit 0 at its west end.

====  ====================  ====================  ====================  ====  ======
slot  group                 first pin             last pin              pins  layer
====  ====================  ====================  ====================  ====  ======
0     AXI4-Lite and resets  ``s_axi_awvalid``                           1     Metal4
1                           ``s_axi_awready``                           1     Metal4
2                           ``s_axi_awaddr[0]``   ``s_axi_awaddr[11]``  12    Metal4
14                          ``s_axi_wvalid``                            1     Metal4
15                          ``s_axi_wready``                            1     Metal4
16                          ``s_axi_wdata[0]``    ``s_axi_wdata[31]``   32    Metal4
48                          ``s_axi_wstrb[0]``    ``s_axi_wstrb[3]``    4     Metal4
52                          ``s_axi_bvalid``                            1     Metal4
53                          ``s_axi_bready``                            1     Metal4
54                          ``s_axi_bresp[0]``    ``s_axi_bresp[1]``    2     Metal4
56                          ``s_axi_arvalid``                           1     Metal4
57                          ``s_axi_arready``                           1     Metal4
58                          ``s_axi_araddr[0]``   ``s_axi_araddr[11]``  12    Metal4
70                          ``s_axi_rvalid``                            1     Metal4
71                          ``s_axi_rready``                            1     Metal4
72                          ``s_axi_rdata[0]``    ``s_axi_rdata[31]``   32    Metal4
104                         ``s_axi_rresp[0]``    ``s_axi_rresp[1]``    2     Metal4
106                         ``axi_rst_n``                               1     Metal4
107                         ``rst_n``                                   1     Metal4
108   pulse port            ``pulse_valid``                             1     Metal4
109                         ``pulse_ready``                             1     Metal4
110                         ``pulse_data[0]``     ``pulse_data[63]``    64    Metal4
174                         ``pulse_last``                              1     Metal4
175   clocks                ``clk``                                     1     Metal4
176                         ``axi_clk``                                 1     Metal4
177   bundle port           ``bundle_valid``                            1     Metal4
178                         ``bundle_ready``                            1     Metal4
179                         ``bundle_data[0]``    ``bundle_data[127]``  128   Metal4
307   tile port             ``tile_valid``                              1     Metal4
308                         ``tile_ready``                              1     Metal4
309                         ``tile_data[0]``      ``tile_data[63]``     64    Metal4
373                         ``tile_last``                               1     Metal4
374   scan                  ``scan_en``                                 1     Metal4
375                         ``test_mode``                               1     Metal4
376                         ``scan_in[0]``        ``scan_in[20]``       21    Metal4
397                         ``scan_out[0]``       ``scan_out[20]``      21    Metal4
====  ====================  ====================  ====================  ====  ======

Partition ports
---------------

``sau_part`` holds ``LANES_PER_PART`` lanes and one image bank. All inputs
are registered at the pin, and every output comes from a register at the pin.
Partition ``b`` holds bank ``b`` and lanes ``b*LANES_PER_PART`` onward.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` arrives synchronised to ``clk``
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``PART_SCAN_CHAINS``
     - the partition's chains
   * - ``cfg_pitch``
     - in
     - 12
     - ``TILE_PITCH``
   * - ``op_valid``
     - in
     - ``LANES_PER_PART``
     - one operation per lane
   * - ``op_pixel``
     - in
     - 10 per lane
     - pixel
   * - ``op_window``
     - in
     - 1 per lane
     - window
   * - ``res_valid``
     - out
     - ``LANES_PER_PART``
     - a result per lane, 22 edges after its operation was registered at
       the pin
   * - ``res_pixel``
     - out
     - 10 per lane
     - the operation's pixel, with ``res_valid``
   * - ``res_i``, ``res_q``
     - out
     - 17 per lane
     - contribution, one edge after ``res_valid``
   * - ``load_valid``
     - in
     - 1
     - a load beat
   * - ``load_lane``
     - in
     - ``LANES_PER_PART``
     - one-hot lane select
   * - ``load_window``
     - in
     - 1
     - window
   * - ``load_kind``
     - in
     - 2
     - 0 samples, 1 geometry 0, 2 geometry 1, 3 range
   * - ``load_word``
     - in
     - 7
     - sample word
   * - ``load_data``
     - in
     - 64
     - see below
   * - ``upd_valid``
     - in
     - 1
     - a bank write
   * - ``upd_clear``
     - in
     - 1
     - read and clear instead (tile sweep)
   * - ``upd_addr``
     - in
     - 8
     - bank address
   * - ``upd_i``, ``upd_q``
     - in
     - 20
     - merged sum
   * - ``rd_valid``, ``rd_data``
     - out
     - 1, 64
     - accumulator read by a clear, Q in 63:32
   * - ``wr_done``
     - out
     - 1
     - high for one cycle after each bank write of an update

Load beats write the samples as a record does (``load_data`` as a sample
beat), geometry 0 as ``{k[15:0], by[21:0], bx[21:0]}`` in bits 59:0,
geometry 1 as ``{r0[23:0], bz[21:0]}`` in bits 45:0, and range as
``first`` in 7:0, ``last`` in 15:8 and ``empty`` in 16. Operations that
are in flight use only geometry and samples whose last use lies at or before
the SRAM read, 18 edges after the operation was registered at the pin, so the
top may start a record once that edge of the window's last operation has
passed.

A result leaves in two parts. If ``res_valid`` of a lane is 1 after edge
n, ``res_pixel`` of that lane carries the result's pixel from edge n, and
``res_i`` and ``res_q`` carry its contribution from edge n + 1 until the
contribution of the lane's next result arrives. The top can therefore
register the valid and the pixel at its side and compare pixels before the
contributions arrive.

A bank write registered at the pin at edge t reads the accumulators at
t + 2 and writes them at t + 5. ``wr_done`` rises at t + 5. A clear returns
the value before clearing on ``rd_data`` from t + 4 and writes zero at
t + 5. Writes and clears to one address may follow each other at any
distance; each reads the value that every earlier one left.

Outputs between transfers
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is registered at the pin like the other inputs. The partition
enters reset as soon as ``rst_n`` falls, which loses every transfer in
flight, and leaves it at the first edge at which ``rst_n`` is 1. Inputs
registered at that edge are ignored. In functional operation (``test_mode``
at 0) the outputs hold the following in every cycle, whether or not the top
uses them.

.. list-table::
   :header-rows: 1

   * - output
     - value
   * - ``res_valid``
     - 1 for one cycle for each operation, from the edge given in the port
       table, otherwise 0
   * - ``res_pixel``
     - changes only at an edge at which the lane's ``res_valid`` becomes or
       stays 1, and holds the last result's pixel otherwise
   * - ``res_i``, ``res_q``
     - change only at the edge after one at which the lane's ``res_valid``
       became or stayed 1, and hold the last result's contribution otherwise
   * - ``rd_valid``
     - 1 for one cycle for each clear, from the edge at which it returns its
       value, otherwise 0
   * - ``rd_data``
     - changes only at an edge at which ``rd_valid`` becomes or stays 1, and
       holds the value of the last clear otherwise
   * - ``wr_done``
     - 1 for one cycle for each update, otherwise 0
   * - ``scan_out``
     - no defined value outside shift mode

The valid outputs are 0 from the moment ``rst_n`` falls until the first
transfer after reset. The data outputs are not reset. They keep their value
through reset, and are undefined from power-up until the lane's first result
or the bank's first clear. In test mode every clock gate is open, so the data
outputs can change in any cycle. The rules above apply again once ``rst_n``
has been low at an edge after test mode.
