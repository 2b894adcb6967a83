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
* The scan ports have 4.5 ns outside in functional mode. They carry no
  traffic there, but the top's side of them reaches the slot's scan ports,
  which keep 3.0 ns outside the slot.

The data outputs (``res_*``, ``rd_data``, ``wr_done``) have a minimum of
-0.1 ns outside, so the partition holds them 0.1 ns beyond its clock edge.
The top registers them beside its pins with only wire between, and without
this its side of the hold check has no margin.

``rst_n`` reaches the partition through registered stages along the spine,
so it is a timed input with the data ports' budget in functional mode. In
shift mode ``test_mode`` routes the slot's reset port straight to every
reset pin, and ``rst_n`` is then bounded at 8 ns inside the partition and at
15 ns from the slot's port. In shift mode every port has 8 ns of the 20 ns
tester period outside.

The budgets stand in the partition's functional constraints and in its
sign-off configuration as port limits.

The partition's constraints load each group of outputs with the top's wire
and pins, measured on the routed top with sign-off's parasitics. The maximum
is the worst instance at the slow corner with max RC plus 30%, and the
minimum the least instance at the fast corner with min RC less 30%, each
kept where an earlier measurement was worse (the Birch-SAU own checks,
section Port loads, holds the release top inside them).

.. list-table:: Output loads of the partition's constraints, fF
   :header-rows: 1

   * - ports
     - max
     - min
   * - ``res_valid*``
     - 165.6
     - 25.3
   * - ``res_pixel*``
     - 175.5
     - 6.3
   * - ``res_i*``
     - 195.9
     - 3.5
   * - ``res_q*``
     - 286.8
     - 7.7
   * - ``rd_data*``
     - 153.5
     - 4.6
   * - ``rd_valid``
     - 142.6
     - 3.9
   * - ``wr_done``
     - 124.2
     - 28.1
   * - ``scan_out*``
     - 387.1
     - 5.5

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

The figures below come from the flat timing check (``make check-flat``) of
the release 1.2 layouts that the release sign-off of both levels passed
(``make signoff SIGNOFF_ARGS=--release`` at commit ac6d5db, run record
"Sign-off of release 1.2"). The die is 3,138.72 by 2,222.64 um and the
partitions are 1,284.00 by 1,103.76 um. The check read the routed
netlists that sign-off timed, with sign-off's parasitics of both levels.
Setup is timed at the slow corner (1.08 V, 125 C) and hold at the fast
corner (1.32 V, -40 C).
For each port group the figures give the binding port of each side over the
four instances. Data inputs are ``op_*``, ``load_*``, ``upd_*``, ``cfg_*``
and ``rst_n``, and data outputs are ``res_valid*``, ``res_pixel*``,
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
     - 1.743
     - 0.723
     - ``u_part1/load_word[2]``
     - 2.846
     - 0.344
     - 0.810
     - ``u_part2/upd_addr[5]``
   * - data outputs
     - 1.803
     - 0.663
     - ``u_part1/rd_data[53]``
     - 2.628
     - -0.132
     - 1.504
     - ``u_part3/wr_done``
   * - ``rd_valid``
     - 1.214
     - 0.452
     - ``u_part3/rd_valid``
     - 3.689
     - -0.043
     - 1.154
     - ``u_part2/rd_valid``
   * - ``scan_in*``
     - 1.549
     - 0.417
     - ``u_part1/scan_in[3]``
     - 4.004
     - port
     - 0.496
     - ``u_part1/scan_in[2]``
   * - ``scan_out*``
     - 1.511
     - 0.455
     - ``u_part2/scan_out[0]``
     - 4.099
     - port
     - 0.401
     - ``u_part3/scan_out[1]``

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
     - 0.162
     - ``u_part1/upd_q[7]``
     - 0.149
     - ``u_part3/upd_i[19]``, ``u_part3/upd_i[7]``
   * - data outputs
     - 0.110
     - ``u_part0/res_pixel[12]``
     - 0.106
     - ``u_part2/res_pixel[11]``
   * - ``rd_valid``
     - 0.228
     - ``u_part1/rd_valid``
     - 0.197
     - ``u_part0/rd_valid``
   * - ``scan_in*``
     - 0.223
     - ``u_part0/scan_in[1]``
     - 0.100
     - ``u_part0/scan_in[2]``
   * - ``scan_out*``
     - 0.253
     - ``u_part1/scan_out[1]``
     - 0.050
     - ``u_part0/scan_out[3]``

Every side of every port of every instance stays inside its share at both
corners. Flat timing closes with worst slacks of 0.296 ns for setup at the
slow corner and 0.102 ns for hold at the fast corner, and the worst paths
across a partition edge have 0.968 ns of setup slack and 0.268 ns of hold
slack. Every one of the 28,457 clock-network pins stays within the 0.15 ns
transition limit (0.139 ns at the slow corner).

Worst boundary path
-------------------

The worst setup path across a partition edge runs from
``u_part3/g_lane[1].u_lane.odd_data_q[31]$_DFF_P_`` out of ``u_part3``'s
scan output ``scan_out[3]`` to the slot's port ``scan_out[15]``, with a
slack of 0.968 ns. It is the last flop of a scan chain, so the path carries
traffic only in shift mode, where it has 9.302 ns of slack; functional mode
keeps the scan ports' 4.5 ns budget. The path report gives its steps to
10 ps.

.. list-table:: Worst boundary path at the slow corner, ns
   :header-rows: 1

   * - step
     - side
     - time
   * - launch clock at the flop, behind a clock gate
     - partition
     - 2.28
   * - clock to Q of the flop
     - partition
     - 0.34
   * - six repair inverters (``sg13g2_inv_2`` to ``sg13g2_inv_8``)
     - partition
     - 0.75
   * - port buffer ``output6037`` (``sg13g2_buf_8``) into the top's wire,
       0.25 pF
     - partition
     - 0.20
   * - ``rebuffer1894`` (``sg13g2_buf_2``) and the wire across the top
     - top
     - 0.72
   * - port buffer ``output8087`` (``sg13g2_buf_2``) to the slot's port
     - top
     - 0.36
   * - required: the capture reference of the next period less the 0.2 ns
       uncertainty and the 3.0 ns kept outside the slot
     - top
     - 5.60
   * - partition side, of 1.966
     -
     - 1.430
   * - top side, of 4.5
     -
     - 4.081

The partition's output buffers are sized by their group's load and kept
from repair, and drive the top's wire directly. The top's own repair leaves
out its weakest buffers and inverters since release 1.2, so that the
longest top-side stage here is an ``sg13g2_buf_2`` at a 0.47 ns
transition.

An earlier estimate from the platform's Metal4 figures predicted over a
nanosecond of margin on each side. It assumed 0.46 ns for the partition's
clock to Q and port buffer at 10 fF, and 2.40 ns for the top, which it took
to be a ``sg13g2_buf_8`` driving at most 1.1 mm of wire and 1.2 ns of merge
logic. It also kept 0.5 ns for skew without subtracting it. Flat timing
finds less for two reasons.

* The estimate did not cover the paths to and from the slot's scan ports,
  where the top's constraints keep 3.0 ns outside the slot. The crossing
  takes up to 1.1 ns of the top's remaining 1.5 ns on this path.
* The top leaves the partition's port buffers to drive its wire. In the
  release 1.2 layout the output buffers drive up to 311.5 fF
  (``u_part1/scan_out[3]``) and up to 189.9 fF among the data outputs
  (``u_part3/res_q[12]``, own check port loads), against the estimate's
  10 fF. The partition's constraints load each group with the top's wire
  plus 30%: 387.1 fF on ``scan_out*`` and 286.8 fF on ``res_q*``.
