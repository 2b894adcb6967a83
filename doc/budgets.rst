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
is the worst instance at the slow corner with max RC, and the minimum the
least instance at the fast corner with min RC.

.. list-table:: Output loads of the partition's constraints, fF
   :header-rows: 1

   * - ports
     - max
     - min
   * - ``res_valid*``
     - 165.6
     - 36.1
   * - ``res_pixel*``
     - 175.5
     - 6.3
   * - ``res_i*``
     - 190.4
     - 5.5
   * - ``res_q*``
     - 198.2
     - 7.7
   * - ``rd_data*``
     - 111.4
     - 6.3
   * - ``rd_valid``
     - 83.8
     - 24.5
   * - ``wr_done``
     - 106.2
     - 39.3
   * - ``scan_out*``
     - 269.4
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
the release 1.1 layouts that the release sign-off of both levels passed
(``make signoff SIGNOFF_ARGS=--release`` at commit a2f6d91, run record
``signoff_4``). The die is 3,142.56 by 2,222.64 um and the partitions are
1,285.92 by 1,103.76 um. The check read the routed netlists that sign-off
timed, with sign-off's parasitics of both levels. Setup is timed at the
slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C). For each port group the figures give the binding port of
each side over the four instances. Data inputs are ``op_*``, ``load_*``,
``upd_*``, ``cfg_*`` and ``rst_n``, and data outputs are ``res_valid*``,
``res_pixel*``, ``res_i*``, ``res_q*``, ``rd_data*`` and ``wr_done``. A top
delay is its path plus the skew.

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
     - 1.715
     - 0.751
     - ``u_part3/load_valid``
     - 3.129
     - 0.136
     - 0.735
     - ``u_part2/upd_addr[3]``
   * - data outputs
     - 1.680
     - 0.786
     - ``u_part1/rd_data[59]``
     - 2.770
     - 0.061
     - 1.169
     - ``u_part2/wr_done``
   * - ``rd_valid``
     - 1.204
     - 0.462
     - ``u_part1/rd_valid``, ``u_part2/rd_valid``
     - 3.634
     - 0.086
     - 1.080
     - ``u_part0/rd_valid``
   * - ``scan_in*``
     - 1.646
     - 0.320
     - ``u_part1/scan_in[2]``
     - 4.320
     - port
     - 0.180
     - ``u_part3/scan_in[1]``
   * - ``scan_out*``
     - 1.590
     - 0.376
     - ``u_part1/scan_out[3]``
     - 4.039
     - port
     - 0.461
     - ``u_part3/scan_out[0]``

For a scan port the top path runs to or from the slot's own scan port and
holds the 3.0 ns that the top's constraints keep outside the slot, so no
skew is given. The ``res_pixel*`` ports now end at registers beside the
top's pins, and their worst top side is 0.477 ns (``u_part2/res_pixel[12]``),
so the data outputs' top side binds at ``wr_done``.

.. list-table:: Hold at the fast corner, margins in ns
   :header-rows: 1

   * - port group
     - partition margin
     - binding port
     - top margin
     - binding port
   * - data inputs
     - 0.195
     - ``u_part1/upd_addr[7]``, ``u_part2/upd_q[10]``
     - 0.106
     - ``u_part3/upd_i[3]``
   * - data outputs
     - 0.098
     - ``u_part0/res_i[2]``
     - 0.120
     - ``u_part2/res_i[13]``
   * - ``rd_valid``
     - 0.231
     - ``u_part3/rd_valid``
     - 0.229
     - ``u_part1/rd_valid``
   * - ``scan_in*``
     - 0.181
     - ``u_part2/scan_in[1]``
     - 0.089
     - ``u_part0/scan_in[3]``
   * - ``scan_out*``
     - 0.248
     - ``u_part1/scan_out[0]``, ``u_part3/scan_out[0]``
     - 0.029
     - ``u_part0/scan_out[3]``

Every side of every port of every instance stays inside its share at both
corners. Flat timing closes with worst slacks of 0.235 ns for setup at the
slow corner and 0.099 ns for hold at the fast corner, and the worst paths
across a partition edge have 0.741 ns of setup slack and 0.230 ns of hold
slack. The check misses on the clock transition at the slow corner, where 4
of its 26,067 clock pins exceed 0.15 ns (0.182 ns at
``u_part3/early_clock6498/A``, the input of the early SRAM clock buffer
behind each partition's clock pin). That miss stays open and does not
change the figures of these tables.

Worst boundary path
-------------------

The worst setup path across a partition edge runs from the slot's port
``scan_in[6]`` through ``u_part1/scan_in[2]`` to the scan input of
``u_part1/g_lane[1].u_lane.s_q[2]$_DFF_P_``, with a slack of 0.741 ns. The
path report gives its steps to 10 ps. The data arrive 7.30 ns after the
launching edge, and the required time is 8.04 ns, one period plus the
capture clock less the 0.2 ns uncertainty and the setup. The two sides are
the check's figures against the mean arrival of ``u_part1``.

.. list-table:: Worst boundary path at the slow corner, ns
   :header-rows: 1

   * - step
     - side
     - time
   * - launch reference, the clock of the top register that the input delay
       counts from (``g_queue[3].u_queue.g_slot[2].entry[2]$_DFF_P_``)
     - top
     - 2.41
   * - delay kept outside the slot for a scan port
     - top
     - 3.00
   * - the slot's port ``scan_in[6]``
     - top
     - 0.20
   * - ``max_length7538`` (``sg13g2_buf_2``) and the wire to the partition's
       pin
     - top
     - 0.67
   * - port buffer ``input6286`` (``sg13g2_buf_1``) into 150 fF of the
       partition's wire
     - partition
     - 0.98
   * - wire to the scan input of the flop
     - partition
     - 0.06
   * - setup of the flop at a 0.97 ns transition
     - partition
     - 0.56
   * - capture clock at the flop after its edge, behind a clock gate
     - partition
     - 2.13
   * - partition side, of 1.966
     -
     - 1.646
   * - top side, of 4.5
     -
     - 4.079

The port buffer of this input is the partition's own, and it drives the
partition's wire from the pin to the flop. Its 0.97 ns output transition
also raises the flop's setup time.

An earlier estimate from the platform's Metal4 figures predicted over a
nanosecond of margin on each side. It assumed 0.46 ns for the partition's
clock to Q and port buffer at 10 fF, and 2.40 ns for the top, which it took
to be a ``sg13g2_buf_8`` driving at most 1.1 mm of wire and 1.2 ns of merge
logic. It also kept 0.5 ns for skew without subtracting it. Flat timing
finds less for two reasons.

* The estimate did not cover the paths to and from the slot's scan ports,
  where the top's constraints keep 3.0 ns outside the slot. The crossing
  takes up to 1.32 ns of the top's remaining 1.5 ns
  (``u_part3/scan_in[1]``).
* The top leaves the partition's port buffers to drive its wire. In flat
  timing the output buffers drive up to 308 fF (``u_part1/scan_out[2]``),
  and up to 215 fF among the data outputs (``u_part3/res_i[0]``), against
  the estimate's 10 fF. The partition's constraints now load each group
  with the top's wire, at most 269.4 fF on ``scan_out*``, which is still
  below the 308 fF that the check finds on ``u_part1/scan_out[2]``.
