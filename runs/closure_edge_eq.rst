Top timing repair after routing
===============================

The top with the clock trunk (4f72d53: west feed in three, one clock leaf per
SRAM, 40% slew margin in the global-route repair) routed with 0 violations.
Sign-off of its routed database, without DRC, failed three checks::

    FAIL  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 7 pins over; worst u_raw_0.u_macro/A_ADDR[2] 0.7356 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_raw_1.u_macro/A_DOUT[37] 68.01 fF (at most 64)
    FAIL  slack        33 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.50584 ns, u_whitener.digit[34]$_DFF_P_/Q to u_whitener.real_sum[10]$_DFF_P_/D
        fail hold/func/fast_1p32V_m40C: -0.025324 ns, u_whitener.stage[5]$_DFFE_PN0P_/Q to u_raw_3.u_macro/A_ADDR[5]
    PASS  clocks       16 of 16 items passed

The clock arrival at the port registers passed, which the first routed top
(one west feed) had missed by 7 ps (0.507 ns against 0.5 ns).

The slew misses are SRAM inputs at the end of nets of about 500 um, which the
global-route repair judges by the slew at the driver. The setup miss is in the
whitening unit's multiply-add, whose path crosses three nets of 220 to 335 fF
(about 1 mm each) between the band west of the partition and the channels
between the raw-burst macros.

Fix
---

The partition's scripted repair of the routed database became a rule for any
level (2adcb6a). Before the timing repair it now gives each pin within 5% of
its slew or capacitance limit, on the extraction scaled as sign-off scales it,
a buffer of its own beside it, since ``repair_design`` reads no extracted
wires. The flow's detailed route then runs again on every net.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair's own setup (ns)
     - Sign-off setup, slow (ns)
     - Sign-off hold, fast (ns)
     - Electrical
   * - routed, before repair
     - -0.51
     - -0.506
     - -0.025
     - 8 pins over
   * - one round, margin 0.05 ns, pins over their limit only
     - +0.020
     - -0.198 (12 endpoints)
     - +0.023
     - 2 pins over, by 0.2% and 0.05%
   * - second round on that, margin 0.25 ns, pins within 5%
     - +0.249
     - -0.163 (8 endpoints)
     - +0.031
     - pass
   * - one round, margin 0.25 ns, only the touched nets routed again
     - +0.169
     - -0.259 (10 endpoints)
     - +0.030
     - 2 pins over
   * - two rounds from the routed top, margin 0.25 ns, pins within 5%
       (the rule in flow.mk, 4e80a98)
     - -0.08 after round 1, +0.247 in round 2
     - -0.111 (5 endpoints, -0.38 ns in all)
     - +0.036
     - pass

The repair times its resized cells on the old wires, and every round loses
0.2 to 0.4 ns of it once the whitening unit's long nets are routed again.
Routing only the touched nets did not help, so the difference lies in the
nets that the repair changed. The remaining paths need those nets shorter,
which is a placement fix (the multiply-add kept in one place) rather than a
repair.

The sign-off run of the first round passed DRC (2,008 s), LVS, routing, IR
drop, power, clocks and the check of levels, and failed slack, electrical and
record (no row of the top in runs/signoff.csv yet).

Sign-off of the rule's result (``make signoff-edge_eq`` on 4e80a98, recorded
in runs/signoff.csv)::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.11126 ns (at least 0), u_whitener.digit[28]$_DFF_P_/Q to u_whitener.real_sum[10]$_DFF_P_/D; 5 of 4456 endpoints miss, by 0.3795 ns in all [open: ...]
    PASS  clocks       16 of 16 items passed
    PASS  lvs          14 of 14 items passed, 527 s
    PASS  drc          3 of 3 items passed, 2025 s
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN edge_eq (not signed off): 29 passed; open: slack

Hold is +0.036 ns (fast), static IR drop 0.24% (2.9 mV), power 61.9 mW on the
workload with the partition's 23.9 mW, port skew 0.088 ns. The setup miss
stands in signoff/pending. Flat timing of both final netlists gives the same
-0.111 ns in func at the slow corner and passes every other corner and mode.

A first attempt to sign off both levels side by side failed the top's LVS
(``nothing shows that this macro is clean``), because the partition's run
empties its folder at its start. The levels now run one after the other.

Multiply-add retimed
--------------------

The five failing endpoints were all in the whitening unit's multiply-add
(``digit`` and ``multiplicand`` to ``real_sum``), and the worst path was
6.2 ns of cells and wire after the clock-to-output. The next stage, which
adds the sum and carry rows and saturates, had 0.66 ns to spare
(``u_whitener.real_carry[3]`` to ``result_real[1]``). The tree's last 3:2
level moved into that stage (8241889), so the multiply-add registers three
rows. No port changes in any cycle: the trace comparison passes.

The top was built again on that RTL, with the partition of 4e80a98, at 8
threads. Global route's repair started at -0.815 ns (its estimate) and ended
at -0.095 ns. The routed top then read +0.015 ns in the flow's own timing on
its extraction, and the two rounds of repair ended at +0.256 and +0.242 ns.
Sign-off of that closure database (``signoff run signoff/edge_eq.toml --only
slack,electrical,clocks``)::

    PASS  electrical   19 of 19 items passed, 31 s
    FAIL  slack        36 of 37 items passed, 31 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    PASS  clocks       16 of 16 items passed, 61 s
    figures: period_ns=7.3 setup_slack_ns=0.15085 hold_slack_ns=0.027997

.. list-table::
   :header-rows: 1

   * - Top
     - Sign-off setup, slow (ns)
     - Sign-off hold, fast (ns)
   * - 4e80a98, two rounds of repair
     - -0.111 (5 endpoints)
     - +0.036
   * - 8241889 with the partition of 4e80a98, two rounds of repair
     - +0.151
     - +0.028

The pending row of the setup miss is removed.
