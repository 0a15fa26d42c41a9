Partition timing repair on the routed database
==============================================

The routed partition of f22dfae missed setup at the slow corner by 0.140 ns at
8 loop endpoints (cycle 3, ``u_branch.candidate`` to
``u_acs.state_feedback``). The path showed weak drivers on long wires: the
launching ``sdfrbpq_1`` drove 85 fF at a 0.55 ns slew, an ``inv_1`` seven
loads in 0.56 ns, an ``xor2_1`` four loads in 0.66 ns, and the last
``nand4_1`` its 36 fF wire in 0.66 ns. The flow's last repair ran at global
route, on estimated wires.

Correlation
-----------

The flow's own extraction read the same database at +0.21 ns, sign-off at
-0.14 ns. Both use the same extraction. Sign-off's slow corner scales the
capacitance by 1.12 (``*C_UNIT 1.12 PF`` in its slow SPEF, 0.88 at the fast
corner) and keeps the resistance. Read with that scaling, the flow's SPEF gave
-0.14 ns, equal to sign-off. The repair stage therefore reads each corner's
copy of the flow's SPEF with its capacitance unit scaled.

First attempt: only the touched nets routed again
-------------------------------------------------

``flow/timing_eco.tcl`` (``make trellis_core-closure``) resized 10 cells up,
swapped one pair of pins and added one hold buffer::

    [INFO RSZ-0051] Resized 10 instances: 10 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 1 instances.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 40 cells changed or moved, 51 nets touched, 13 wires destroyed
    [INFO DRT-0199]   Number of violations = 0.
    eco: after repair and routing
    worst slack max 0.05
    worst slack min 0.04

Sign-off (``signoff run signoff/trellis_core.toml --record``) then passed
setup at +0.053 ns and hold at +0.033 ns, but failed routing and DRC::

    FAIL  routing      5 of 9 items passed
            fail rules/Min_Area/Metal2: 8574 ...
            fail rules/Min_Area/Metal3: 969 ...
            fail rules/Min_Area/Metal4: 132 ...
    FAIL  drc          3 of 7 items passed
            fail rule/M2.d: 45296 of 'Min. Metal2 area (µm²) = 0.144' ...

The detailed router writes back every net that it finds routed, and those
that it only read lose their minimum-area patches. Net ``_000606_``, which
the repair did not touch, had in the routed DEF::

      NEW Metal2 ( 124800 1056720 ) RECT ( -100 -570 100 0 )  ;

and no such line after the repair. The routed database had 89,847 patches,
the repaired one none.

Fix: every signal net's wires are destroyed after the repair and the whole
partition is routed again from the global routes, which the router then
writes with its patches.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Routing and DRC
   * - routed, f22dfae
     - -0.140
     - +0.010
     - pass
   * - repaired, touched nets routed again
     - +0.053
     - +0.033
     - fail: minimum area on Metal2 to Metal4
   * - repaired, every net routed again
     - see runs/README.rst
     - 
     - 
