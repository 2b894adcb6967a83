Birch-SAU partition budgets
===========================

Every port of ``sau_part`` is registered next to its pin, and so is the other
end of each boundary path at the top. A boundary path is therefore one
register, one buffered wire and one register, and its only long part is the
wire across the spine. The budgets below split the ``clk`` period between the
top and the partition for the farthest pin, and they are held unchanged
through flat timing.

Boundary path
-------------

The mirrored placement brings every partition's pins to the die centre. The
pin edge lies between 0.5 mm and 1.1 mm of routed wire from the spine
registers that drive or capture it, and the top routes these wires on Metal4.
The figures use the platform's Metal4 values (0.63 ohm and 0.166 fF per um)
and the slow corner (1.08 V, 125 C), with one ``sg13g2_buf_8`` driving the
wire and one ``sg13g2_buf_4`` at the partition pin.

.. list-table:: Input path, delays in ns
   :header-rows: 1

   * - step
     - side
     - 0.5 mm
     - 1.1 mm
   * - clock to Q of the spine register
     - top
     - 0.41
     - 0.41
   * - buffer driving the wire (83 and 183 fF)
     - top
     - 0.18
     - 0.24
   * - wire, distributed RC
     - top
     - 0.01
     - 0.06
   * - buffer at the partition pin
     - partition
     - 0.16
     - 0.20
   * - setup of the pin register
     - partition
     - 0.17
     - 0.17
   * - total, delays derated by 5%
     -
     - 0.97
     - 1.13

An output path is the same in reverse. The partition's share is the clock to
Q of its pin register and its output buffer, 0.46 ns at the partition's own
10 fF load. At the top, that buffer drives the wire (0.34 ns into 183 fF),
and the merge compares the returned pixels in the same cycle, which adds
about 1.2 ns of logic before the setup of the compare register.

Split
-----

A cycle leaves 6.466 ns after the 0.2 ns setup uncertainty. Both budgets count
from the mean clock arrival at the registers, so the skew between the top's
port registers and the partition's tree comes out of the top's share; 0.5 ns
is kept for it.

.. list-table:: Budgets for the farthest pin, ns
   :header-rows: 1

   * - ports
     - delay outside the partition
     - partition needs
     - partition margin
     - top needs
     - top margin
   * - ``op_*``, ``load_*``, ``upd_*``, ``cfg_pitch``, ``rst_n`` (input)
     - 4.0
     - 0.38
     - 2.09
     - 1.25
     - 2.75
   * - ``res_*``, ``rd_*``, ``wr_done`` (output)
     - 4.0
     - 0.48
     - 1.99
     - 2.40
     - 1.60

Both sides keep well over a nanosecond, so routing detours around the SRAMs
and repeaters on the longest runs fit without moving the split. The minimum
delays are 0 on every port. The partition's hold repair then covers the
earliest arrival, and its outputs ask nothing of the top's hold.

``rst_n`` reaches the partition through registered stages along the spine, so
it is a timed input with the data ports' budget in functional mode. In shift
mode ``test_mode`` routes the slot's reset port straight to every reset pin,
and ``rst_n`` is then bounded at 8 ns inside the partition and at 15 ns from
the slot's port.

The scan ports carry no traffic in functional mode and take the data ports'
budget. In shift mode every port has 8 ns of the 20 ns tester period outside.

The budgets stand in the partition's functional constraints and in its
sign-off configuration as port limits.
