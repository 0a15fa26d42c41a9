Fomalhaut-EQ interface
======================

This page gives everything that can be seen at the ports of ``edge_eq``: the
links, the register port, the resets and the test controls. It is written so
that you can verify the block from it. The arithmetic behind the soft values is
in the specification (*Fomalhaut-EQ specification*), and the Python model in
``model/`` computes them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - south
     - main clock, 137 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - reset of the ``clk`` domain, active low
   * - ``burst_valid``
     - in
     - 1
     - ``clk``
     - west
     - burst word offered
   * - ``burst_ready``
     - out
     - 1
     - ``clk``
     - west
     - burst word can be taken
   * - ``burst_data``
     - in
     - 48
     - ``clk``
     - west
     - {antenna 1 Q, antenna 1 I, antenna 0 Q, antenna 0 I}, 12-bit each
   * - ``burst_last``
     - in
     - 1
     - ``clk``
     - west
     - last word of a burst frame
   * - ``est_valid``
     - in
     - 1
     - ``clk``
     - west
     - estimate word offered
   * - ``est_ready``
     - out
     - 1
     - ``clk``
     - west
     - estimate word can be taken
   * - ``est_data``
     - in
     - 64
     - ``clk``
     - west
     - estimate word
   * - ``est_last``
     - in
     - 1
     - ``clk``
     - west
     - last word of an estimate frame
   * - ``soft_valid``
     - out
     - 1
     - ``clk``
     - east
     - soft word offered
   * - ``soft_ready``
     - in
     - 1
     - ``clk``
     - east
     - decoder takes the word
   * - ``soft_data``
     - out
     - 16
     - ``clk``
     - east
     - three soft values in 14:0, last word of a burst in 15
   * - ``reg_clk``
     - in
     - 1
     - 
     - north
     - register clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - reset of the ``reg_clk`` domain, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - access made
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in every test mode: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - 1 while scan chains shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - 
     - south
     - chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``

Every input but ``soft_ready`` is registered at its pin, and every output comes
from a register. ``soft_ready`` reaches only the enable of the ``soft_valid``
register and the enable of the clock gate of the soft-value output register.

Valid/ready links
-----------------

A word is transferred on a rising edge of ``clk`` where valid and ready are
both high. The sender may raise valid at any time and must then hold the word
until it is transferred. Ready may rise and fall at any time, and the block
never takes a word while ready is low.

Burst link
  A frame is every word up to and including the one with ``burst_last``. A good
  frame has exactly 156 words, one for each symbol position 0 to 155 in order.
  The front end shapes each half with one prefilter common to both antennas, so
  that in the half's processing order the tap of the newest symbol dominates.
  Positions 0 to 64 carry the left-shaped stream delayed by four symbols, so
  that position ``m + 4`` holds the sample whose newest symbol is ``a[m]``, and
  positions 65 to 155 carry the right-shaped stream. The estimate carries the
  taps of each shaped stream. A frame whose ``burst_last`` comes on another word is bad. Words after
  the 156th are taken and discarded until ``burst_last`` arrives. The block holds
  up to four frames, plus one word of the next frame. ``burst_ready`` is low once
  that is full, and high again when a frame leaves the raw store.

Estimate link
  The same rule with 13-word frames (the estimate format is in the
  specification). The block holds up to eight estimate frames, plus one word of
  the next.

Pairing and erased bursts
  The k-th burst frame since the last ``clk``-domain reset pairs with the k-th
  estimate frame. Either link may run ahead of the other by as much as the
  buffers hold. A pair in which either frame is bad is erased: its soft output
  is 116 words whose bits 14:0 are 0, with bit 15 set on the last, sent in its
  place in the pair order. STATUS.BURST_FRAME_ERR or STATUS.EST_FRAME_ERR is set
  for each bad frame, so a pair with two bad frames sets both. No other pair is
  affected. When the bad frame's last word is taken at the edge that closes
  cycle t, the bit is set in cycle t + 2, so a read whose access cycle is
  t + 3 or later sees it and a clear in cycle t + 2 leaves it set. This holds
  whether or not its partner has arrived, and also when that word has to wait
  in the pin register for a free slot. An erased pair is sent once both of its
  frames have ended. It keeps its raw and queue slots until its last soft word
  is taken, so the block never owes the decoder more erased bursts than it has
  slots. A link whose ready is low for want of those slots has it high again
  in the third cycle after that word is taken.

Soft-value link
  Each pair gives exactly 116 words in pair order. For a good pair, word ``w``
  for ``w`` = 0 to 57 carries symbol ``w + 3`` and word ``58 + k`` carries symbol
  ``87 + k``. Bits 4:0, 9:5 and 14:10 are the soft values of the symbol's bits
  d0, d1 and d2, as the model computes them with the value of SOFT_SHIFT that
  the burst latched. Bit 15 is 1 on word 115 only. ``soft_valid`` and
  ``soft_data`` hold until the word is taken. The decoder may hold
  ``soft_ready`` low for any time without loss.

Throughput and latency
  With both input links always valid and the decoder always ready, a burst
  leaves the block at least every 400 cycles on average. When bursts are
  offered one every 400 cycles, each with its estimate sent first, and the
  decoder is ready, the last soft word of a burst is offered at most 560 cycles
  after its last sample is taken. Bursts offered faster than the trellis runs
  queue in the raw store and wait longer.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and holds them until it sees ``reg_ack``.
2. The block makes the access on ``clk`` and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. The host lowers ``reg_req``. The block then lowers ``reg_ack``, and the host
   may start the next access once it sees ``reg_ack`` low.

Each access is made exactly once per handshake while both domains run.

The access is made in one ``clk`` cycle, the access cycle, which lies between
the rise of ``reg_req`` and the rise of ``reg_ack``. In simulation, when both
domains have been out of reset for at least six ``reg_clk`` periods and
``reg_req`` rises at least three ``reg_clk`` periods after ``reg_ack`` fell,
the access cycle begins at the second rising edge of ``clk`` after the second
rising edge of ``reg_clk`` that samples ``reg_req`` high. In silicon the
clocks' insertion delays and the request's synchronizer can move it one
``clk`` cycle earlier or later against the pins, so the host cannot choose
the ``clk`` cycle of an access. At the pins, an access cycle lies at least
five ``clk`` cycles after ``reg_req`` rises and ends before ``reg_ack`` rises.
``reg_ack`` rises at most eight ``reg_clk`` periods after ``reg_req`` rises or
after the later reset ends.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - 31:16, 15:8, 7:0
     - read only
     - 0x4551, version, NUM_STATES
     - block code, design version (see `Revisions`_), trellis states
   * - 0x01
     - CONFIG
     - 3:0
     - read/write
     - 0
     - SOFT_SHIFT: right shift of the soft values
   * - 0x02
     - STATUS
     - 0
     - read, write 1 to clear
     - 0
     - BURST_FRAME_ERR: a bad burst frame was seen
   * - 
     - 
     - 1
     - read, write 1 to clear
     - 0
     - EST_FRAME_ERR: a bad estimate frame was seen
   * - 
     - 
     - 2
     - read only
     - 0
     - BUSY: a frame, pair or burst is held in the block, a frame counting
       from its first word. A read whose access cycle is four or more cycles
       after the word that changes BUSY sees the change, and one in that
       word's cycle or earlier does not.
   * - 
     - 
     - 3
     - read, write 1 to clear
     - 0
     - SOFT_STALL: the decoder held back a soft word (releases 1.3 and 1.4,
       reads 0 in release 1.2)
   * - 0x03
     - BURSTS
     - 15:0
     - read only
     - 0
     - good bursts whose last soft word was taken, modulo 65536
   * - 0x04
     - ERASED
     - 15:0
     - read only
     - 0
     - erased bursts whose last soft word was taken, modulo 65536

Unlisted bits and addresses read 0, and writes to them have no effect.

Revisions
~~~~~~~~~

Each release has a revision that truncates the soft values and one that
rounds them. Release 1.3 added SOFT_STALL and gave each revision its own
design version. Release 1.4 is a new build of the top for lower power with
the function of release 1.3 at every port and register. The design version
names that function, so release 1.4 reads the same values as release 1.3.

.. list-table::
   :header-rows: 1

   * - Revision
     - Soft values
     - ID bits 15:8
     - STATUS bit 3
   * - 1.2 base
     - truncated
     - 0x01
     - reads 0, writes ignored
   * - 1.2 ECO
     - rounded
     - 0x01
     - reads 0, writes ignored
   * - 1.3 truncating
     - truncated
     - 0x02
     - SOFT_STALL
   * - 1.3 rounding
     - rounded
     - 0x03
     - SOFT_STALL
   * - 1.4 truncating
     - truncated
     - 0x02
     - SOFT_STALL
   * - 1.4 rounding
     - rounded
     - 0x03
     - SOFT_STALL

The host tells the truncating and the rounding revision apart by the design
version. A 1.3 and a 1.4 revision of the same kind read the same version and
behave identically at the ports and registers, except in two cases. For a bad
frame whose last word waits in the pin register for a free slot, release 1.3
sets the frame-error bit only once that word enters the store. Release 1.3
also frees an erased pair's slots when its last word is queued for output,
before the decoder takes it. Both revisions of release
1.2 read 0x01 and differ only in their soft values, so you can tell them
apart only by sending a known burst at a SOFT_SHIFT of 1 or more and
comparing its soft values with the model's.

SOFT_STALL
~~~~~~~~~~

SOFT_STALL is set by a stalled cycle, which is a ``clk`` cycle whose closing
rising edge sees ``soft_valid`` at 1 and ``soft_ready`` at 0. A stall in cycle
``t`` is seen by a read whose access cycle is ``t + 2`` or later. A read whose
access cycle is ``t + 1`` or earlier does not see it. The bit is derived from
the transmitter's own registers and not from ``soft_ready``, so it adds no
load to ``soft_ready``.

A write with bit 3 at 1 clears the bit in its access cycle ``c``. A stall in
cycle ``c - 1`` or later leaves the bit set, so a set wins over a clear in the
same cycle, as for the frame-error bits. A write with bit 3 at 0 leaves it.
``rst_n`` clears the bit. ``reg_rst_n`` itself does not change it, but a
write to STATUS that is in progress when ``reg_rst_n`` falls is made once or
not at all, so the bit is then either kept or cleared.

Seen from the pins, a stall that ends before ``reg_req`` rises is seen by that
read, and a clearing write clears it unless the decoder stalls again up to the
cycle before the access cycle. A stall that begins after ``reg_ack`` rises is
neither seen by that read nor cleared by that write.

The latency bound of 560 cycles holds only while the decoder applies no
back-pressure. SOFT_STALL tells the host whether the decoder held any word
since the bit was last cleared or ``rst_n`` was released.

Where requests meet on one resource
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A bad frame sets a STATUS bit in the cycle in which a write clears it
     - the bit stays set
   * - A stall sets SOFT_STALL in the access cycle of a write that clears it
       (the stall is in the cycle before the access cycle)
     - the bit stays set
   * - STATUS is read in the cycle in which SOFT_STALL is set (the access cycle
       is the one after the stall)
     - the read gives the value before the set (0 unless an earlier stall set
       it), and a read with a later access cycle gives 1
   * - A counter register is read in the cycle in which it counts
     - the read gives the old or the new value; either is allowed. A counter
       counts in the cycle after its burst's last soft word is taken.
   * - CONFIG is written while bursts are in the block
     - each burst uses the SOFT_SHIFT that it latched when its left half
       started. A burst whose left half started before ``reg_req`` rose uses the
       old value, and one whose left half starts after ``reg_ack`` rises uses
       the new value. A burst that starts in between may use either. A
       burst's left half starts after both frames of its pair have ended and
       at least 180 cycles before its first soft word is offered.
   * - Burst and estimate frames end in the same cycle
     - pairing follows frame order on each link only, so the order of the two
       is free
   * - Both frames of a pair are bad
     - one erased burst and both STATUS bits set

Resets
------

Each reset must be held low for at least 200 ns. ``rst_n`` and ``reg_rst_n``
may be asserted alone or together, at any time, and asynchronously to either
clock.

``rst_n`` alone
  Every queue and buffer empties, partial frames are discarded, and an erased
  or good burst that was being sent is cut off. ``burst_ready``, ``est_ready``
  and ``soft_valid`` are low from the assertion until the domain has left
  reset. CONFIG, STATUS (SOFT_STALL too) and the counters return to their
  reset values. After the reset the link partners start at a frame boundary:
  the next word on each input link is the first word of a frame, pairing
  counts from there, and the decoder takes the next soft word as the first
  word of a burst. A register access whose handshake overlaps the reset, or
  that is raised while the ``clk`` domain is in reset, is made after the
  domain leaves reset and is then acknowledged with valid read data. If it was
  also made before the reset, the reset has already returned every register
  to its reset value, so only the access after the reset has an effect. The
  register port sees ``rst_n`` through a two-stage synchronizer, so an
  acknowledge that rises less than three ``reg_clk`` periods after ``rst_n``
  falls may still carry the access made before the reset. Its read data are
  those read then, and the reset undoes its write. A handshake whose
  ``reg_ack`` rose before ``rst_n`` fell is complete: its access is not made
  again, and the reset undoes its write.

``reg_rst_n`` alone
  ``reg_ack`` falls at once. An access that was in progress was made once or
  not at all, within two ``clk`` cycles after the fall. The host is in the same reset domain and holds ``reg_req`` low
  while ``reg_rst_n`` is low. A request raised in the first cycle after
  ``reg_rst_n`` rises is served normally. The ``clk`` domain, the links and the
  registers are unaffected, and SOFT_STALL keeps its value.

Both together
  The outcomes of both cases above.

Test modes
----------

In ``shift`` mode, ``test_mode`` and ``scan_en`` are 1 and both resets are
held high. Chains 0 to 7 shift on ``clk`` and chain 8 on ``reg_clk``, one bit
per rising edge from ``scan_in[c]`` to ``scan_out[c]``. In functional mode,
``test_mode`` and ``scan_en`` are 0.
