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
   * - ``op_*``, ``load_*``, ``upd_*``, ``cfg_*``, ``rst_n``
     - input
     - 4.0
     - 2.466
     - 4.0
   * - ``res_valid*``, ``res_pixel*``, ``res_i*``, ``res_q*``,
       ``rd_data*``, ``wr_done``
     - output
     - 4.0
     - 2.466
     - 4.0
   * - ``rd_valid``
     - output
     - 4.8
     - 1.666
     - 4.8
   * - ``scan_in*``
     - input
     - 4.5
     - 1.966
     - 4.5
   * - ``scan_out*``
     - output
     - 4.5
     - 1.966
     - 4.5

Two groups have budgets of their own, which give the top more of the
period than the data ports' 4.0 ns:

* ``rd_valid`` has 4.8 ns outside. It enables the tile stage's clock gate,
  whose clock arrives about 0.6 ns early, and the top's side holds that
  skew.

The data outputs (``res_*``, ``rd_data``, ``wr_done``) have a minimum of
-0.1 ns outside, so the partition holds them 0.1 ns beyond its clock edge.
The top registers them beside its pins with only wire between, and without
this its side of the hold check has no margin.
* The scan ports have 4.5 ns outside in functional mode. They carry no
  traffic there, but the top's side of them reaches the slot's scan ports,
  which keep 3.0 ns outside the slot.

``rst_n`` reaches the partition through registered stages along the spine,
so it is a timed input with the data ports' budget in functional mode. In
shift mode ``test_mode`` routes the slot's reset port straight to every
reset pin, and ``rst_n`` is then bounded at 8 ns inside the partition and at
15 ns from the slot's port. In shift mode every port has 8 ns of the 20 ns
tester period outside.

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

On one path and edge the two margins add up to its slack. A port's margins
are the worst of each side over its paths and both edges, so they can add up
to less than the port's worst slack. The flat timing check reports each side
against its share for every port of every instance, setup at the slow corner
and hold at the fast corner, as described in the Birch-SAU own checks,
section Flat timing.

Derivation on the routed top
----------------------------

The figures below come from the flat timing check on the routed levels at
commit c63e95a, on the outline without the south strip. The spine runs the
full height of the die, the partitions are 1,289.28 by 1,103.76 um and the
die is 3,149.28 by 2,222.64 um. The check read the layout flow's routed
netlists of both levels, with parasitics that it extracted from the routed
databases (one set for both corners) rather than sign-off's. Setup is
timed at the slow corner (1.08 V, 125 C) and hold at the fast corner
(1.32 V, -40 C). For each port group the figures give the binding port of
each side over the four instances. Data inputs are ``op_*``, ``load_*``,
``upd_*``, ``cfg_*`` and ``rst_n``, and data outputs are ``res_valid*``,
``res_i*``, ``res_q*``, ``rd_data*`` and ``wr_done``. A top delay is its
path plus the skew.

.. list-table:: Setup at the slow corner, delays in ns
   :header-rows: 1

   * - port group
     - partition delay
     - partition margin
     - binding port
     - top path
     - skew
     - top margin
     - binding port
   * - data inputs
     - 1.528
     - 0.938
     - ``u_part3/load_valid``
     - 3.112
     - 0.222
     - 0.666
     - ``u_part2/upd_addr[3]``
   * - data outputs
     - 1.904
     - 0.562
     - ``u_part1/res_i[19]``
     - 3.059
     - -0.033
     - 0.974
     - ``u_part0/res_valid[0]``
   * - ``res_pixel*``
     - 1.330
     - 0.336
     - ``u_part2/res_pixel[3]``
     - 3.850
     - 0.056
     - 0.894
     - ``u_part0/res_pixel[11]``
   * - ``rd_valid``
     - 1.339
     - 0.927
     - ``u_part1/rd_valid``
     - 3.736
     - 0.013
     - 0.451
     - ``u_part3/rd_valid``
   * - ``scan_in*``
     - 1.165
     - 0.801
     - ``u_part1/scan_in[3]``
     - 3.983
     - port
     - 0.517
     - ``u_part3/scan_in[2]``
   * - ``scan_out*``
     - 1.583
     - 0.383
     - ``u_part0/scan_out[3]``
     - 4.140
     - port
     - 0.360
     - ``u_part1/scan_out[0]``

For a scan port the top path runs to or from the slot's own scan port and
holds the 3.0 ns that the top's constraints keep outside the slot, so no
skew is given.

.. list-table:: Hold at the fast corner, margins in ns
   :header-rows: 1

   * - port group
     - partition margin
     - binding port
     - top margin
     - binding port
   * - data inputs
     - 0.161
     - ``u_part1/cfg_pitch[11]``
     - 0.144
     - ``u_part2/load_valid``
   * - data outputs
     - 0.116
     - ``u_part0/res_q[1]``
     - 0.021
     - ``u_part3/res_i[29]``
   * - ``res_pixel*``
     - 0.092
     - ``u_part0/res_pixel[12]``
     - 0.165
     - ``u_part3/res_pixel[12]``
   * - ``rd_valid``
     - 0.283
     - ``u_part3/rd_valid``
     - 0.164
     - ``u_part0/rd_valid``
   * - ``scan_in*``
     - 0.156
     - ``u_part0/scan_in[2]``
     - 0.110
     - ``u_part0/scan_in[2]``
   * - ``scan_out*``
     - 0.224
     - ``u_part3/scan_out[0]``
     - 0.141
     - ``u_part0/scan_out[3]``

Every side of every port of every instance stays inside its share at both
corners. Flat timing closes with worst slacks of 0.452 ns for setup and
0.060 ns for hold.

Worst boundary path
-------------------

The worst setup path across a partition edge runs from
``u_part2/g_lane[1].u_lane.odd_data_q[31]$_DFF_P_`` (the last flop of scan
chain 3 of ``u_part2``) through ``u_part2/scan_out[3]`` to the slot's port
``scan_out[11]``, with a slack of 1.210 ns on its rising edge.

.. list-table:: Worst boundary path at the slow corner, ns
   :header-rows: 1

   * - step
     - side
     - delay
   * - launch clock after the mean arrival of ``u_part2`` (behind a clock
       gate)
     - partition
     - 0.081
   * - clock to Q of the scan flop
     - partition
     - 0.328
   * - four inverters, ``rebuffer6251`` to ``rebuffer6254``
     - partition
     - 0.943
   * - port buffer ``sg13g2_buf_1`` into 12 fF of the top's wire
     - partition
     - 0.202
   * - wire, ``rebuffer1882`` and the output buffer to ``scan_out[11]``
     - top
     - 0.685
   * - delay kept outside the slot for a scan port
     - top
     - 3.000
   * - capture reference clock against the mean, less reconvergence
     - top
     - 0.017
   * - partition side, of 1.966
     -
     - 1.554
   * - top side, of 4.5
     -
     - 3.702

The falling edge of the same path gives the port's partition side of
1.571 ns, which the check reports for ``u_part2/scan_out[3]``.

An earlier estimate from the platform's Metal4 figures predicted over a
nanosecond of margin on each side. It assumed 0.46 ns for the partition's
clock to Q and port buffer at 10 fF, and 2.40 ns for the top, which it took
to be a ``sg13g2_buf_8`` driving at most 1.1 mm of wire and 1.2 ns of merge
logic. It also kept 0.5 ns for skew without subtracting it. Flat timing
finds less for three reasons.

* The estimate did not cover the paths to and from the slot's scan ports,
  where the top's constraints keep 3.0 ns outside the slot. The crossing
  takes up to 1.14 ns of the top's remaining 1.5 ns.
* The top leaves the partition's port buffers to drive its wire. The
  partition's constraints load each output with 10 fF, but the buffers
  drive up to 171 fF (``u_part1/res_i[2]``).
* The wire and the merge compare behind ``res_pixel`` take up to 3.93 ns,
  against the 2.40 ns estimated.
