Four-state simulation of the final netlists
===========================================

``make xcheck-netlist`` on the closure netlists of 4e80a98 failed. Every
control output was known after reset, but every soft word was unknown::

    xcheck: 5022.4 ns soft_data while soft_valid is Xxxx
    xcheck: soft word 0 is Xxxx, expected 3def
    xcheck: 7763.6 ns 116 soft words taken, 116 differ from the model
    xcheck: 1047 clk and 191 reg_clk cycles sampled, 138 unknown control values
    XCHECK FAIL 138 unknown, 1 other failures

Every input of ``u_trellis`` was known, and its ``sv_data`` was unknown while
``sv_valid`` was high. The same check passed on the RTL, and sign-off's
two-state gate simulations of the same netlists passed.

Cause
-----

The unknown comes from the 128 feedback-sum registers
(``state[s].u_feedback.partial_feedback``), which had no reset. They are
loaded only at a metric cycle, and the first seed load of a half comes before
the first of those. The seed load writes each state's feedback register with
the seed, and the RTL masks the feedback sum there with an AND of the known
0 of ``!seed_load``, so the RTL value is exact. In the mapped netlist the
selection joins a net with its own complement. At 3682.8 ns the cone of
``next_state[0].u_acs.state_feedback[25]`` read::

    o21ai_1 _122568_  Y=x   B1=1, A1=x, A2=x
      and2_1  _122530_ (A1) = 1 & _026432_(x)
      nor2b_1 _122536_ (A2) = !_026432_(x) & 1
      _026432_ = nand2b_1 _122528_ <- state[1].u_feedback.partial_feedback[25] (x)

``A1 | A2`` is ``s | !s``, which is 1 for either value of ``s``, so ``Y`` is
really 0, as in the RTL. The gate models cannot resolve it. Three feedback
bits went unknown at the first seed load, and within one stage every error,
candidate, path metric and soft difference had followed.

Holding the 128 registers at 0, at 1 or at random values until their first
load, in the netlist simulation, each gave ``XCHECK PASS`` with all 116 words
equal to the model. Holding the 288 candidate registers instead changed
nothing. The start value is therefore masked, and the failure is a
pessimism of the four-state gate models.

Fix
---

The bench was left as it is, since no rule gives registers without a reset
a start value. The feedback-sum registers now take the partition's
synchronized reset (8241889). They are scan flops whose reset pin was tied
high, so the change removes 128 tie cells and adds 128 loads to the reset
net. The RTL check, the bench and the trace comparison pass on the change.
A synthesized partition netlist with the reset, simulated with the top's
closure netlist, gave ``xcheck: PASS`` with no unknown value and no soft word
different from the model. The result on the final netlists of both levels is
in the run table.
