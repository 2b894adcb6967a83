Birch-SAU partition budgets
===========================

Every port of ``sau_part`` is registered next to its pin, and the top's end of
a boundary path is a spine register, a merge register or one of the slot's
own ports. The partition budgets split the ``clk`` period of each boundary
path between the partition and the top. They are set as port delays in the
partition's functional constraints and are held unchanged through flat
timing.

Budgets
-------

A port delay counts from the mean clock arrival at the partition's
registers. The partition's share of a path is the period less the 0.2 ns
setup uncertainty and the port delay, and the top's share is the port
delay. The minimum delays are 0 on every port, so each side must keep its
own hold.

.. list-table:: Functional budgets, ns
   :header-rows: 1

   * - ports
     - direction
     - delay outside the partition
     - partition share
     - top share
   * - ``op_*``, ``load_*``, ``upd_*``, ``cfg_pitch``, ``rst_n``
     - input
     - 4.0
     - 2.466
     - 4.0
   * - ``res_*``, ``rd_*``, ``wr_done``
     - output
     - 4.0
     - 2.466
     - 4.0
   * - ``scan_in*``
     - input
     - 4.0
     - 2.466
     - 4.0
   * - ``scan_out*``
     - output
     - 4.0
     - 2.466
     - 4.0

The scan ports carry no traffic in functional mode but are timed with the
data ports' budget. ``rst_n`` reaches the partition through registered
stages along the spine, so it is a timed input with the data ports' budget
in functional mode. In shift mode ``test_mode`` routes the slot's reset port
straight to every reset pin, and ``rst_n`` is then bounded at 8 ns inside the
partition and at 15 ns from the slot's port. In shift mode every port has
8 ns of the 20 ns tester period outside.

The budgets stand in the partition's functional constraints and in its
sign-off configuration as port limits.

Split of a boundary path
------------------------

Each side of a boundary path is measured in flat timing of the routed
levels, with each instance's mean clock arrival taken over its own
registers, midway between early and late.

* The split point is the port's leaf pin inside the partition, which is the
  port buffer's output for an output and its input for an input. The wire
  between the levels is the top's. An output's port buffer is timed at the
  load that the top's wire puts on it, which the check reports with each
  port.
* The partition side runs from the instance's mean clock arrival to the
  split point for an output, and from the split point to the setup of the
  capturing register, measured back from the mean arrival one period later,
  for an input. It must fit the partition share.
* The top side is the rest of the path. It holds the top's wire and logic
  and the skew between the top's register and the partition's mean
  arrival, which is subtracted from the top's share. Where the path runs to
  or from one of the slot's ports, it also holds the delay that the top's
  constraints keep outside the slot.

The two margins add up to the path's slack. The flat timing check reports
each side against its share for every port of every instance, setup at the
slow corner and hold at the fast corner, as described in the Birch-SAU own
checks.

Derivation on the routed top
----------------------------

The figures below come from the flat timing check on the signed-off routed
top (``final.def``) with the sign-off parasitics of both levels at the slow
corner (1.08 V, 125 C). For each instance and port group they give the
farthest binding port of each side. A top delay is its path plus the skew.

.. list-table:: Setup, delays in ns
   :header-rows: 1

   * - instance
     - ports
     - partition delay
     - partition margin
     - binding port
     - top path
     - skew
     - top margin
     - binding port
   * - ``u_part0``
     - data inputs
     - 1.703
     - 0.763
     - ``load_data[60]``
     - 2.992
     - 0.237
     - 0.771
     - ``cfg_pitch[9]``
   * - ``u_part1``
     - data inputs
     - 1.697
     - 0.769
     - ``load_data[60]``
     - 3.646
     - 0.282
     - 0.072
     - ``load_data[11]``
   * - ``u_part2``
     - data inputs
     - 1.674
     - 0.792
     - ``load_data[60]``
     - 3.130
     - 0.178
     - 0.692
     - ``upd_addr[4]``
   * - ``u_part3``
     - data inputs
     - 1.680
     - 0.786
     - ``load_data[60]``
     - 3.680
     - 0.217
     - 0.103
     - ``load_word[2]``
   * - ``u_part0``
     - data outputs
     - 2.158
     - 0.308
     - ``res_q[21]``
     - 4.084
     - 0.028
     - -0.112
     - ``res_pixel[13]``
   * - ``u_part1``
     - data outputs
     - 2.144
     - 0.322
     - ``rd_data[27]``
     - 4.094
     - -0.005
     - -0.089
     - ``res_pixel[4]``
   * - ``u_part2``
     - data outputs
     - 2.009
     - 0.457
     - ``res_i[29]``
     - 4.959
     - 0.079
     - -1.038
     - ``res_pixel[13]``
   * - ``u_part3``
     - data outputs
     - 2.168
     - 0.298
     - ``rd_data[27]``
     - 4.074
     - 0.085
     - -0.159
     - ``res_pixel[14]``
   * - ``u_part0``
     - ``scan_in*``
     - 1.326
     - 1.140
     - ``scan_in[1]``
     - 4.297
     - port
     - -0.297
     - ``scan_in[0]``
   * - ``u_part1``
     - ``scan_in*``
     - 1.265
     - 1.201
     - ``scan_in[1]``
     - 4.847
     - port
     - -0.847
     - ``scan_in[0]``
   * - ``u_part2``
     - ``scan_in*``
     - 1.334
     - 1.132
     - ``scan_in[1]``
     - 4.502
     - port
     - -0.502
     - ``scan_in[0]``
   * - ``u_part3``
     - ``scan_in*``
     - 1.237
     - 1.229
     - ``scan_in[1]``
     - 4.418
     - port
     - -0.418
     - ``scan_in[0]``
   * - ``u_part0``
     - ``scan_out*``
     - 1.987
     - 0.479
     - ``scan_out[1]``
     - 4.183
     - port
     - -0.183
     - ``scan_out[1]``
   * - ``u_part1``
     - ``scan_out*``
     - 1.199
     - 1.267
     - ``scan_out[3]``
     - 4.931
     - port
     - -0.931
     - ``scan_out[1]``
   * - ``u_part2``
     - ``scan_out*``
     - 1.345
     - 1.121
     - ``scan_out[2]``
     - 4.463
     - port
     - -0.463
     - ``scan_out[0]``
   * - ``u_part3``
     - ``scan_out*``
     - 1.386
     - 1.080
     - ``scan_out[2]``
     - 4.641
     - port
     - -0.641
     - ``scan_out[1]``

For a scan port the top path runs to or from the slot's own scan port and
holds the 3.0 ns that the top's constraints keep outside the slot, so no
skew is given. At the fast corner every side keeps its hold share. The
smallest margins are 0.104 ns on the partition side (``u_part0``,
``res_valid[1]``) and 0.075 ns on the top side (``u_part3``, ``res_i[11]``
to the merge).

The partition side stays inside its share on every port of every
instance. The top side stays inside its share on every data input, but not
on 54 ports: every scan input, 13 of the 16 scan outputs and 25 pixel
outputs (``res_pixel``). Flat timing still closes on those paths, because
the partition side finishes early on them.

Worst boundary path
-------------------

The worst setup path across a partition edge runs from
``u_part0/g_lane[1].u_lane.s_q[15]$_DFF_P_`` (the last flop of scan chain 1
of ``u_part0``) through ``u_part0/scan_out[1]`` to the slot's port
``scan_out[1]``, with a slack of 0.295 ns.

.. list-table:: Worst boundary path at the slow corner, ns
   :header-rows: 1

   * - step
     - side
     - delay
   * - launch clock after the mean arrival of ``u_part0`` (behind a clock
       gate)
     - partition
     - 0.11
   * - clock to Q of the scan flop (five loads)
     - partition
     - 0.65
   * - wire to the port buffer
     - partition
     - 0.06
   * - port buffer ``sg13g2_buf_1`` into 220 fF of the top's wire
     - partition
     - 1.17
   * - wire, ``rebuffer2039`` and the output buffer to ``scan_out[1]``
     - top
     - 1.18
   * - delay kept outside the slot for a scan port
     - top
     - 3.00
   * - capture reference clock against the mean, less reconvergence
     - top
     - 0.01
   * - partition side, of 2.466
     -
     - 1.99
   * - top side, of 4.0
     -
     - 4.18

An earlier estimate from the platform's Metal4 figures predicted over a
nanosecond of margin on each side. It assumed 0.46 ns for the partition's
clock to Q and port buffer at 10 fF, and 2.40 ns for the top, which it took
to be a ``sg13g2_buf_8`` driving at most 1.1 mm of wire and 1.2 ns of merge
logic. It also kept 0.5 ns for skew without subtracting it. The routed
layout differs from it in four ways.

* The worst boundary path ends at a slot port, which the estimate did not
  cover. The top's constraints keep 3.0 ns of a scan port outside the slot,
  so the top has 1.0 ns for the crossing. The crossing takes up to 1.93 ns.
* The top leaves the partition's port buffers to drive its wire. The
  partition's constraints load each output with 10 fF, but ``u_part0``'s
  ``scan_out[1]`` buffer drives 220 fF and takes 1.17 ns.
* The wire and the merge compare behind ``res_pixel`` take 4.07 to 4.96 ns
  on the binding path of each instance, against the 2.40 ns estimated.
* Skew is measured per path. At the binding ports it ranges from -0.005 to
  0.085 ns at the merge registers and from 0.18 to 0.28 ns at the spine
  registers that drive the partition inputs.

Budgets that do not hold
------------------------

The data input budget holds with margin on both sides. Two budgets do not
hold on the current layout, and they are left unchanged here.

* The scan port budget of 4.0 ns conflicts with the 3.0 ns that the top's
  constraints keep outside the slot for its scan ports. Every scan input
  and most scan outputs miss the top share by up to 0.93 ns.
* The output budget of 4.0 ns leaves the merge compare too little. The top
  needs up to 5.04 ns on ``res_pixel`` (``u_part2``), while the partition
  needs up to 1.80 ns on ``res_pixel`` and 2.17 ns on ``rd_data``. No
  single ``res_pixel`` budget fits every instance on this layout (it would
  have to be at least 5.04 ns and at most 4.67 ns). Closing the split needs
  a shorter top path to the merge registers, buffers at the partition's
  output pins, or separate budgets for ``res_pixel`` and ``rd_data``.
