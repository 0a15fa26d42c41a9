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
       exit 1
   * - ``tests/ties/check_ties.py``, pass-through
     - a copy of the partition's first placed database with spares
       (``3_place.odb``, 50 clusters), in which the spare buffer
       ``spare_c05_buf`` got a load on its output, the input of a new buffer
     - ``tie_spare_c05_low1 holds spare_c05_buf/A, which hands the constant
       on to 1 load`` and FAIL with exit 1. The same database unchanged
       passed, where the check of release 1.1 gave 150 faults on its open
       spare inverters and buffers
   * - ``tests/ties/check_ties.py --base``, a revision made by a
       metal-only change
     - a copy of the partition's final database of 6ef8763 in which the
       loads of the tie cell ``u_residual.residual\[175\]$_DFF_P__1349``
       were moved onto a tie net of the same value 50.5 um away, as a
       metal-only change frees a tie cell; and a second copy with that tie
       cell shifted by one site and its loads kept
     - without ``--base``, ``drives nothing`` and FAIL with exit 1; with the
       final database as its base, ``1 tie cell left without a load where
       the base has it`` and PASS; with the shifted copy as its base,
       ``drives nothing`` and FAIL with exit 1. The final database alone
       passed as before
   * - ``flow/check_floorplan.py``, spare flops
     - a copy of the partition's first globally placed database with spares
       (``3_3_place_gp.odb``), with the spare flop ``spare_c05_flop`` renamed
       ``reserve_flop``
     - ``FAIL  every scan flop is on a chain (3743 of 3744, first missing
       reserve_flop)``, exit 1. The same database unchanged passed with ``50
       spare flops left out of the scan items``, and the check of release 1.1
       failed it at 3743 of 3793 (``first missing spare_c26_flop``)
   * - ``tests/spares/check_spares.py`` (``make spares``)
     - copies of the final databases of release 1.1 with spare clusters and a
       matching record added (top 117 clusters, partition and ECO partition 65
       each), spoiled one way in each copy of the partition: a spare moved by
       0.96 um, turned from MX to MY, swapped for ``sg13g2_nand2_1``, set
       PLACED, its dont_touch cleared, its output loaded, removed, a mux
       select moved onto a flop's output, a ``RESET_B`` tied low, a flop clock
       on a tie net, a diode connected, a spare left out of the record, one
       cell moved 20 um farther out, five clusters removed; a missing record,
       a record of its header alone, a record line with x of 12.5; the
       database of release 1.1 without spares
     - one fault for each single spoil, FAIL with exit 1: ``moved from (65.28,
       721.98) to (66.24, 721.98) um``, ``turned from MX to MY``, ``is
       sg13g2_nand2_1, recorded as sg13g2_nand2_2``, ``is PLACED, not FIRM``,
       ``lost dont_touch``, ``spare_c05_nand2/Y drives 1 load``, ``is
       missing``, ``spare_c05_mux/S is driven by cell bank_q$_DFF_P_
       (sg13g2_sdfrbpq_1), not a tie cell``, ``is tied low, not high``, ``CLK
       is driven by tie low, not a clock buffer or port``, ``spare_c05_diode1/A
       is connected to tie_spare_c05_low1``, ``is not in the record`` and
       ``input3659 (sg13g2_buf_1) lies 159.3 um from the nearest cluster``.
       The five missing clusters left 1,491 cells beyond the reach, the
       farthest at 257.0 um. The records gave ``could not be measured``
       (``missing record``, ``lists no spare``, ``no place in database
       units``), and the database without spares ``the database holds no
       spare`` among 846 faults. The unspoiled copies passed, farthest
       129.2 um (top) and 139.3 um (both partitions)
   * - flat timing's clock slew item (``tests/flat/flat_timing.tcl``)
     - the slow views' record of the slew at the partition's tree root edited
       from 0.095 to 0.080 ns, against the top of release 1.0.1
     - ``partition clock pin slew 0.061 ns, setting 0.046 ns ... missed`` and
       ``flat: FAIL func slow``, where the same run on the written record
       gave 0.046 ns and PASS
   * - testbench, release 1.3 (``+rev=base13``, ``+rev=eco13``)
     - 10 faults in each 1.3 revision's patched RTL, planted by the sign-off
       configurations' [[fault]] entries (tests/cases/faults13): the stall
       flag from a moved pointer, the clear from bit 2, a reset value of 1,
       clear over set, the bit set a cycle late, the bit read in STATUS bit 4,
       no clear by ``rst_n``, the flag left open, the bit set from
       ``soft_ready``, the versions swapped; and, in a scratch copy,
       ``reg_rst_n`` clearing the bit
     - every fault failed the bench: the ``+test=soft_stall`` run caught all
       of them, and 1 to 12 other runs caught each as well (``reg_rst_n
       alone: ... 00000001, expected 00000009`` for the scratch fault). The
       faults check gave 10 of 10 for each revision
   * - ``tests/trace/compare.py --revision base13``
     - the design version leaking into the CONFIG read
     - ``TRACE FAIL`` at cycle 116, ``reg_rdata`` 0000020a against 0000000a
   * - ``flow/check_floorplan.py`` on a final database
     - a copy of the 1.2 top with ``spare_c47_flop/D`` on a functional net and
       the flop left off every chain; the stitched copy with the 1.2 chains
       file; empty and missing chains files
     - ``FAIL every scan enable is on scan_en (1920 of 1921, first off
       spare_c47_flop)``, ``FAIL every scan flop is on a chain``, ``FAIL chain
       7 is 702 flops on clk, as the chains file gives (701 on clk)`` and
       ``FAIL chains file is readable``
   * - ``tests/spares/check_spares.py --used``
     - a copy with one more spare connected than eco/spare_use.csv lists, and
       the 1.2 top against a list that uses ``spare_c47_flop``
     - ``spare_c47_nand2 is in use, but the change list does not give it for
       base13`` and ``spare_c47_flop is listed for base13 (...) but left
       unused``, each FAIL
   * - hand-off guard (``flow/signed_input.py``)
     - a copy of a sign-off report whose own odb digest differs while its
       [frozen] start is the 1.2 top's database, which the old search of the
       whole report passed
     - ``6_final.odb (6078bdb43391103f) is not the odb that the sign-off ...
       judged``, exit 1
   * - ``tests/antenna/boundary.py``
     - a missing report, a truncated one, one without a marker list, an
       Ant.i marker without a ratio, a ratio of 477.2
     - a failure in each case. A ratio of 212.3 is printed as standing and
       passes, and a report with no marker prints ``no gate over 200 in the
       deck's report``
   * - ``tests/scan/shift.py`` on the final netlists
     - the 1.2 netlists with chain 7 given as 702 flops; the unstitched 1.3
       copy with the 702 file
     - ``chain 7 ... after 701: FAIL`` and a failed shift of chain 7
   * - ``tests/release/same_layout.py`` (``make release12-layout``)
     - one digest of runs/release12_layout.txt edited; the 1.3 top database
       given as the 1.2 one; three files left out
     - ``FAIL differs edge_eq.odb`` and ``FAIL trellis_core_eco.gds is
       recorded but was not given``, exit 1
   * - ``flow/metal/check_change.tcl``
     - the rounding revision's first routed database, whose four Metal2
       spacing faults against held neighbours the scratch session had not
       seen
     - ``check: 4 violations`` at the same four places as sign-off's routing
       check, and the four held nets released for the next round
