=======================
Spadefish-SMX interface
=======================

Spadefish-SMX talks to the tensor unit through three streaming ports on its west edge. Scores come
in on the score port, probabilities leave on the P port and the row statistics leave on the
statistics port. All three run on ``clk`` with valid/ready handshakes. A request/acknowledge
register port on ``reg_clk`` sits on the north edge with the scan ports. The values on the P and
statistics ports are defined bit for bit in the Specification, section "Number formats and
arithmetic".

Ports
=====

Budgets are the part of the cycle used outside the block, counted from the mean clock arrival at
the port registers. For an input it is the input delay, for an output the output delay. In the
``shift`` mode each port has 50% of the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 12 12 47

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 900 MHz (1111 ps)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - 50% of period
     - core reset, active low
   * - ``score_valid``
     - in
     - 1
     - ``clk``
     - 500 ps
     - a score beat is offered
   * - ``score_ready``
     - out
     - 1
     - ``clk``
     - 500 ps
     - the block takes the beat at an edge where ``score_valid`` is also high
   * - ``score_row``
     - in
     - 7
     - ``clk``
     - 500 ps
     - row of the beat within the query block
   * - ``score_half``
     - in
     - 1
     - ``clk``
     - 500 ps
     - column half of the key tile
   * - ``score_first``
     - in
     - 1
     - ``clk``
     - 500 ps
     - the key tile is the first of its query block
   * - ``score_last``
     - in
     - 1
     - ``clk``
     - 500 ps
     - the key tile is the last of its query block
   * - ``score_data``
     - in
     - 1024
     - ``clk``
     - 500 ps
     - 64 BF16 scores, score j at ``[16j+15:16j]``
   * - ``p_valid``
     - out
     - 1
     - ``clk``
     - 720 ps
     - a P beat is offered
   * - ``p_ready``
     - in
     - 1
     - ``clk``
     - 720 ps
     - the receiver takes the P beat at an edge where ``p_valid`` is also high
   * - ``p_row``
     - out
     - 7
     - ``clk``
     - 720 ps
     - row of the P beat
   * - ``p_half``
     - out
     - 1
     - ``clk``
     - 720 ps
     - column half of the P beat
   * - ``p_first``
     - out
     - 1
     - ``clk``
     - 720 ps
     - the key tile of this beat was taken as first (``score_first``, or the first key tile after
       ``rst_n``)
   * - ``p_shift``
     - out
     - 9
     - ``clk``
     - 720 ps
     - unsigned ``M_new - M_prev`` of this chunk
   * - ``p_data``
     - out
     - 1024
     - ``clk``
     - 720 ps
     - 64 BF16 values, P j at ``[16j+15:16j]`` for score j of the beat
   * - ``stat_valid``
     - out
     - 1
     - ``clk``
     - 450 ps
     - a statistics word is offered
   * - ``stat_ready``
     - in
     - 1
     - ``clk``
     - 450 ps
     - the receiver takes the word at an edge where ``stat_valid`` is also high
   * - ``stat_row``
     - out
     - 7
     - ``clk``
     - 450 ps
     - row of the word
   * - ``stat_data``
     - out
     - 64
     - ``clk``
     - 450 ps
     - ``{23'b0, max[8:0], sum[31:0]}``, see below
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - 50% of period
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 2.0 ns
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 2.0 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - 2.0 ns
     - byte address, registers at multiples of 4
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 2.0 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 2.0 ns
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 2.0 ns
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - 50% of period
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - 50% of period
     - test mode, the reset pins bypass the synchronizers
   * - ``scan_in``
     - in
     - 9
     - ``clk`` (0 to 7), ``reg_clk`` (8)
     - 50% of period
     - chain inputs
   * - ``scan_out``
     - out
     - 9
     - ``clk`` (0 to 7), ``reg_clk`` (8)
     - 50% of period
     - chain outputs

Score port
==========

A score beat is one chunk, the 64 scores of row ``score_row`` in column half ``score_half`` of the
current key tile. A key tile is 256 beats, and every ``(row, half)`` should appear once, in any
order. The block counts the beats it takes. The 256th closes the key tile and the next beat taken
opens the next one.

A query block is a run of key tiles from one with ``score_first`` to one with ``score_last``. A
query block of a single key tile has both flags set. The flags are held for all 256 beats of a key
tile, and the block takes them from the key tile's first beat.

``score_ready`` does not depend on ``score_valid``, so a source may wait for ``score_ready`` before
it offers a beat. The block takes the beat present at the taking edge. The source may change or
withdraw a beat that has not been taken. ``score_ready`` is low while the SRAM set that the next
beat goes to still holds a key tile whose reads have not all been issued, and while the core is in
reset. With an always-valid source and always-ready receivers the block takes one key tile every
256 cycles.

P port
======

Each score beat gives one P beat. Within a key tile the P beats leave in address order, whatever
order the scores came in: row 0 half 0, row 0 half 1, row 1 half 0, and so on to row 127 half 1.
Key tiles leave in the order they arrived.

``p_shift`` is the increase of the row's running maximum caused by this chunk. The receiver scales
its accumulator for row ``p_row`` by ``2^-p_shift`` before it adds this beat's contribution. For
half 0 of a first key tile the previous maximum is -256 ("none"), so a row whose first chunk has
maximum 0 gives ``p_shift = 256``. The accumulator is empty at that point and the shift does no
harm. A chunk that does not raise the maximum, including a fully masked one, gives
``p_shift = 0``.

``p_valid`` does not depend on ``p_ready``. A receiver may hold ``p_ready`` low until it sees
``p_valid``, may hold it low for any time and may toggle it every cycle. Once ``p_valid`` is high,
it and the other ``p_*`` outputs hold until the beat is taken, unless ``rst_n`` is asserted.

Statistics port
===============

After the last key tile of a query block, the block sends one word per row on the statistics port,
rows 0 to 127 in order. Query blocks are read out in the order they ended. A readout has no gap:
once a word other than row 127's is taken, ``stat_valid`` is high in the next cycle with the next
row's word, whatever ``stat_ready`` does, so with ``stat_ready`` held high the 128 words leave in
128 consecutive cycles. A core reset abandons a readout in progress.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:41
     - zero
     -
   * - 40:32
     - max
     - row maximum M, 9-bit two's complement, ``9'h100`` (-256) when every score of the row was masked
   * - 31:0
     - sum
     - FP32 sum of P for the row, relative to ``2^M``, positive or +0

The softmax denominator of the row is ``sum * 2^max``. ``stat_valid`` and ``stat_ready`` follow
the same rules as ``p_valid`` and ``p_ready``.

The statistics port and the P port have no order between them. The words of a query block can be
offered while its last P beats are still waiting behind a low ``p_ready``, and the P beats of the
next query block can leave before the readout has finished.

Register port
=============

The register port uses a four-phase handshake, with all signals synchronous to ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Master
     - Block
   * - 1
     - drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``
     -
   * - 2
     - holds ``reg_we``, ``reg_addr`` and ``reg_wdata``
     - passes the request to ``clk``, carries out the access and raises ``reg_ack``, with ``reg_rdata`` valid for a read
   * - 3
     - lowers ``reg_req`` after it samples ``reg_ack`` high
     - holds ``reg_rdata`` while ``reg_ack`` is high
   * - 4
     -
     - lowers ``reg_ack`` after it samples ``reg_req`` low
   * - 5
     - may raise ``reg_req`` again after it samples ``reg_ack`` low
     -

The access itself takes place at one ``clk`` edge. A read returns the register value at that edge
and a write takes effect at it. The number of ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``
depends on the phase between the two clocks, because the request and the completion each cross
a two-flop synchronizer. A master must wait for ``reg_ack`` and not count cycles. ``reg_rdata``
is not defined after a write.

Registers
=========

The registers are on ``clk`` and reset by ``rst_n``. Bits not listed read as 0 and ignore writes.
Addresses not listed read as 0 and ignore writes.

The map below is that of release 1.1. Releases 1.0 and 1.0.1 have the same map without DUPLICATE,
so in them 0x1C is an address not listed and reads 0. Their ID reads 0x534D5801. The low byte of
ID is the revision, and software reads it to tell release 1.1 from 1.0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x534D5802
     - block identifier, [7:0] revision
   * - 0x04
     - CONTROL
     - RW
     - 0
     - [0] pause
   * - 0x08
     - STATUS
     - RO
     - 0
     - [0] set 0 full, [1] set 1 full, [2] buffer read active, [3] statistics readout active,
       [4] stall (S), [5] skid FIFO not empty
   * - 0x0C
     - ERROR
     - RW1C
     - 0
     - [0] nan, [1] inf, [2] duplicate
   * - 0x10
     - KEY_TILES
     - RO, write clears
     - 0
     - [31:0] key tiles whose buffer read has completed
   * - 0x14
     - STALL_CYCLES
     - RO, write clears
     - 0
     - [31:0] ``clk`` cycles with the stall S set
   * - 0x18
     - STAT_ROWS
     - RO, write clears
     - 0
     - [31:0] words taken on the statistics port
   * - 0x1C
     - DUPLICATE
     - RO
     - 0
     - [6:0] row and [7] half of the beat that set ERROR.duplicate, [8] valid (release 1.1)

CONTROL.pause stops a new key tile from starting its buffer read. A key tile whose read has started
completes, and the score port keeps taking beats until both sets are full. Clearing pause lets the
next key tile start.

STATUS shows the state at the edge of the access and is 0 after a reset with no traffic. Bit N (set
N full) is 1 from the write of a key tile's 256th beat into set N until the last buffer read of
that key tile is issued. Buffer read active is 1 from a key tile's first buffer read until its
last. Statistics readout active is 1 from the edge after the write of row 127 of a last key tile's
merge, or from the edge after the previous readout ends if that is later, until that query block's
row-127 word is taken.

ERROR bits are sticky and are cleared by writing 1 to them. ERROR.nan and ERROR.inf are set when a
chunk holding a NaN or a positive infinity is read from the buffer, not when the beat is taken.
ERROR.duplicate is set when a beat is taken for a ``(row, half)`` that the current key tile has
already written.

DUPLICATE tells software which beat set ERROR.duplicate. It is loaded with that beat's row and
half, and with valid at 1, when a duplicate beat is taken while ERROR.duplicate is 0. It then holds
while the bit stays 1, and later duplicates do not overwrite it. A write of 1 to ERROR.duplicate
clears DUPLICATE together with the bit. DUPLICATE reads 0 after ``rst_n``, and its valid bit
always reads the same as ERROR.duplicate.

The counters are 32 bits and wrap. A write of any value clears a counter.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A ``(row, half)`` is sent twice in one key tile
     - The later beat overwrites the earlier one. The key tile still closes at its 256th beat, so
       one address was not written and keeps the data of the last key tile written to that set
       (undefined after power-up). Its P beat still leaves in address order. ERROR.duplicate is set,
       and in release 1.1 DUPLICATE names the later beat unless ERROR.duplicate was already 1.
   * - ``score_first`` or ``score_last`` changes within a key tile
     - The values of the key tile's first beat are used and the later values are ignored.
   * - The key tile after one with ``score_last`` lacks ``score_first``
     - It starts a new query block on the other bank without ``first``. Its buffer read waits
       until that bank's readout has finished, like any key tile, and its rows then merge with the
       statistics that the bank holds from two query blocks before (undefined after a reset). Its P
       beats carry ``p_first = 0``.
   * - A key tile with ``score_first`` arrives while the query block before it had no ``score_last``
     - The new query block uses the same bank, overwrites the old statistics, and the old block is
       never read out.
   * - The statistics readout of query block n and the next query block n+1
     - Block n+1 uses the other bank and runs during the readout.
   * - The statistics readout of query block n and the first key tile of block n+2
     - That key tile's buffer read waits until all 128 words of block n have been taken. With
       ``stat_ready`` held low, the P port stops after block n+1 and ``score_ready`` falls once both
       sets are full.
   * - A clearing write to ERROR and a hardware set of the same bit at one edge
     - The bit is 1 afterwards, because the hardware set wins.
   * - A write of 1 to ERROR.duplicate and a new duplicate beat at one edge (release 1.1)
     - ERROR.duplicate is 1 afterwards, as above, and DUPLICATE holds the row and half of the new
       beat.
   * - A counter write and a counter increment at one edge
     - The counter is 0 afterwards, because the clearing write wins.
   * - A register access while ``rst_n`` is asserted
     - The access waits with ``reg_ack`` low and is served after the release, on the registers as
       the reset left them. A pending write takes effect after the release and a pending read
       returns a value from after the release.
   * - An access in flight when ``reg_rst_n`` is asserted
     - The access may or may not take effect, and the order is free for that one access. The next
       access after the release is served normally, also when it starts in the first ``reg_clk``
       cycle after the release. A request still high after the release is served as a new access,
       so a write can take effect twice.
   * - ``p_ready`` low while ``p_valid`` is low
     - Allowed. The output bank loads the next beat and raises ``p_valid`` anyway.
   * - The first key tile after ``rst_n``
     - Treated as a first key tile in bank 0, whatever ``score_first`` says, and its P beats carry
       ``p_first = 1``.

Resets
======

Each reset asserts asynchronously at its pin and is released inside the block two edges of its
clock after the pin rises. No port takes or offers a transfer while the logic behind it is in
reset. ``score_ready`` rises at the fourth ``clk`` edge after ``rst_n`` rises, because the score
input is reset from a registered copy of the core reset. A beat offered at once is taken at the
fifth edge.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Output
     - While ``rst_n`` is asserted
     - While ``reg_rst_n`` is asserted
   * - ``score_ready``
     - low
     - unaffected
   * - ``p_valid``
     - low, also when it was high with ``p_ready`` low
     - unaffected
   * - ``stat_valid``
     - low
     - unaffected
   * - ``reg_ack``
     - low
     - low
   * - ``p_*``, ``stat_*`` data, ``reg_rdata``
     - not defined while their valid or ``reg_ack`` is low
     - not defined while ``reg_ack`` is low

A beat or word that was offered when ``rst_n`` was asserted is dropped. The first P beat after the
release belongs to a key tile whose first score beat was taken after the release. The inputs are ignored while their logic
is in reset. After ``rst_n`` the registers hold their reset values and the counters are 0. After
``reg_rst_n`` alone the registers keep their values and the streaming ports carry on without a
break.

At power-up, ``rst_n`` must be held low for at least two ``reg_clk`` cycles with both clocks
running. The ``reg_clk`` side of the register port (request, acknowledge and the settling count)
has synchronous resets, taken from either reset pin. Without a ``reg_clk`` edge during the reset,
its request flop keeps its power-up value, and the core can carry out one access with unknown
address and data when it leaves reset. After that, ``reg_clk`` may be stopped between register
accesses, since the streaming ports do not use it.

With ``scan_mode`` at 1 the reset pins drive the internal resets directly, and each reset pin must
be held low for at least two edges of each clock. The logic behind the registered copies of the core
reset sees a pulse one edge late. After a ``rst_n`` pulse over a single ``clk`` edge,
``score_ready``, ``p_valid`` and ``stat_valid`` can be high in the next cycle with their state from
before the reset. ``p_valid`` and ``stat_valid`` then offer data from before the reset, and a beat
taken on that ``score_ready`` is dropped. ``rst_n`` pulses that meet the limit behave as in
functional use, except that ``score_ready`` rises at the second ``clk`` edge after ``rst_n`` rises.

Scan
====

``scan_mode`` is 0 and ``scan_en`` is 0 in functional use. For shift, ``scan_mode`` is 1, both
clocks run at 100 MHz and ``scan_en`` is 1. Chains 0 to 7 shift on ``clk`` and chain 8 on
``reg_clk``.
