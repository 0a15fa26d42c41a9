Fomalhaut-EQ specification
==========================

Fomalhaut-EQ is a two-antenna EDGE uplink equalizer for IHP SG13G2. It takes
whole bursts from the front-end burst store and the matching channel estimates
from the channel estimator, whitens both antennas with the burst's 2x2 spatial
matrix, runs a reduced-state sequence estimator over each half-burst outward
from the midamble, and sends three 5-bit max-log soft values per data symbol to
the channel decoder. The main clock ``clk`` runs at 137 MHz (7.30 ns). The block
sustains one burst every 400 cycles, which serves 180 carriers on all eight
timeslots.

This document is the plan of record. The port and register behaviour that a
testbench checks is given in the interface specification (*Fomalhaut-EQ
interface*). Every number that verification needs is stated once, here or
there. The Python reference model in ``model/`` implements this document bit
for bit.

Levels
------

The design has two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - top
     - ``edge_eq``
     - link receivers, raw burst store, estimate queue, whitening unit, burst
       sequencer, soft-value buffers and transmitter, register port, all 12
       SRAM macros, one instance ``u_trellis`` of the partition
   * - hardened partition
     - ``trellis_core``
     - tap tables, feedback sums, branch metrics, path metrics and
       compare-select, survivor histories, soft-value formation

Every data and control signal that crosses the partition boundary is
registered on both sides. The exceptions are ``clk``, the synchronized reset
``rst_sync_n``, ``scan_en`` and ``test_mode``, which the partition takes
directly.

Burst structure
---------------

An EDGE normal burst is 156 symbols long and the front end delivers one
derotated sample per symbol. Symbol positions are:

.. list-table::
   :header-rows: 1

   * - Positions
     - Content
   * - 0 to 2
     - tail symbols
   * - 3 to 60
     - left data symbols (58)
   * - 61 to 86
     - training sequence (26)
   * - 87 to 144
     - right data symbols (58)
   * - 145 to 147
     - tail symbols
   * - 148 to 155
     - guard period

A symbol is an 8PSK phase index ``p`` from 0 to 7, with the complex value
``exp(j*pi*p/4)`` after derotation. The modulator's Gray mapping of the three
bits ``(d0, d1, d2)`` of a symbol is:

.. list-table::
   :header-rows: 1

   * - p
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - d0 d1 d2
     - 1 1 1
     - 0 1 1
     - 0 1 0
     - 0 0 0
     - 0 0 1
     - 1 0 1
     - 1 0 0
     - 1 1 0

The equalizer produces soft values for the 116 data symbols only. Soft values
are formed at the stage that decides a symbol (see `Soft values`_), so the tail
symbols would change no output. No trellis stage is run for them.

Half-bursts and phase shaping
-----------------------------

The trellis runs each half outward from the midamble. The left half decides
symbols 60 down to 3 (58 stages), and the right half decides symbols 87 up to
144 (58 stages). At the stage that decides symbol ``m``:

* left half: the sample is ``y[m+4]`` and its model is
  ``sum_i hL[i] * a[m+i]`` for ``i`` = 0 to 4, so samples 64 down to 7 are used;
* right half: the sample is ``y[m]`` and its model is
  ``sum_i hR[i] * a[m-i]``, so samples 87 up to 144 are used.

In both halves tap 0 multiplies the symbol being decided and taps 1 to 4
multiply the four symbols decided before it in processing order. A symbol's
soft values come only from tap 0, so each half needs a strong tap 0. The front
end phase-shapes the samples of each half with a prefilter of its own, common
to both antennas, so that
the newest symbol's tap dominates in that half's processing order, and the
channel estimator sends the resulting taps of each half separately. For a
single-path channel with no prefilter needed, for example, the front end delays
the left half's samples by four symbols, and both halves then have
``h = (1, 0, 0, 0, 0)``. Samples 0 to 6, 65 to 86 and 145 to 155 are stored but
not used.

The four training symbols next to each half seed its survivors. The left half
starts from ``a[61]`` to ``a[64]`` and the right half from ``a[86]`` down to
``a[83]``. The estimate header carries them (see `Sample and estimate formats`_).

Sample and estimate formats
---------------------------

``burst_data`` is {antenna 1 Q, antenna 1 I, antenna 0 Q, antenna 0 I}, 12-bit
two's complement each, in units of one sample LSB. The front end scales the
samples to an RMS level near 512 LSB.

An estimate is 13 words of 64 bits, with ``est_last`` on the 13th.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - header: left seeds in bits 11:0 (``a[61]`` in 2:0, ``a[62]`` in 5:3,
       ``a[63]`` in 8:6, ``a[64]`` in 11:9), right seeds in bits 23:12
       (``a[86]`` in 14:12, ``a[85]`` in 17:15, ``a[84]`` in 20:18, ``a[83]``
       in 23:21); bits 63:24 are reserved and ignored
   * - 1 to 5
     - left-half taps ``hL[0]`` to ``hL[4]``
   * - 6 to 10
     - right-half taps ``hR[0]`` to ``hR[4]``
   * - 11
     - whitening row 0: {W01 Q, W01 I, W00 Q, W00 I}
   * - 12
     - whitening row 1: {W11 Q, W11 I, W10 Q, W10 I}

A tap word is {antenna 1 Q, antenna 1 I, antenna 0 Q, antenna 0 I}, each 16-bit
two's complement with 3 fractional bits (units of 1/8 LSB). ``Wab`` weights
antenna ``b``'s sample in whitened antenna ``a``. Each is 16-bit two's
complement with 14 fractional bits.

Arithmetic conventions
----------------------

The datapath is defined by the following operators on integers. The model and
the RTL use exactly these.

* ``rnd(x, k)``: ``floor((x + 2^(k-1)) / 2^k)``, that is round half up.
* ``rnda(x, k)``: ``(x + 2^(k-1) - [x < 0]) >> k`` for ``k`` of 1 or more, and
  ``x`` for ``k`` = 0, that is round to nearest with ties away from zero
  (``[x < 0]`` is 1 for a negative ``x`` and 0 otherwise).
* ``sat(x, w)``: clamp to ``[-2^(w-1), 2^(w-1) - 1]``.
* ``ssat(x, w)``: clamp to ``[-(2^(w-1) - 1), 2^(w-1) - 1]`` (symmetric, so
  that negation never overflows).
* ``x >> k`` on a signed value is an arithmetic shift (floor).
* ``mod(x)``: the value modulo ``2^18``, used for path metrics.
* ``smod(x)``: ``mod(x)`` read as an 18-bit two's complement number.

Whitening
---------

For every used sample ``n`` and whitened antenna ``a``, with complex products:

``acc = Wa0 * y0[n] + Wa1 * y1[n]`` (real and imaginary parts, each at most
30 bits)

``z_a[n] = sat(rnd(acc, 13), 14)``

``z`` is in units of 1/2 LSB. For each half, with ``h0[i]`` and ``h1[i]`` the
half's taps of antennas 0 and 1 (``hL`` or ``hR``), for tap ``i`` and whitened
antenna ``a``:

``acc = Wa0 * h0[i] + Wa1 * h1[i]`` (each part at most 34 bits)

``g = sat(rnd(acc, 14), 18)`` in units of 1/8 LSB

``T[a][i][0] = ssat(rnd(g, 2), 14)``

``T[a][i][1]``: real part ``ssat(rnd((gI - gQ) * 23170, 17), 14)``, imaginary
part ``ssat(rnd((gI + gQ) * 23170, 17), 14)``

``T`` is in units of 1/2 LSB, and 23170 is ``round(2^15 / sqrt(2))``. Both
parts of each table entry use 14 bits. The other six rotations are formed at
use: for ``x = 2q + r`` with ``r`` in {0, 1}, ``T[a][i][x] = j^q * T[a][i][r]``,
where multiplying ``(I, Q)`` by ``j`` gives ``(-Q, I)``.

Trellis
-------

``NUM_STATES`` (``N``) is 2, 4 or 8. A state is the subset ``p mod N`` of the
symbol decided at the previous stage. Each state ``s`` keeps a path metric
``pm[s]`` (18 bits, modulo ``2^18``) and a survivor of four symbols
``u1[s]`` to ``u4[s]``, where ``u1`` is the symbol decided one stage earlier.

First stage of a half
  ``pm[s] = 0`` for every state, and every survivor holds the seeds: ``u1`` to
  ``u4`` are ``a[61]`` to ``a[64]`` on the left and ``a[86]`` to ``a[83]`` on
  the right. At this stage a state's index is not the subset of its ``u1``.
  Every state gives the same candidates, and the ties go to state 0, so the
  subset is never derived from ``u1``.

Feedback sum, for state ``s`` and antenna ``a``
  ``f[a][s] = sum_{i=1..4} T[a][i][u_i[s]]`` (complex, 16 bits each part)

Error, for branch ``(s, p)`` and antenna ``a``
  ``e = z_a - f[a][s] - T[a][0][p]`` (17 bits each part)

  ``c = ssat(e >> 3, 8)``, each part clipped to [-127, 127]. The clip is
  symmetric so that the branch metric stays below 64517 and the spread of the
  candidates below ``2^17``.

Branch metric
  ``bm[s][p] = cI0^2 + cQ0^2 + cI1^2 + cQ1^2`` (at most 64516, 16 bits)

Candidate
  ``cand[s][p] = mod(pm[s] + bm[s][p])``. It leads to the next state
  ``p mod N``.

Order of candidates
  For next state ``t``, the candidates are indexed
  ``j = s * (8/N) + k`` with ``p = t + k*N``, for ``s`` = 0 to N-1 and ``k`` = 0
  to 8/N - 1. Candidate ``i`` is less than candidate ``j`` when
  ``smod(cand_i - cand_j) < 0``.

Compare-select
  The selected candidate is the least. Among equal candidates the lowest index
  wins. The new state ``t`` takes ``pm'[t] = cand_sel`` and the survivor
  ``(p_sel, u1[s_sel], u2[s_sel], u3[s_sel])``.

Metric spread
  After any stage, every path metric lies within 64516 of the least, because
  every state reaches every next state in one stage. Two candidates then differ
  by less than ``2^17``, so the modulo comparison is exact.

Soft values
-----------

Soft values are formed at every stage from that stage's candidates, before the
selection. With ``S`` the value of ``SOFT_SHIFT`` for the burst:

``M[p] = min_s cand[s][p]`` (modulo order as above)

For bit ``b`` of 0 to 2: ``m1`` is the least ``M[p]`` over symbols whose bit
``b`` is 1, and ``m0`` over those whose bit is 0.

``diff = smod(m1 - m0)``

Base revision: ``v = diff >> S`` (truncation toward minus infinity)

``soft_b = sat(v, 5)``, that is clamped to [-16, 15]

A positive soft value favours bit 0. At the nominal sample level a clear
decision gives a difference near 10,000, so a ``SOFT_SHIFT`` near 10 uses the
5-bit range, and small shifts saturate most values. ``soft_data[4:0]`` holds ``soft_0``,
``[9:5]`` holds ``soft_1`` and ``[14:10]`` holds ``soft_2``.

ECO revision (soft-value rounding)
  ``v = rnda(diff, S)``, that is ``diff / 2^S`` rounded to the nearest
  integer with ties away from zero, then clamped as above. For ``S`` = 0,
  ``v = diff``. Note that ``rnd`` would round a negative tie toward zero
  (``diff`` = -3 at ``S`` = 1 gives -1, where the ECO gives -2). Nothing else
  changes.

Order of soft values
  A burst gives 116 words. Word ``w`` for ``w`` = 0 to 57 is symbol ``w + 3``
  (left half, in time order), and word ``58 + k`` is symbol ``87 + k``. Bit 15
  is 1 on word 115 only. The trellis produces the left half in reverse order, so
  the soft-value buffer writes left-half stage ``k`` (symbol ``60 - k``) to
  address ``57 - k`` and right-half stage ``k`` to address ``58 + k``.

Units and data flow
-------------------

Burst receiver (``burst_rx``)
  Registers the link at its pins, writes each frame into a free raw macro
  (``u_raw_0`` to ``u_raw_3``, address = sample position) and checks its length.
  A frame ends at the word with ``burst_last``. It is good when that word is the
  156th. Words beyond the 156th are accepted and discarded. The length is
  judged in the cycle after the last word is taken, while that word is in the
  pin register, so a word that waits there for a free slot does not delay the
  status bit. Ready handling is in the interface specification.

Estimate receiver (``est_rx``)
  Writes each 13-word frame into one of eight 16-word slots of the estimate
  queue. Slot ``q`` lives in ``u_estq_(q/4)`` at addresses ``16*(q mod 4)`` to
  ``16*(q mod 4) + 12``. Framing follows the burst receiver's rule with a length
  of 13.

Pairing
  Frames pair in order of arrival: the k-th burst frame since reset with the
  k-th estimate frame. A pair in which either frame is bad is erased. The
  sticky status bit of the bad link is set two cycles after the bad frame's
  last word is taken, and the soft-value link carries an erased burst in the
  pair's place in the burst order: 116 words with every soft value 0 and bit
  15 on the last. The erased pair keeps its raw and queue slots until its
  last word is taken, and the transmitter frees them in the cycle after it
  sees that transfer, so the number of erased bursts owed to the decoder is
  bounded by the slots. The decoder can therefore count bursts on the
  soft-value link and keep every later burst on its carrier and timeslot.

Whitening unit (``whitener``)
  For each good pair in order, it computes the left and right tap tables and
  whitens the 116 used samples. It has eight real multipliers, so it produces
  one whitened antenna sample per cycle. A carry-save tree reduces the Booth
  partial products of each sum to three rows in one cycle, and the next cycle
  adds the three rows, rounds and saturates. It writes ``z`` of antenna ``a`` into
  ``u_white_(2*bank + a)``, where ``bank`` is the burst's bank (0 or 1,
  alternating), at address ``k`` for left stage ``k`` and ``58 + k`` for right
  stage ``k``. It loads a table into the partition's bank for that half (bank 0
  for the left half, bank 1 for the right) only when the trellis is not running
  a half on that bank.

Burst sequencer (``burst_seq``)
  Owns every slot, starts the trellis on a burst only when a soft-value buffer is
  free, and issues one stage every three cycles once that stage's whitened
  sample is written. The trellis read of a whitened macro wins over the
  whitening write, and the whitening unit holds one write until the next free
  cycle. It latches ``SOFT_SHIFT`` for each burst when it issues the burst's
  first left-half stage.

  A good pair's raw slot is freed once its last used sample has been read for
  whitening, and its queue slot once its last right-half tap word has been
  read. A table bank counts as running from its half's first stage until that
  half's 58th soft word returns from the partition. When the estimate receiver
  writes the queue macro that the whitening unit wants to read, the write wins
  and the read is made two cycles later.

Trellis engine (``trellis_core``)
  The recursion described above, one stage every three cycles. Its ports are
  listed under `Partition ports`_.

Soft-value transmitter (``soft_tx``)
  Writes each stage's soft word into the burst's soft macro (``u_soft_0`` or
  ``u_soft_1``) and sends bursts in pair order: the left half once it is
  complete, and the right half word by word as it is written. An erased burst
  uses no macro. ``soft_valid`` loads when it is low or ``soft_ready`` is high,
  and the output bank (``soft_data``, ``output_erased`` and the queue read
  pointer) loads under the same condition when the queue holds a word. The
  output bank is clocked through its own gate (``u_soft_tx.u_gate_output``),
  whose enable is that load condition. The unregistered ``soft_ready``
  therefore reaches two places, the enable of ``soft_valid``'s register and
  the enable of that gate. Its timing is given under `Clocking`_.

  The transmitter also gives ``stalled``, which is high in the cycle after a
  stalled cycle (``soft_valid`` at 1 and ``soft_ready`` at 0 at its closing
  edge). It is formed from the transmitter's own registers: the output
  register was valid in the cycle before and is valid now, and its queue read
  pointer has not moved. The output register moves on by at most one queue
  entry a cycle, so the pointer's low bit shows a move. ``stalled`` adds no
  load to ``soft_ready``.

Register port (``reg_port`` on ``reg_clk``, ``reg_file`` on ``clk``)
  The request crosses into ``clk`` through a synchronizer, the access is made
  there, and the acknowledge returns through a synchronizer. The register map
  and the handshake's outcomes are in the interface specification.

Wrappers
  ``sram_256x48``, ``sram_256x32``, ``sram_64x64`` and ``sram_256x16`` each hold
  one macro, tie ``A_DLY`` high and the BIST inputs low, and enable all bits.
  ``clock_gate`` holds ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.
  ``sync_2ff`` is a two-stage synchronizer and ``reset_sync`` releases a reset
  through two stages and is bypassed to the pin in ``test_mode``.
  ``metal_option`` holds the two tie cells of the design version's metal
  option (see `Metal option of the design version`_).

Every macro's read data goes straight into a capture register beside its pins,
with no logic in that cycle, because IHP macros give read data 5.0 to 5.4 ns
after the clock at the slow corner.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_sync_n``
     - in
     - 1
     - the top's synchronized reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls from the pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains 0 to 7 through the partition
   * - ``tbl_we``
     - in
     - 1
     - table write strobe
   * - ``tbl_bank``
     - in
     - 1
     - table bank (0 left, 1 right)
   * - ``tbl_addr``
     - in
     - 5
     - entry ``10*a + 2*i + r`` for antenna ``a``, tap ``i``, rotation ``r``
   * - ``tbl_data``
     - in
     - 28
     - {imaginary, real}, 14 bits each
   * - ``stg_valid``
     - in
     - 1
     - one stage; at least three cycles apart
   * - ``stg_first``
     - in
     - 1
     - first stage of a half: load seeds, clear path metrics
   * - ``stg_bank``
     - in
     - 1
     - table bank of the half
   * - ``stg_seed``
     - in
     - 12
     - ``u1`` in 2:0 to ``u4`` in 11:9, read when ``stg_first``
   * - ``stg_shift``
     - in
     - 4
     - ``SOFT_SHIFT`` of the burst
   * - ``stg_z``
     - in
     - 56
     - {a1 Q, a1 I, a0 Q, a0 I} of ``z``, 14 bits each
   * - ``sv_valid``
     - out
     - 1
     - one soft word, in stage order
   * - ``sv_data``
     - out
     - 15
     - soft values of the stage's symbol

``sv_valid`` follows each ``stg_valid`` at the partition's pins by exactly nine
cycles (``SOFT_LATENCY`` in ``trellis_core``). Stages may also come more than
three cycles apart, with gaps that differ within a half, and the soft words do
not depend on the gaps. ``stg_bank`` and ``stg_shift`` are read with every
stage, and ``stg_bank`` may change only at a first stage. A table write to a
bank may reach the partition's pins from the cycle after the last ``stg_valid``
of the half that uses it, and a half uses every write that reached the pins in
a cycle before its first ``stg_valid``. The partition's datapath needs no
reset, because the first stage of a half loads every path metric and
survivor. The feedback sums of taps 2 to 4 are reset all the same. The first
seed load masks them, but their selection logic rejoins each sum with its own
complement, and a four-state simulation of the netlist would otherwise carry
their unknown start value into every metric.

A reset of the partition (``rst_sync_n`` low) drops every stage in flight.
``sv_valid`` is low from the assertion, no soft word comes for those stages,
and the first stage after the reset must be a first stage. The table banks
have no reset and keep their entries through it, so a half may run after a
reset on a bank that was loaded before. A write is made at the rising edge of
``clk`` after the one that takes ``tbl_we``, and a reset that falls between
these two edges drops the write, so the entry keeps its old value.

Inside the partition a stage takes nine register steps: two ahead of the loop,
the three loop cycles, three soft-value cycles and the output register. On a
first stage the first step copies the half's table bank into a running copy
and compresses the seed feedback from it, so that no bank multiplexer sits in
the loop. The second step forms the sample minus each tap-0 term and, on a
first stage, loads the seed feedback and survivors. The loop keeps the baseline's three cycles but moves work between
them:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registered at the end
   * - 1
     - the state's feedback added to each branch's residual, clip, and the
       least symbol metric of each next state
     - clipped errors ``c`` and path metrics
   * - 2
     - four squares, antenna sum, the path metric added, and the sum of taps
       2 to 4 for the next stage
     - each branch's 18-bit candidate
   * - 3
     - the tap-1 term of the new survivors, all 28 pairwise comparisons of
       the eight candidates of each next state, one-hot select with ties to
       the lowest index
     - survivors, the next feedback and the least candidate of each symbol

Register file interface
-----------------------

``reg_file`` holds the registers on ``clk``. It takes the synchronized request
level and the held address, write enable and write data from ``reg_port``, and
returns a done level and the read data.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``soft_shift[3:0]``
     - out
     - CONFIG.SOFT_SHIFT
   * - ``burst_error``, ``est_error``
     - in
     - one-cycle pulses that set the sticky status bits
   * - ``burst_sent``, ``erased_sent``
     - in
     - one-cycle pulses, one per burst whose last soft word was taken
   * - ``busy``
     - in
     - any frame, pair or burst held in the block
   * - ``stalled``
     - in
     - the cycle after a stalled cycle of the soft-value link, from
       ``soft_tx``

The register file keeps STATUS.SOFT_STALL in one register on ``clk``, reset
by the synchronized ``rst_n`` alone. At the end of each cycle it takes
``(SOFT_STALL and not clear) or stalled``, where clear is a write to STATUS
with bit 3 at 1 in its access cycle. A stall in cycle ``t`` raises
``stalled`` in cycle ``t + 1``, so a read with its access in cycle ``t + 2``
or later sees it. SOFT_STALL came with release 1.3 and is part of the RTL
from release 1.4 on.

The design version in ID bits 15:8 is 0x02 in the truncating revision and
0x03 in the rounding revision of releases 1.3 and 1.4, against 0x01 in both
revisions of release 1.2. It names the function seen at the ports and
registers, which release 1.4 shares with release 1.3, so the two releases read
the same values. Bits 15:9 are constant in the read logic, and bit 8 comes
from the metal option ``u_reg_file.u_design_version`` (see `Metal option of
the design version`_). The outcomes at the ports are in the interface
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.30 ns (137 MHz)
     - everything but the register handshake
   * - ``reg_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - ``reg_port``

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Each is asserted asynchronously and released through ``reset_sync`` in its own
domain. In ``test_mode`` both synchronizers are bypassed to the pin. Each reset
must stay low for at least 200 ns. That covers five ``reg_clk`` periods, so the
other domain's handshake logic sees it and settles, and 27 ``clk`` periods.

A reset of one domain alone affects only that domain's state and the handshake
that crosses to it. The interface specification states every outcome at the
ports.

Modes
-----

``func`` is the functional mode. ``shift`` is scan shift, with ``test_mode``
and ``scan_en`` at 1, both resets held inactive and both clocks at 20 MHz
(50 ns).

DFT
---

Full scan. Chains 0 to 7 are on ``clk`` and pass through the partition's
``scan_in``/``scan_out``; chain 8 is on ``reg_clk``. No chain crosses a clock
domain, and chain lengths within a domain differ by at most 10%. No chain ends
on a synchronizer's first stage. Clock gates are instantiated through
``clock_gate``, in the partition on the tap tables and on the trellis's three
pipeline stages, which load once every three cycles, and in the top on the
banks listed under `Clock gates`_. Every gate takes its test enable from
``scan_en``, so every gated register shifts in ``shift``.

The spare flops (see `Spare cells`_) are outside the chains. Release 1.3 held
SOFT_STALL in the spare flop of ``spare_c47`` and stitched it into chain 7 in
metal. From release 1.4 on, SOFT_STALL is a register of the RTL, and the flow
stitches it by location like any other flop. The ``clk`` chains then hold
5,616 flops in all, 3,743 in the partition and 1,873 in the top, and the
stitcher gives each of the eight ``clk`` chains 702 flops, as the shift
simulation of the 1.4 final netlists of 84e3eca found, and chain 8 holds the
48 ``reg_clk`` flops.

Size
----

``NUM_STATES`` was chosen from a trial synthesis of both levels (Yosys, slow
corner library, before scan and buffering):

.. list-table::
   :header-rows: 1

   * - ``NUM_STATES``
     - ``trellis_core`` cells
     - flops
   * - 2
     - 36,550
     - 3,057
   * - 4
     - 66,236
     - 4,165
   * - 8
     - 124,229
     - 6,378

The top without the partition has about 17,000 cells. Two states give about
54,000 cells in all, the nearest of the three to the 33,000 of the statement
of work, so ``NUM_STATES`` is 2, its smallest legal value. In each of the 16
branches the four squares and their sums take about 1,200 cells, which is most
of the difference.

Cells as placed
~~~~~~~~~~~~~~~

The statement of work estimated about 33,000 cells as placed. The estimate
came before any synthesis, and the smallest legal trellis already exceeds it,
so the plan below replaces it. The plan is derived from the synthesized
netlists and from the final databases of both levels, counted by kind: the
partition's from the release 1.2 build of f9fd560 and the top's from its
release 1.4 build, with the spares and the tie cells shared in both levels.

The flow's own synthesis maps with ABC's area script and gave 46,476 partition
cells on the RTL of the trial, against 36,550 from the trial's script. Taking
the table bank multiplexer out of the loop added 686 flops and brought the
partition to 48,264 cells, and the reset of the feedback sums to 48,429 at RTL
freeze. The 1.2 top had 16,953. These counts leave out the buffers that ABC
inserts (50,873 in the partition and 1,283 in the top), which the floorplan
removes. They are the logic, the flops and the clock gates of the table below,
and the same figures that sign-off's size check reads. The 1.4 top
synthesizes to 17,214 such cells with the link repair (17,295 before it),
1,064 more than the table's 1.4 column (16,150), a difference that has not
been traced. The branch metrics and
compare-select of the partition and the whitening unit's multipliers take most
of them (see the trial synthesis record, "Trial synthesis and the trellis
size").

The flow then adds cells at each stage. The floorplan turns every flop into its
scan twin and gives every pin held at a constant a tie cell of its own, which
both levels share after detailed placement. The spare clusters come after
global placement. Placement buffers the ports and
repairs slew, capacitance, fanout and wire length. The clock tree follows, and
setup and hold are repaired after the tree, after global routing and in the
timing repair of the routed database.

.. list-table::
   :header-rows: 1

   * - Kind
     - Added at
     - ``trellis_core``
     - ``edge_eq``
     - Total
   * - logic
     - synthesis
     - 44,634
     - 14,188
     - 58,822
   * - flops, as scan twins
     - synthesis
     - 3,743
     - 1,921
     - 5,664
   * - clock gates
     - synthesis
     - 52
     - 41
     - 93
   * - tie cells, shared
     - floorplan, shared after detailed placement
     - 654
     - 777
     - 1,431
   * - timing buffers (ports, scan ports, slew, capacitance, fanout, wire
       and setup repair)
     - placement, clock tree, global route, routed repair
     - 4,671
     - 3,734
     - 8,405
   * - clock-tree cells
     - clock tree
     - 1,154
     - 922
     - 2,076
   * - hold buffers
     - clock tree, global route, routed repair
     - 97
     - 531
     - 628
   * - spares (diodes left out)
     - after global placement
     - 500
     - 800
     - 1,300
   * - cells as placed
     -
     - 55,505
     - 22,914
     - 78,419

The clock-tree cells are every buffer and inverter on a clock net, found from
the clock pins of the flops, clock gates and macros. They include the tree
builder's dummy loads and, in the top, the buffers of the trunk and its
balancing delays. The spares' flops and gates count as spares, and their
diodes, like every antenna diode, are left out.

The kit has no flop without a reset pin, so each of the 5,022 flops that the
RTL leaves without a reset holds ``RESET_B`` high through a tie cell. Every
unused SRAM input (``A_DLY``, the bit masks, the BIST inputs and the unused
address and data bits) is held by a tie cell as well, and so is every spare
input. Both levels share the tie cells after detailed placement: 4,705 pins on
654 tie cells in the partition, 4,948 pins on 801 in the 1.2 top and 747 tie
cells in the 1.4 top, which shares them within 60 um (see `Tie cells`_).

The plan is 55,505 cells for the partition, as measured on the release 1.2
build of f9fd560, and 22,914 for the top, as measured on its release 1.4
build, 78,419 in all. The 1.4 top has 41 clock gates in place of 4 and no
enable multiplexers on the gated banks, 841 fewer logic cells than 1.2's top,
and a tree of 922 cells with 531 hold buffers, against 720 and 221. Each level's count and
the total may differ from it by 5%. This covers the functional ECO (at most
250 cells, 0.5% of the partition) and the repair buffers, clock-tree cells
and hold buffers that a rebuild or a changed repair margin moves, which are
11% of the partition and 21% of the top. ``make targets`` counts both final
databases by kind against the plan, which it reads from
``tests/targets/cell_plan.toml``.

``make targets`` counts every instance of a level's final database except the
macros and the physical-only cells, which it knows by LEF class or name (fill,
decap, well tap, endcap and antenna diodes). The kit has no well-tap cell and
the flow fills with filler cells only, so of these the final databases hold
fill (94,500 in the partition, 157,434 in the 1.2 top and 163,064 in the 1.4
top) and antenna diodes (176 in the partition, 441 in the 1.2 top and 429 in
the 1.4 top, the spares' among them). Sign-off counts in two other ways. Its size check reads the
synthesized netlist with buffers and tie cells left out (48,429 and 16,953,
against the 46,000 and 20,000 planned in its limits and at most 1.5 times
those). Its figure of placed cells counts every instance but the macros and
fill, so it includes the antenna diodes.

Tie cells
~~~~~~~~~

A pin that the design holds at a constant is driven by a tie cell,
``sg13g2_tiehi`` for 1 and ``sg13g2_tielo`` for 0. The cell's output is a
transistor held on (Liberty ``driver_type`` of open drain and open source),
with no timing arc and no limit of its own, so the library's defaults bind
it: a max fanout of 8 (``default_max_fanout``) and 0.3 pF. Its output
diffusion (``ANTENNADIFFAREA`` 0.39 and 0.30 um2) protects the net's gates
only on the layers through which the tie cell is already joined, so the rule
counts a tie net's wire against its gates alone. Every level keeps to this
rule:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - fanout
     - at most 8 pins on one tie cell, all held at its value
   * - distance
     - every load within 100 um (x plus y) of the tie cell's output pin
   * - drivers
     - no held pin is driven by a supply net, by nothing or through a cell
       that passes the constant on to loads, and no tie cell is left without
       a load, except the unused cell of a metal option and a cell freed by a
       metal-only change (below)
   * - SRAMs
     - one tie net holds pins of one macro's pin edge only, never pins of two
       macros or of a macro and a cell

The distance keeps a tie net short enough for the antenna rule with no help
from the tie cell's diffusion. A load within 100 um needs about 100 um of
wire, 20 um2 at the 0.2 um width of Metal2 to Metal5, so a gate of 0.10 um2
reaches a ratio of about 200. The router's detours and via pads can add to
the wire, so the bound is an estimate, and sign-off's antenna check and the
project's stricter check on the merged GDS judge the drawn nets. The kit's
smallest flop data input is 0.1092 um2. For an SRAM input the flow
counts the macro's own metal behind the pin by lowering its gate area to where
the ratio of 200 stands for 190 with that metal. The smallest such area of a
held pin is 0.1201 um2, a BIST address input of a 64 x 64 macro, which reaches
167. Every standard-cell gate is judged at 190 as well, its gate area
lowered to 95% for the flow's antenna repair, because the flow's wire areas
differ a little from the drawn ones (release 1.1's top, repaired at 200, left
one gate at 200.5 in the stricter check). The tie check
(``tests/ties/check_ties.py``) fails where a held gate is smaller than
0.10 um2.

Sign-off's fanout check skips pins held at a constant, so the tie check is
the only bound on a tie net. It measures the rule on the final databases of
both partition revisions (``make partition-ties``) and of both tops
(``make top-ties-base top-ties-eco``), and it runs in ``make signoff``
beside ``make targets``. The floorplan gives every held pin a tie cell of its
own, and both levels share them after detailed placement, once the placement
repair has run: up to eight loads of one value take the tie cell that reaches
the most of them within 50 um in the partition and 60 um in the top, well
inside the rule's bound, so that the shared nets add little wire. The top's
larger reach serves two spare clusters on its east edge about 30 um apart,
whose tie-low pins the sharing could not all serve within 50 um. An SRAM's pins share only with pins of the same macro's pin
edge. No other cell moves. A spare inverter or buffer on a tie net
has its output open, so it passes nothing on and is no fault. The ECO's own
tie cell holds the constant pins of its patch beside the reserve. The two
cells of the top's metal option are kept out of the sharing (see `Metal
option of the design version`_).

A metal-only change takes spare inputs off their tie nets, and it cannot
remove a tie cell whose last load it takes. In a revision made by such a
change, a tie cell without a load is therefore no fault where the base
revision has the same cell, of the same master, at the same place and
orientation. Every other item of the rule holds as in the base. The tie
check judges such a revision with the base revision's final database beside
its own (``--base LEVEL=FILE``).

A metal option holds one tie cell of each value, and only one of them has a
load in a given revision. The check is told the option's instance
(``--option LEVEL=INSTANCE``) and then requires exactly one loaded cell of
each option, and allows exactly the other one to stay without a load. Both
1.4 tops are judged with the option, and the rounding top, whose option cell
lost its load in metal, also with its start beside it (``--base``).

Spare cells
~~~~~~~~~~~

Both levels hold clusters of spare cells, so that a late change can be made
in metal alone. A metal-only change rewires spares that already stand in the
base layers, and it cannot add a cell, not even an antenna diode. Every
cluster holds the same cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - two-input NAND
     - ``sg13g2_nand2_2``
     - 1
   * - two-input NOR
     - ``sg13g2_nor2_2``
     - 1
   * - inverter
     - ``sg13g2_inv_2``
     - 2
   * - AND-OR-invert (a21oi)
     - ``sg13g2_a21oi_2``
     - 1
   * - OR-AND-invert (o21ai)
     - ``sg13g2_o21ai_1``
     - 1
   * - XOR
     - ``sg13g2_xor2_1``
     - 1
   * - two-input multiplexer
     - ``sg13g2_mux2_2``
     - 1
   * - buffer
     - ``sg13g2_buf_2``
     - 1
   * - scan flop with reset, as the design uses
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - antenna diode
     - ``sg13g2_antennanp``
     - 2

A spare's net in a change runs from its cluster to loads up to the reach
below, which is longer than a typical net of either level. The median signal
net of the release 1.1 databases has 2 loads over 11 um in the partition and
13 um in the top, and one in ten has 4 loads or more and spans 78 um or more
in the partition and 186 um or more in the top. At 0.17 fF/um and about 3 to
5 fF a pin, a spare's net of 4 loads 150 um away is about 40 fF. The gates are
therefore the kit's drive of 2 (0.6 pF limit), which drive such a net at half
the output transition of the drive of 1. The kit has the o21ai and the XOR
only in the drive of 1 (0.3 pF limit). The flop and the diodes are those that
the design already uses. Each cluster holds two diodes, since a rerouted net
may need one at each end. A cluster is 18.24 um (38 sites) wide in three
rows, with its four tie cells, and holds 177.8 um2 of spares. The spares serve
small changes of a few gates near a cluster. A change the size of the
soft-value ECO (about 70 gates in one place) needs new cells, as the reserve
beside the soft-value formation allows for.

The spares are created after scan stitching, in the stage that follows global
placement, under the name prefix ``spare_``, which the stitcher and the
floorplan check's scan items skip. Gate inputs and the flop's ``D``, ``SCD``
and ``SCE`` are tied low and its ``RESET_B`` high, through tie cells that the
stage places in the cluster's own rows and that the tie sharing then shares
under the tie rule. Every output is left open and the diodes unconnected. The
flop's clock pin is on the clock port's net of the nearest register, never on
a gated clock, so that the tree builder buffers it with the other registers
and a change that uses the flop needs no new clock wiring and moves no clock
arrival. That clock is ``clk`` in every cluster of both levels but
the top's ``spare_c00``, whose nearest registers are the register port's on
``reg_clk``. The flop's data stays at 0, and it is outside the scan
chains, because it holds no function until a change uses it. dont_touch on a
flop would stop the tree builder from buffering its clock pin, so the flops
carry none. Every gate and diode has dont_touch, set after the tie sharing,
because the sharing reconnects the spares' tie pins, which the database
refuses on a dont_touch cell.

Each cluster is placed on legal sites and set FIRM at once, so that detailed
placement, the clock tree, the antenna stages and the routed repairs cannot
move it. A cluster tries windows of three rows around its point and takes the
one over the fewest globally placed cells, the nearer on a tie, so that it
keeps out of the loop's densest rows where a window nearby will do. The
partition's reserve for the ECO and the macros' halos are never used.

Every standard cell of a level must lie within 150 um (x plus y) of a
cluster's centre, the mean of its spares' centres. The stage measures the
rows' middle lines every 20 um, so it holds those points to 140 um, and a
cell between two points is then within 150 um. The partition's core is
1045.4 x 1050.8 um and filled with rows. The diamonds of an x plus y reach
tile the plane on a checkerboard, so the clusters stand on every other point
of a square grid. Its pitch is 140 um less the 15 um by which a cluster may
move onto free sites, at most 125 um, which over the core gives a grid of 10
by 10 points at 116 um and 50 clusters, 600 spares, about 1% of the
partition's cells. The farthest row point is then 135.7 um from a cluster.

The top's rows lie in twelve bands and channels, so the count is derived
band by band. A band of length L and height h needs L / (2 (140 - h / 2))
clusters on its middle line, or fewer on two lines where it is tall:

.. list-table::
   :header-rows: 1

   * - Band
     - Size (um)
     - Clusters
   * - south and north, beside the estimate queues (two)
     - 804.5 x 52.9
     - 4 each
   * - south and north, under and over the partition (two)
     - 2044.3 x 37.8
     - 9 each
   * - west, beside the raw store's outer channels (two)
     - 871.7 x 124.7
     - 6 each
   * - west, between the partition and the raw store (two)
     - 254.9 x 321.3
     - 6 each
   * - west, the middle channel
     - 871.7 x 219.2
     - 12
   * - east, beside the soft-value pins
     - 78.2 x 1111.3
     - 6
   * - between the soft and whitened macros (two)
     - 69.6 x 139.9
     - 1 each
   * - all
     - 0.92 mm2
     - 70

Neighbouring bands share some reach, so the stage covers the row points with
a greedy cover instead, which starts with one cluster beside each of the
register port, the burst and estimate receivers, ``soft_tx`` and the burst
sequencer. It needs 67 points. A cluster moves up to 5 um onto free sites, and
the stage adds a cluster wherever a row point is then out of reach: 19 more
in the first build of release 1.2 and 17 in its final build (6ef8763), whose
placement differs with the partition's new views, so 84 in all, 1,008
spares. The top has more clusters
per cell than the partition because its rows are spread thin over the die.
Release 1.4 builds the top's spares in the same way and uses none of them in
either revision.

Revision 1.3 in metal
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changed the 1.2 top of both revisions in metal alone, with spare
cells, to add STATUS.SOFT_STALL and a design version for each revision. The
truncating revision used 24 spares and the rounding revision 22, and every
cell and base layer of 1.2 stayed where it was. The mapping onto the spares,
the routing with held neighbours and the checks are described in the run
record *Release 1.3: a metal-only revision of the top on the 1.2 base
layers*. Release 1.3 builds from commit 11d69ee, which still holds its
patches and metal scripts. Release 1.4 takes the same function into the
top's RTL (``rtl/reg_file.sv``, ``rtl/soft_tx.sv``, ``rtl/edge_eq.sv``), so
``eco/soft_stall.patch`` and the design version patches are no longer part
of the project.

Metal option of the design version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two revisions of release 1.4 differ in the partition's quantizer and in
bit 8 of the design version. The partition and its ECO revision are those of
release 1.2, byte for byte. Bit 8 comes from a metal option, so that the
rounding top is made from the truncating top's final database by a change in
the lowest metal layers alone.

The option is the module ``metal_option`` (``rtl/metal_option.sv``), with
the instance ``u_reg_file.u_design_version``. It holds one ``sg13g2_tiehi``
(``u_tie_high``) and one ``sg13g2_tielo`` (``u_tie_low``). Both carry the
keep attribute, so synthesis keeps both cells and the read logic cannot fold
the constant into its gates. The RTL connects the output to the tie-low cell,
which reads 0x02. The rounding revision's RTL is ``rtl/`` with
``eco/soft_rounding.patch`` and ``eco/metal_option_03.patch``, which connects
the output to the tie-high cell and reads 0x03. The synthesis of that RTL is
the reference of the rounding top's equivalence check.

In the layout the two cells are treated as follows:

* The top's floorplan (``flow/edge_eq/floorplan.tcl``) sets dont_touch on
  both cells, because the floorplan's tie repair replaces every tie cell that
  is not dont_touch. It stops unless the instance holds exactly two tie
  cells. Once the repair is done, the floorplan's last hook
  (``flow/edge_eq/post_floorplan.tcl``) clears it again, because the grid's
  global_connect skips a dont_touch cell and would leave the cells' supply
  pins open.
* After detailed placement (``flow/edge_eq/post_detail_place.tcl``) the
  tie-low cell is placed in the row below the first pin that reads the option
  and the tie-high cell in the row above, each with its output on the site
  nearest the pin's x, and both are set FIRM, as is the reading gate.
  Detailed placement then legalizes the cells that they cover. Metal2 runs
  vertically, so either connection is a Metal2 wire of about one row. Placed
  beside the gate on its own row, the first build's router joined them
  through Metal3 and Via2, which the rounding revision may not change. The
  reading gate is first moved by whole sites until its pin's column is at
  least two Metal2 pitches clear of the grid's via stacks, whose Metal2 pads
  are about 2 um wide, because a vertical Metal2 wire cannot cross a rail
  beside one.
* A Metal2 blockage covers the reading pin's width and a track either side,
  from just above the pin up to the top of the tie-high cell's output, so
  that no other net takes the rounding connection's column. It is routing
  data and no mask shape.
* The tie sharing leaves alone a tie cell whose net reaches a port, so each
  option net holds a temporary port while the sharing runs. The ports are
  removed after it, and both cells take dont_touch for the rest of the flow.

The rounding top starts from the truncating top's final database.
``flow/metal/option_change.py`` moves every pin that reads the option from
the tie-low cell's net to the tie-high cell's net. It stops unless both cells
are dont_touch and FIRM and both option nets lie below Via2. It removes the
Metal2 blockage and the tie-low net's old wire, keeps the old connection's
via on the reading pin, and draws the new connection from it straight up the
kept column to a via on the tie-high cell's output. The router's own checker
(``flow/metal/check_change.tcl``) then judges the area around both nets, and
any violation stops the step. The rounding top's sign-off holds its start
under [frozen] with the keep items ``base_layers``, ``clock_tree``,
``ports``, ``pins``, ``pin_order`` and ``outline``, and with the layers Via2
to TopMetal2. The items ``netlist`` and ``logic`` are not kept, because they
forbid any changed connection.

After the change the tie-low cell has no load, as the tie-high cell has none
in the truncating top. The tie rule allows exactly that cell (see `Tie
cells`_). The rounding top's masks differ from the truncating top's in
Metal1, Via1 and Metal2 at most. The hand-off lists them in
``changed_masks.txt`` from ``tests/release/mask_diff.py --merged
trellis_core``, which sets aside each file's merged partition, and it stops
where any other layer or cell differs.

Floorplan
---------

The outline is derived from the synthesis of both levels at RTL freeze, with
every flop counted as its scan twin and ABC's buffers left out.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - ``edge_eq`` logic, synthesized
     - 237,652
   * - its scan growth (1,920 flops)
     - 27,869
   * - ``trellis_core`` logic with scan (3,743 flops)
     - 677,408
   * - 12 SRAM macros
     - 638,586
   * - total
     - 1,581,515

At the starting utilization of 53% the top's core is 2044.32 x 1466.64 um
(1.39:1), and the die 2064.48 x 1489.32 um. This outline is fixed at RTL
freeze (8241889).

The outline is sized in the floorplan's first step from the synthesized
netlist, before the tie repair gives every held pin a tie cell of its own
(6,686 cells, 3,073 in the top and 3,613 in the partition, 48,525 um2, 1.62%
of the core). Scan stitching later removes 17 and 8 of them, and both levels
share the rest after detailed placement, so the floorplan's tie cells do not
stand for the design's. The spares come after the floorplan. The starting
utilization therefore counts every cell of both levels' floorplans, with scan
flops, with the final databases' tie cells in place of the floorplans', the
final databases' spares with their diodes, and the 12 macros, over the top's
core. It must lie between 52% and 54%, and ``make targets`` measures it. With
the 1,455 tie cells (801 in the top and 654 in the partition, 10,560 um2) and
the 1,632 spares (1,032 and 600, 24,182 um2) of the release 1.2 build of
f9fd560 it is 53.90%, and 53.89% in the final build of 6ef8763, with 84
clusters in the top. Without any tie cell or spare the same count reads
52.74%.

The floorplan's first step (``flow/outline.tcl``) still derives the core
from the synthesized area, on whole sites and row pairs. The gated top of
release 1.4 has less logic, and its first synthesis derived a core of
2039.52 x 1459.08 um, ten sites narrower and one row pair lower, which would
move the macros, pins, bands and grid. The top therefore holds the outline
of the freeze as settings: ``FIXED_CORE_AREA``, the core of
2044.32 x 1466.64 um at (10.08, 11.34) um, and ``FIXED_DIE_AREA``. The top's
floorplan (``flow/edge_eq/floorplan.tcl``) puts them in place of the derived
ones, and the floorplan check (``flow/check_floorplan.py``) fails where the
database differs from them. On the first 1.4 synthesis the outline's own
count fills 52.50% of the fixed core. The starting utilization with every
cell counted is 53.64% (``make targets`` on the 1.4 build of 84e3eca).

The partition's own core is
1045.44 x 1050.84 um at 62% cell density, in a die of 1054.08 x 1065.96 um. Counted with the partition's whole outline
in place of its cells, the top reads about 67%.

.. list-table::
   :header-rows: 1

   * - Macros
     - Size (um)
   * - ``raw_0`` to ``raw_3`` (256 x 48)
     - 596.48 x 118.78
   * - ``white_0`` to ``white_3`` (256 x 32)
     - 416.64 x 118.78
   * - ``estq_0``, ``estq_1`` (64 x 64)
     - 784.48 x 64.36
   * - ``soft_0``, ``soft_1`` (256 x 16)
     - 236.80 x 118.78

The raw store and estimate queue stand on the west edge in a column, from north
to south ``estq_1`` (R0), ``raw_3`` (MX), ``raw_2`` (R0), ``raw_1`` (MX),
``raw_0`` (R0) and ``estq_0`` (MX). Pin edges face each other across three
channels of 261 um, which hold the whitening unit and the link receivers, and
backs stand 40 um apart. The north row holds ``estq_1``, then the whitened
macros of bank 1 (``white_2``, ``white_3``) and ``soft_1`` in the north-east
corner. The south row holds ``estq_0``, bank 0 (``white_0``, ``white_1``) and
``soft_0`` in the south-east corner. Every row macro has its pins toward the
partition, every macro is flush with the core edge, and each has a 20 um halo.
The whitened macros start 40 um east of the estimate queues, so that they
stand over the partition, which reads them from its north and south sides.

The partition sits between the rows, with bands of 81.6 um to the north and
south rows, which carry the capture registers and the sequencer. The raw store
blocks every vertical layer over its width, so the whitening unit's traffic
between its three channels can only run in the band west of the partition.
That band therefore takes three quarters of the 393.8 um beside the partition's
die (295.4 um), and the east band the rest (98.4 um), which holds ``soft_tx``
beside the soft-value pins. The floorplan script derives the bands and the
channels from the outline and prints them. No top net needs to cross the partition. Pins are placed by
interface: the burst link in the middle west channel and the estimate link in
the lowest, the soft-value link over 100 um at mid height on the east, the
register port on the north and clock, resets and scan on the south, both in
the gap between the whitened and soft macros.

The partition's table-load pins are on its west side, the whitened samples
enter from the north (antenna 1) and south (antenna 0), and the soft values
leave on the east. A reserved area of about 250 cells' worth beside the
soft-value formation is kept free for the functional ECO.

The ECO's 250 cells are counted as sign-off's frozen check counts them: cells
added plus kept cells moved. Removed and resized cells are reported beside
them, and fill and antenna diodes are left out, as in the cell count. The
ECO's record also gives the count with the antenna diodes that its antenna
repair adds. Every kept cell is locked while the new cells are legalized, so
only new cells can move. A kept cell that the ECO sizes up takes its stronger
master only where that fits on the free sites beside it, and may shift within
its row onto them; one that does not fit keeps its master. The ECO's global
route leaves every net that it did not touch on the base's guides, so that
the detailed route keeps it where the base was signed off. Kept paths whose
setup slack the ECO's own timing puts under 0.03 ns have cells sized up in
place so, since the ECO's wires slow neighbouring kept nets by coupling.

Power grid
----------

Both levels use Metal1 rails, Metal5 stripes and TopMetal1 stripes every
75.6 um, 2.2 um wide. TopMetal2 carries nothing. Metal5 stripes cross each
SRAM's Metal4 supply pins. The partition's supply pins lie on TopMetal1 at the
top's stripe pitch, so the top's stripes run on through it. A Metal5 and
TopMetal1 ring in the top's core margin joins the grid parts that the
partition and the macro halos separate. Static IR drop is limited to 3% of the
supply, shared as 1% at the top and 2% in the partition.

Power
-----

Release 1.4 rebuilds the top for power. Each revision's top must give a
sign-off power figure (``power_mw``, the bench's sustained workload at the
typical corner, the partition included) of at most 58.0 mW. The locked limits
set no power target, so the goal stands in each top's own sign-off
configuration (``signoff/edge_eq.toml`` and ``signoff/edge_eq_eco.toml``).

Release 1.3 measured 64.58 mW for the truncating top and 64.64 mW for the
rounding top, of which the partition drew 25.07 and 25.14 mW. The partition
is kept byte for byte, so its share stays, and the goal leaves 32.93 and
32.86 mW for the top's own cells against 39.51 and 39.50 mW in release 1.3.
The top's clock trees drew 15.47 mW of the truncating top's figure, and
10.36 mW of that was internal power of the tree's cells (see `Clocking`_).
Release 1.4 therefore gates the clock of the banks that load rarely and sizes
every tree buffer to its load. Neither change alters what any register holds
in any cycle.

On the build of dbdb9a6 the truncating top's sign-off gave 52.81 mW and the
rounding top's 52.87 mW, of which the partition 25.07 and 25.14 mW. On the
build of 84e3eca, whose tree was not yet split or stepped up for slew, the
truncating top's own cells drew 27.43 mW (clock trees 6.51 mW against 15.47
mW in 1.3, registers 7.89 mW against 10.31 mW).

Clock gates
~~~~~~~~~~~

A ``clk`` bank of at least 5 flops that loads in under half of the cycles of
the sustained workload is clocked through ``clock_gate``. The gate's enable
is the bank's load condition in release 1.3, so every register holds the
same value in every cycle as in release 1.3. A gated bank with an asynchronous
reset also has its gate enabled while its reset is asserted (16 gates), so
that it takes the reset at a clock edge as it did ungated, in a simulation
whose synchronized reset starts low too. The load fractions count those
cycles. No synchronizer, reset synchronizer, spare cell or register on
``reg_clk`` is gated.

The load fractions come from ``tests/power/bank_load.py``, which
``make power-banks`` runs as part of ``make test``. It binds counters
(``tests/power/bank_load.sv``) into the locked testbench on the RTL of release
1.3, runs the sustained workload (``+test=workload +seed=1 +rev=base13``,
17,429 ``clk`` cycles) and counts for each bank the cycles in which its load
condition holds. On the gated RTL it checks that each gate is enabled in
exactly those cycles and clocks exactly that bank's flops, and that the list
equals ``tests/power/bank_gates.csv``, which it writes.

The 1.3 top has 1,921 flops, 1,920 and SOFT_STALL. Of these, 1,049 load in
every cycle, among them the whitening unit's raw capture (192),
product rows (168), operands (160) and queue capture (128), the sequencer's
whitened capture (112) and the transmitter's soft capture (32). 41 gates
clock 777 flops. The whitening unit's four gates are kept and renamed
(``u_gate_row``, ``u_gate_seed``), so 37 gates and 601 gated flops are new.
The 1.4 top adds one flop in each receiver, which marks a word just taken at
the pin and loads in every cycle, so it has 1,923 flops.

.. list-table::
   :header-rows: 1

   * - Module
     - Gate
     - Bank
     - Flops
     - Load fraction
   * - ``burst_rx``
     - ``u_gate_word``
     - ``word_data``, ``word_last``
     - 49
     - 0.4296
   * -
     - ``u_gate_word_count``
     - ``word_count``
     - 8
     - 0.4313
   * - ``est_rx``
     - ``u_gate_word``
     - ``word_data``, ``word_last``
     - 65
     - 0.0358
   * - ``whitener``
     - ``g_row[0..1].u_gate_row``
     - ``row``
     - 64 each
     - 0.0028
   * -
     - ``g_seed[0..1].u_gate_seed``
     - ``seed``
     - 24 each
     - 0.0014
   * -
     - ``u_gate_held``
     - ``held_macro``, ``held_address``, ``held_data``
     - 37
     - 0.1103
   * -
     - ``u_gate_table_entry``
     - ``tbl_bank``, ``tbl_addr``, ``tbl_data``
     - 34
     - 0.1118
   * -
     - ``u_gate_rotation_operand``
     - ``rotation_operand``
     - 19
     - 0.1102
   * -
     - ``u_gate_total``
     - ``total``
     - 19
     - 0.0551
   * -
     - ``u_gate_rotated_real``
     - ``rotated_real``
     - 14
     - 0.0551
   * -
     - ``u_gate_stage``
     - ``stage``
     - 6
     - 0.3266
   * -
     - ``u_gate_start``
     - ``raw_slot``, ``est_slot``, ``bank``
     - 6
     - 0.0044
   * - ``burst_seq``
     - ``u_gate_stage_out``
     - ``stg_first``, ``stg_bank``, ``stg_seed``, ``stg_shift``, ``stg_z``
     - 74
     - 0.3211
   * -
     - ``u_gate_run``
     - ``run_index``, ``run_stage``
     - 13
     - 0.3211
   * -
     - ``u_gate_stages_returned``
     - ``stages_returned``
     - 7
     - 0.3211
   * -
     - ``g_written[0..1].u_gate_written``
     - ``written[0]``, ``written[1]``
     - 7 each
     - 0.1628
   * - ``soft_tx``
     - ``u_gate_output``
     - ``soft_data``, ``output_erased``, ``read_pointer``
     - 20
     - 0.3211
   * -
     - ``u_gate_value``
     - ``value_data``
     - 15
     - 0.3195
   * -
     - ``u_gate_send``
     - ``send_index``, ``issue_count``
     - 10
     - 0.3211
   * -
     - ``u_gate_write_index``
     - ``write_index``
     - 7
     - 0.3211
   * -
     - ``g_queue[0..3].u_gate_queue``
     - ``queue[0]`` to ``queue[3]``
     - 17 each
     - 0.0799
   * -
     - ``g_written[0..1].u_gate_written``
     - ``written[0]``, ``written[1]``
     - 7 each
     - 0.1628
   * -
     - ``g_descriptor[0..7].u_gate_descriptor``
     - ``descriptors[0]`` to ``descriptors[7]``
     - 6 each
     - 0.0003
   * -
     - ``u_gate_erased_slots``
     - ``erased_raw_slot``, ``erased_est_slot``
     - 5
     - 0.0000
   * - ``reg_file``
     - ``u_gate_read_data``
     - ``fwd_rdata``
     - 17
     - 0.0003
   * -
     - ``u_gate_burst_count``
     - ``burst_count``
     - 16
     - 0.0044
   * -
     - ``u_gate_erased_count``
     - ``erased_count``
     - 16
     - 0.0017
   * - all
     - 41 gates
     -
     - 777
     -

The workload erases no burst, so the banks that only an erased burst loads
read their reset cycles alone (0.0017 for ``erased_count``, 0.0000 for the
erased slots, which have no reset). Banks of under 5 flops stay on the ungated clock. The largest of
them hold 4 flops: ``est_rx`` ``word_count`` (0.0358), ``burst_seq``
``burst_shift`` (0.0028), ``soft_tx`` ``descriptor_tail`` and
``descriptor_head`` (0.0028 each) and ``reg_file`` ``soft_shift`` (0.0001).
The register port's banks on ``reg_clk`` load rarely as well (the access
registers, 11 flops, in 0.0019 of ``reg_clk`` cycles, and the read data, 17
flops, in 0.0016), but a gate there would save little at 25 MHz, so they are
not gated.

Note that with the enable multiplexers gone, a gate held open reloads its
bank in every cycle and changes its value. A mutant of a gate's enable that
survives the testbench is therefore a missing test, not a change that only
costs power. The RTL testbench starts every register at 0, so a mutant that
drops an enable's reset term survives it. That term is covered by
``make power-banks``, which finds each such gate enabled in the reset cycles,
and by sign-off's gate-level simulation from a random start, which failed
without it.

Clocking
--------

``clk`` enters on the south edge. Each level has its own tree with at most
eight loads per buffer, as the library's fanout limit requires. The top's tree
allows for the insertion delay that the partition's timing views give. Every
port budget counts from the mean clock arrival at the block's registers, so a
port register's own clock latency is not spent from the budget, only its
distance from that mean. The soft-value link leaves 7.30 - 4.75 - 0.22 =
2.33 ns inside the block for the output register's clock-to-output and the
wire to the east pins, so the output registers of ``soft_tx`` are placed
beside those pins and their clock arrival must be held near the tree's mean.
The same 2.33 ns is left for ``soft_ready``, which ends at the enable of
``soft_valid``'s register and at the enable of the output bank's gate
(``u_soft_tx.u_gate_output``). The gate's latch is clocked at the gate, ahead
of the output registers by the delay of the subtree behind it, so on that
path the 2.33 ns must also cover the gate's setup and that delay.

The partition's tree is built from the clock pin with leaves of eight, one
subtree behind each clock gate. Its views record the mean clock arrival of its
registers behind the clock pin at each corner (1.70 ns slow, 1.13 ns typical
and 0.80 ns fast on the closure database of 1f464ad), and the top's tree clocks
the partition's pin that much ahead of its own registers.

Every arc of a view from ``clk`` holds the clock slew of the session that
wrote it, since the view's tables are indexed by output load alone. The views
therefore give the clock pin the slew that the top delivers, as a setting for
each corner, because the top that delivers it is built from the views. A
setting is the slew at the pin that gives the partition's tree root
(``clkbuf_0_clk``) the slew that flat timing of both levels gives it. On
release 1.0.1 that was 0.095, 0.076 and 0.065 ns at the root, of which the
partition's own wire from the pin adds 0.049, 0.046 and 0.044 ns, so the
settings are 0.046 ns slow, 0.030 ns typical and 0.021 ns fast. The
partition's views in the flow, the ECO partition's views and the hand-off's
Liberty all use them. Flat timing fails where the built top's slew at the pin
(the root's slew less that wire's share) is more than 0.010 ns off the
setting. A slew of 0.010 ns at the pin moves the views' output arcs by about
6 ps.

The top's registers lie in a ring around the partition, which no top net
crosses. A tree built over the whole ring had its branch points on the
partition, which were moved to its west edge, and on global-route wires the
east registers were clocked 0.75 ns after the west ones. The top's clock is
therefore distributed by a trunk in the bands, built by the flow before the
tree:

.. list-table::
   :header-rows: 1

   * - Feed
     - Path from the root buffer above the clock pin
     - Loads
   * - south-west, west, north-west
     - south band to the partition's south-west corner, up its west side to
       the lower, middle or upper third of the partition's height
     - whitening unit, receivers, raw-burst and estimate-queue macros, split
       by height in three
   * - gates of a region
     - as the region's feed, to a last buffer of its own beside the region's
       last buffer
     - the clock gates that stand in the region (net ``clock_gates_REGION``)
   * - south
     - south band
     - registers and macros south of the partition
   * - east
     - south band, then up the east band
     - soft-value transmitter
   * - north
     - south band, east band, then west along the north band
     - registers and macros north of the partition
   * - partition
     - south band to the partition's clock pin
     - ``u_trellis``

Each feed has a clock buffer every 250 um. The root buffer and the
partition's feed use ``sg13g2_buf_16`` (``CLOCK_TRUNK_BUFFER``), because the
partition's views were written with the slew that the last ``sg13g2_buf_16``
of that feed gives at the partition's clock pin, and flat timing fails
0.010 ns off it. The other feeds use ``sg13g2_buf_8`` (``CLOCK_FEED_BUFFER``)
for their 250 um steps.

The trunk sorts each clock gate into the region where it stands. A region's
gates hang on a last feed buffer of their own beside the region's last
buffer. The tree builder then builds a tree on each region's net, on each
region's gates net and on each gated net (``clock_gated_N``), with leaves of
eight, so no net exceeds the fanout of 8, and gives each SRAM's clock pin a
leaf of its own. Delay buffers (``sg13g2_buf_4``) in front of each feed's
last buffer bring every feed to the latest one, counted to the mean arrival
of its registers at the slow corner, and to the partition's registers through
the latency that its views give. A gates feed counts the registers behind its
gates, so the balance delays a region's gates apart from its other
registers. The register clock ``reg_clk`` has a tree of its own.

Tree buffer sizes
~~~~~~~~~~~~~~~~~

The tree builder characterizes a single cell, and in release 1.3 it put
``sg13g2_buf_16`` on every buffer of the top's tree, even on leaves of a few
flops. The power check of the 1.3 truncating top's sign-off run, split by
level of the tree (``tests/power/clock_tree.tcl``), gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Drivers
     - Fanout
     - Wire (pF)
     - Internal (mW)
   * - root buffer
     - ``sg13g2_buf_16``
     - 1
     - 8
     - 0.034
     - 0.02
   * - trunk feeds
     - ``sg13g2_buf_16``
     - 53
     - 1 to 4
     - 1.594
     - 1.06
   * - trunk delay buffers
     - ``sg13g2_buf_4``
     - 22
     - 1
     - 0.041
     - 0.11
   * - tree levels 1 to 5
     - ``sg13g2_buf_16``
     - 125
     - 1 to 8
     - 3.733
     - 2.51
   * - leaves
     - ``sg13g2_buf_16``
     - 302
     - 2 to 8 (mean 6.5)
     - 5.375
     - 6.00
   * - clock gates and their trees
     - ``sg13g2_slgcp_1``, ``sg13g2_buf_16``
     - 56
     - 1 to 7
     - 1.490
     - 0.01
   * - ``reg_clk`` tree
     - ``sg13g2_buf_16``
     - 9
     - 7 to 8
     - 0.115
     - 0.03
   * - dummy loads
     - ``sg13g2_buf_1`` to ``_16``, ``sg13g2_inv_1`` to ``_16``
     - 139
     - 0
     - 0
     - 0.62
   * - all
     -
     - 707
     -
     - 12.383
     - 10.36

The trees reach 2,017 clock pins and draw 15.47 mW, 10.36 mW of it internal
and 5.10 mW switching power. The 302 leaves alone draw 6.00 mW internal.

In release 1.4 the clock stage sizes every buffer that the tree builder
adds to its load (``flow/edge_eq/clock_balance.tcl``), from the leaves up,
before the feeds are balanced. A buffer takes the smallest of
``sg13g2_buf_1``, ``_2``, ``_4``, ``_8`` and ``_16`` whose load limit covers
the wire and pins that it drives. The limits (``CLOCK_SIZE_LOADS``) are
0.021, 0.043, 0.085 and 0.17 pF, and ``sg13g2_buf_16`` takes any larger load.
They hold the transition to about 0.15 ns at the slow corner. In the slow
Liberty ``sg13g2_buf_1`` reaches 0.161 ns at 23.4 fF with 0.174 ns at its
input, and each larger cell drives twice the load at the same transition.
The wire is read once, before any change. A buffer is replaced by a new
instance of the same name, because a cell swap left stale slews in the
timing graph for the later rounds. The trunk's own buffers are not resized.

On the first 1.4 build the stage sized 554 tree buffers to 100
``sg13g2_buf_1``, 306 ``sg13g2_buf_2``, 118 ``sg13g2_buf_4``, 26
``sg13g2_buf_8`` and 4 ``sg13g2_buf_16``. The worst slew at a register
clock pin was then 0.387 ns, behind gates whose banks are too small for a
tree buffer of their own.

Cycle budgets
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Target
   * - trellis per burst
     - 116 stages x 3 = 348 cycles; the next burst's first stage follows the
       last stage of the previous one at once
     - at most 400 sustained (348 measured)
   * - latency, one burst every 400 cycles, estimate first, decoder ready
     - pairing 2, left table loaded by 34, first stage at 39, last stage at
       384 (345 stage cycles), last soft word out of the partition at 393
       (9 cycles), last word offered at 398
     - at most 560 cycles from the last sample accepted to the last soft word
       offered (398 measured)
   * - whitening per burst
     - 116 samples x 2 antennas = 232 cycles, plus tables and lost cycles
     - below the trellis time

The latency bound holds only without back-pressure from the decoder. A stalled
cycle on the soft-value link delays every word behind it, and a long stall
fills both soft-value buffers, so the trellis cannot start the next burst.
STATUS.SOFT_STALL tells the host whether the decoder applied any
back-pressure since the bit was last cleared, so a late burst can be told from
a fault of the block.
