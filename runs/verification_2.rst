Reset runs and the partition boundary
=====================================

Two gaps in the testbench were closed: resets were asserted at only one
offset of one AXI write, and nothing checked the partition's outputs in
cycles that the top ignores.

Reset runs
----------

The testbench now has five reset runs (``reset_core``, ``reset_axi``,
``reset_both``, ``reset_access``, ``reset_window``), each at the minimum
reset length of 8 ``clk`` cycles and from a random start under its own seed
(3, 5, 7, 11 and 13). The cases are listed in the Birch-SAU implementation
plan, section Reset runs.

The first run of ``reset_window`` failed four times, in Verilator and in the
simulator alike::

  ERROR axi_rst_n 2 clk cycles into a read (response held 0, master unaware):
    a response (bvalid 0, rvalid 1 with 0x0003c5a7) to an access taken after the reset fell
  ERROR rst_n 2 clk cycles into a read (response held 0, master unaware):
    a response (bvalid 0, rvalid 1 with 0x00000000) to an access taken after the reset fell

The read's address transfers at the first ``axi_clk`` edge after the reset
falls, and the response at the second, the edge at which the AXI domain's
reset asserts. The interface had promised no response to such an access.
No slave that registers its response can keep that promise, since it learns
of the reset only at that edge through its synchroniser, so the interface
was corrected (Birch-SAU interface, section Resets) and the run's monitor
now checks that no response follows the asserting edge. The corrected
monitor was not seen to fire on a planted fault of its own: a copy of the
RTL whose ``s_axi_rvalid`` ignores the reset failed ``reset_window`` on the
bench's check of outputs in reset instead. The finding is row L1 of the
Birch-SAU design review.

Two faults planted in copies of the RTL were caught by the new runs and not
by the earlier ones: ``STATUS.TILE_DONE`` cleared by the AXI domain's reset
(``reset_axi``, ``reset_access``), and the pulse decoder keeping its record
state through ``rst_n`` (the record-cut case of ``reset_core``).

All twelve runs pass in sign-off's bench check (16 of 16 items) and in the
simulator. Line and branch coverage stay at 100% (836 lines, 358 branches)
on the bench as it stood before the correction, without ``reset_window``;
the whole sign-off runs give the figures on the final bench.

Partition boundary
------------------

The interface now states what every partition output holds between
transfers (section Outputs between transfers), and
``tb/part_boundary_checker.sv`` asserts it at every ``u_partN``. Sign-off's
design check refuses it (``bench/inside``: the bench reaches inside the
design), so it runs in ``make check-boundary`` and ``make bench``, not in
sign-off's bench.

With the checker in the bench, on a copy of the project outside the
repository, sign-off's mutant check caught all 30 general mutants and 18 of
20 in control logic of the partition, against 16 of 20 before: part 96 by
``pulse_errors`` (``rd_data`` changed without ``rd_valid``) and part 106 by
``reset_core`` (``rd_valid`` high while ``rst_n`` is low). In sign-off's own
runs, which cannot hold the checker, both still survive, so seven survivors
remain listed (top 10, 97, 108; partition 96, 106, 107, 109).
