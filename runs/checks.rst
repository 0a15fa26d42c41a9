Project checks seen failing
===========================

Every check that the project writes was run once on a bad input, to show that
it can fail. The bad inputs were made in scratch copies outside the
repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it reported
   * - ``model/test_model.py``
     - ``rnd`` without its rounding offset; the erased burst's bit 15 on the
       first word; the soft difference's sign swapped; the model reversing the
       left taps; a path-metric modulus of ``2^17``; ties rounded toward zero;
       one hex digit edited in ``n4/mixed/soft_s1.hex``
     - the operator check, the erased check, every sign check (696 misses a
       half), the reversed-taps check, the modulo check (2,688 to 4,395
       mismatches), the rounding check (19 to 29 faults) and the staleness
       check failed, each with exit 1
   * - testbench (tb/)
     - a corrupted expected word; a short ``bursts.hex``; a misplaced bit 15;
       a missing ``info.txt``; ``+rev=eco`` on the base RTL; 30 faults at the
       ports injected through a wrapper around a copy of the RTL
     - BENCH FAIL at the first mismatch in every case, including a throughput
       of 468 cycles a burst and a latency of 1,119 cycles
   * - ``tests/trace/compare.py``
     - ``soft_data[7]`` inverted; one extra cycle inside the partition;
       ``burst_ready`` one cycle late; a rounding soft-value quantizer
     - the first differing cycle and port (510, 510, 31 and 512), exit 1
   * - ``flow/check_constraints.tcl``
     - an SDC with an unknown port and a deleted reset delay
     - ``port 'tbl_wex' not found`` and ``1 input port missing
       set_input_delay: rst_sync_n``, and the floorplan stage stopped
   * - ``flow/check_grid.tcl``
     - the top's grid with macros off the manufacturing grid
     - PSM-0069, an unconnected supply, and the grid stage stopped
   * - ``flow/check_floorplan.py``
     - a partition with ``sv_data[3]`` moved to the north edge; a top with
       ``raw_1`` turned R180 and ``soft_0`` moved
     - FAIL on the pin side, and five FAILs on orientation, core, flush edge
       and a pin edge 44.5 um from a macro
   * - ``tests/ties/check_ties.py`` (``make ties``)
     - a copy of the top's detailed placement of release 1.0.1 with its tie
       cells shared, in which one flop's ``RESET_B`` was moved from its own
       tie cell onto a tie cell that already held 8 pins, about 1.5 mm away
     - ``drives 9 pins, more than 8``, ``reaches ... at 1499.8 um, more than
       100`` and ``drives nothing`` for the tie cell left behind, FAIL with
       exit 1. With the ceiling of the exception for ``u_soft.winner_q[13]``
       lowered to 120.0 um in a copy of the check, the partition's final
       database failed with ``at 123.5 um, more than its exception's 120.0``
   * - flat timing's clock slew item (``tests/flat/flat_timing.tcl``)
     - the slow views' record of the slew at the partition's tree root edited
       from 0.095 to 0.080 ns, against the top of release 1.0.1
     - ``partition clock pin slew 0.061 ns, setting 0.046 ns ... missed`` and
       ``flat: FAIL func slow``, where the same run on the written record
       gave 0.046 ns and PASS
