===========================
Spadefish-SMX specification
===========================

Spadefish-SMX is the online-softmax exponential unit of the GPU shader core. One instance sits in
each of the chip's 144 shader cores, beside the tensor unit, and turns the tensor unit's attention
scores into probabilities. The scores arrive already scaled to base 2, so the block computes
``P = 2^(x - M)``, where M is the running maximum of the row. It also keeps, for every row, the
maximum and the sum of P that the epilogue unit needs to normalize the result. The block is built
in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts.

Data flow
=========

The tensor unit works through a query block of 128 rows one key tile at a time. A key tile holds
128 x 128 scores and arrives as 256 beats on the score port. Each beat carries one chunk of 64
BF16 scores, namely one column half of one row, with the row index and the half bit. A query block
is a run of key tiles from one marked first to one marked last.

Each beat is written into eight score buffers at address ``{row, half}``. Buffer b takes scores
8b to 8b+7 of the beat. Every buffer holds two SRAM sets, so one key tile can be written while the
one before it is read. The read side walks the addresses 0 to 255 in order, so the two chunks of
a row reach the tiles back to back, half 0 first.

Buffer b feeds tile b. A tile holds eight exponential lanes. It first finds the ceiling of the
largest of its eight scores and sends it to the max unit in the top. The max unit merges the eight
tile maxima with the running maximum of the row and broadcasts the new maximum M, the shift
(``M_new - M_prev``) and the half bit back to every tile. Meanwhile the scores wait in a delay line
in the tile. Each lane then subtracts M, sends the integer part of the difference to the BF16
exponent and passes the fraction through a quadratic from a 16-entry coefficient table. The eight
P slices go back to the west strip, where a skid FIFO and an output register bank drive the P
port with the row, half and shift, so the tensor unit can rescale its accumulator.

Each P also enters the tile's sum tree in fixed point. A running sum per tile is loaded with the
half-0 chunk sum and, for half 1, shifted right by the shift and added. After half 1 the tile hands
its row sum to the top, which adds the eight tile sums and merges the result with the stored
maximum and FP32 sum of the row. The row statistics live in two register files, one per query
block parity. After the last key tile of a query block the bank is read out on the statistics port,
one 64-bit word per row.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Level
     - Job
   * - score input
     - top, west strip
     - registers the beat at the pins, checks for a repeated (row, half) and writes the eight buffers
   * - score buffers
     - top
     - eight buffers of two ``fakeram_256x128`` (sets 0 and 1), read in address order
   * - read control
     - top
     - issues the buffer and statistics reads, one per cycle, and runs the set swap
   * - max unit
     - top, central channel
     - merges the tile maxima with the running maximum, computes the shift, broadcasts both
   * - tile
     - ``smx_tile`` x 8
     - chunk maximum, score delay line, eight exponential lanes, sum tree, running sum
   * - row statistics
     - top, mid-height
     - two ``fakeregfile_128x64`` banks, FP32 merge, readout on the statistics port
   * - P output
     - top, west strip
     - skid FIFO, stall generation and the output register bank
   * - register port
     - top, north
     - request/acknowledge port on ``reg_clk`` and the register file on ``clk``

The ports, their timing and the register map are given in the Interface document.

Number formats and arithmetic
=============================

The arithmetic is defined bit for bit. The reference model and the RTL must agree on all bits of
each P and each statistics word. The exponent method follows the poster "SoftEx: a Low Power and
Flexible Softmax Accelerator with Fast Approximate Exponentiation" (sections "Schraudolph's method"
and "Our exp approximation"). The integer part goes straight into the exponent field and only the
fraction goes through a low-bitwidth polynomial. We use a 16-segment quadratic table instead of the
poster's two segments.

Score decode
------------

A score is BF16 ``{s, e[7:0], m[6:0]}``. Scores are decoded as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Score
     - Treatment
   * - e = 255, m = 0, s = 1 (negative infinity)
     - masked lane: P = 0, not counted in the maximum
   * - e = 255, m != 0 (NaN)
     - masked lane as above, and ERROR.nan is set
   * - e = 255, m = 0, s = 0 (positive infinity)
     - treated as +255 (the saturated value), and ERROR.inf is set
   * - e = 0 (zero or subnormal)
     - 0, for both signs
   * - otherwise
     - normal, converted to fixed point below

A normal score is converted to fixed point with 12 fraction bits, truncated toward zero and
saturated at 255::

    sig = {1, m}                                  8 bits
    if e >= 135:  mag_fix = 255 * 4096
    elif e >= 122: mag_fix = min(sig << (e - 122), 255 * 4096)
    else:          mag_fix = sig >> (122 - e)
    x_fix = s ? -mag_fix : mag_fix                21 bits signed, -1044480 .. 1044480

The clamp in the middle line does not change any value. At e = 134 the largest significand (255) gives
255 x 4096 exactly, and larger values only occur from e = 135 up.
Saturation keeps finite scores inside +/-255. Without it, a row of scores at -300 would give
P = 2^-45 for each score, which the fixed-point sum drops to a row sum of zero, and a score of 260
would give P = 32.

Chunk maximum
-------------

Each tile finds the ceiling of the largest unmasked score among its eight lanes::

    c = (max x_fix + 4095) >>> 12                 9 bits signed, -255 .. 255

When all eight lanes are masked, c = -256, which means "none".

Max merge and shift
-------------------

The max unit keeps M as a 9-bit signed integer, where -256 means that no unmasked score has been
seen. For each chunk it takes the previous maximum of the row::

    half 0:  M_prev = first key tile ? -256 : stored maximum of the row
    half 1:  M_prev = M of this row's half-0 chunk (the loop register)

    M_new = max(M_prev, c_tile0, ..., c_tile7)
    shift = M_new - M_prev                        9 bits unsigned, 0 .. 511

Half 1 depends on half 0 of the cycle before, so this merge is a one-cycle loop on 9 bits.

Exponential lane
----------------

Each lane works on the difference to the broadcast maximum, which is not positive::

    d_fix = x_fix - (M << 12)                     22 bits signed, <= 0
    i = d_fix >>> 12                              floor, -510 .. 0
    f = d_fix[11:0],  k = f[11:8],  t = f[7:0]

The top four fraction bits select a row of the coefficient table. c0 is unsigned with 13 bits
(1.12), c1 has 8 bits and c2 has 4 bits.

.. list-table:: Coefficient table
   :header-rows: 1
   :widths: 10 30 30 30

   * - k
     - c0
     - c1
     - c2
   * - 0
     - 4096
     - 89
     - 8
   * - 1
     - 4277
     - 93
     - 8
   * - 2
     - 4467
     - 97
     - 9
   * - 3
     - 4664
     - 101
     - 9
   * - 4
     - 4871
     - 105
     - 9
   * - 5
     - 5087
     - 110
     - 10
   * - 6
     - 5312
     - 115
     - 10
   * - 7
     - 5547
     - 120
     - 11
   * - 8
     - 5793
     - 125
     - 11
   * - 9
     - 6049
     - 131
     - 12
   * - 10
     - 6317
     - 137
     - 12
   * - 11
     - 6597
     - 143
     - 13
   * - 12
     - 6889
     - 149
     - 13
   * - 13
     - 7194
     - 156
     - 14
   * - 14
     - 7512
     - 163
     - 14
   * - 15
     - 7845
     - 170
     - 15

The table is a least-squares fit of ``2^(k/16 + u/16)`` with ``u = t/256`` over the 256 points of
each segment, rounded to the widths above. The lane evaluates::

    y = c0 + ((c1 * t) >> 7) + ((c2 * t * t) >> 17)          13 bits, 12 fraction bits, [1, 2)

and rounds y to 7 fraction bits, to nearest even::

    q = y >> 5
    q = q + (y[4] & (|y[3:0] | q[0]))
    if q == 256: q = 128, carry = 1   else carry = 0
    E = 127 + i + carry
    P = (E < 1) ? 16'h0000 : {1'b0, E[7:0], q[6:0]}

Results below the smallest normal are flushed to zero, and a masked lane gives ``16'h0000``.
Because ``d_fix <= 0``, E is at most 127 and P never exceeds 1.0. The largest score of a row gives
``d > -1``, so its P is at least 0.5.

Over the 4,096 values of f, the lane has a maximum relative error of 0.412% and a mean of 0.142%,
and 3,983 of the 4,096 results are the correctly rounded BF16. The reference model's test sweeps
every finite BF16 score with M set to its ceiling and to its ceiling plus one. Against
``2^(x_fix/4096 - M)`` the largest relative error is 0.412%, and against the true score
``2^(x - M)`` it is 0.420%, the extra part coming from the truncation of x to 12 fraction bits
(worst case 0x3CE9 with M = 1). The bound is therefore stated as 0.42% against the fixed-point
score and 0.43% against the true score, and the model test holds both.

Sums
----

Sums are unsigned fixed point with 24 fraction bits. A lane's P is turned into a sum value::

    P = 0:   v = 0
    else:    v = {1, q[6:0]}                      8 bits
             v = (E >= 110) ? v << (E - 110) : v >> (110 - E)     truncated

v is at most 2^24 (P = 1.0) and has 25 bits. The tile adds its eight lane values into a chunk sum T
of 28 bits (at most 2^27). The running sum S of the tile is a one-cycle loop::

    half 0:  S = T0
    half 1:  S = (S >> shift1) + T1               shift1 of 29 or more gives 0 for S >> shift1

where shift1 is the shift broadcast with half 1. S has 29 bits (5 integer, 24 fraction) and is at
most 2^28, which is 16.0 inclusive. The bound is reached. A row of 128 zero scores gives M = 0,
P = 1.0 for all sixteen scores of each tile, and a tile row sum of exactly 16.0. The tile's row-sum
output is S after half 1, with the same 29 bits. The top adds the eight tile sums into
``T_row`` (32 bits, at most 2^31, which is 128.0).

Row statistics merge
--------------------

The top merges ``T_row`` with the stored statistics of the row in FP32. Only positive values occur::

    old   = first key tile ? (M_old = -256, sum_old = 0) : stored {M_old, sum_old}
    s_tot = M_new - M_old                          0 .. 511
    a     = sum_old * 2^-s_tot                     exact, then 0 if a < 2^-126
    sum_new = round_to_nearest_even_fp32(a + T_row * 2^-24)

The sum is rounded once, from the exact value. A result below 2^-126 would be flushed to zero. It
cannot occur for nonzero inputs, and the rule is kept only to make the merge complete. The stored
word is ``{23'b0, M_new[8:0], sum_new[31:0]}``, where M_new is the row maximum after half 1. The
softmax denominator of the row is ``sum * 2^M``.

Special values
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Result
   * - NaN score
     - P = 0, not in the maximum, ERROR.nan
   * - negative infinity
     - P = 0, not in the maximum
   * - positive infinity
     - acts as +255 (P = 1.0 if it is the row maximum), ERROR.inf
   * - finite score beyond +/-255
     - saturated to +/-255
   * - zero or subnormal, either sign
     - acts as 0
   * - fully masked chunk
     - c = -256, so the chunk leaves M and the sum unchanged (shift 0)
   * - fully masked row in a query block
     - M stays -256, all P are 0, the sum is 0, and the word is ``{23'b0, 9'h100, 32'h0}``

Pipeline
========

Edge k is the clock edge at the end of cycle k. A read issued at edge 0 has its P on the pins
after edge 12. The requirement is at most 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Place
     - Action
   * - 0
     - top, read control
     - the SRAM samples the buffer address and enable (the read is issued only if ``stall_next`` is 0)
   * - 1
     - tile input
     - SRAM data, through the set multiplexer in the channel, registered at the tile input with ``in_valid``
   * - 2
     - tile
     - saturate and convert
   * - 3
     - tile
     - chunk maximum registered at the tile output (``max_out``)
   * - 4
     - top, max unit
     - eight chunk maxima, row data and the stored maximum registered at the max unit input
   * - 5
     - top, max unit
     - merge, M and shift registered (loop register and broadcast register)
   * - 6
     - tile input
     - broadcast ``{valid, M, shift, half}`` registered at the tile inputs
   * - 7 to 10
     - tile
     - subtract and split, table and quadratic, round to BF16, with the P slice registered at edge 10 (``p_data_out``)
   * - 11
     - top, west strip
     - P slices and row data written into the skid FIFO
   * - 12
     - top, west strip
     - the output register bank drives the pins

Scores wait in the tile delay line from edge 1 to edge 6. The tile may keep them as ``x_fix`` with
a mask bit or as raw BF16.

The sum path has no back-pressure. Lane values enter the sum tree when a valid P leaves the edge-10
register. The sum tree is registered one edge later and the running-sum loop register one edge
after that. The tile's row sum is registered with a one-cycle valid pulse after half 1. The top
adds the eight tile sums, merges them with the stored statistics in a pipeline without
back-pressure and writes the statistics bank.

The row's stored maximum and sum are read from the statistics bank with the row's half-0 buffer
read at edge 0. The data arrives at edge 1 and the stored maximum is registered at edge 3, so the
max unit has it at edge 4.

Flow control
============

``p_ready`` arrives 720 ps into the 1111 ps cycle, which leaves about 356 ps after the 35 ps
uncertainty. It therefore reaches only the clock-gate enables of the output register bank (enable
``p_ready | !p_valid``) and the read pointer of the skid FIFO. Because the bank loads whenever it
is empty, a receiver may wait for ``p_valid`` before it raises ``p_ready``. ``p_ready`` is pinned at
the middle of the P bits next to the bank's control flops.

Every valid beat enters the skid FIFO, which is built from flops and has no bypass. Its occupancy
sets a registered stall, ``stall_next`` (S_pre). The frozen stages use S, which is S_pre delayed
by one edge. Each tile registers S_pre into its own S, so all copies are equal and all frozen
stages freeze on the same edge. The stages from edge 1 to edge 10 advance with enable ``!S``,
gated also by their valid bit to save power.

The buffer and statistics reads are issued only when S_pre is 0. A read issued in cycle 0 is then
taken by the tile input at edge 1, because S in cycle 1 is S_pre of cycle 0.

The row-sum and statistics stages run on their valid bits alone. A stall made from ``p_ready``
directly would deadlock after an idle gap (the bank is empty and the receiver waits for
``p_valid``), and it would freeze the last row's statistics merge after the last P beat of a
query block.

Skid FIFO depth
---------------

The FIFO holds four beats. S_pre is set when the occupancy plus the beat written in the same cycle
reaches three. The derivation follows. When the output bank stops taking beats, the FIFO must still take
every beat that is past the point where the stall can hold it:

1. Count the edges from the first edge at which the bank keeps its beat to the first edge at which
   the frozen stages hold. The occupancy is seen by S_pre at one edge and by S at the next, and a
   beat can enter the FIFO at each edge up to the freeze.
2. Reads need no extra room, since a read is issued only while S_pre is 0 and its data is taken at
   the next edge, after which it moves with the frozen stages.
3. The depth is the occupancy at which S_pre is set plus the beats counted in step 1.
4. The threshold must lie above the steady-state occupancy with ``p_ready`` held high (a beat is
   written at edge 11 and taken at edge 12), so that an always-ready receiver never causes a stall.

With ``p_ready`` high, one beat sits in the FIFO and the occupancy plus the write is two, so a
threshold of three never fires in steady flow. Now let ``p_ready`` fall in cycle c with ``p_valid``
high. The bank keeps its beat at edge c, the pointers show it after edge c, S_pre rises at edge
c+1 and S at edge c+2, and the frozen stages hold from edge c+3. Beats still enter at edges c, c+1
and c+2, so one resident beat plus three gives four entries. The RTL checks with an assertion that
the FIFO never overflows, and the random stall runs reach an occupancy of four.

Each entry holds a P beat and its row data: 1,024 data bits, 7 row bits, half, first and 9 shift
bits, 1,042 bits in all. Occupancy comes from the pointers, so an entry has no valid bit.

SRAM reads
==========

The SRAMs do not hold their read data across a further clock edge. A buffer or statistics read is
therefore issued only in a cycle whose data will be taken at the next edge, which is why the read
control uses S_pre and not S. The statistics readout follows the same rule and reads a row only
when its output register will take the word.

Gating an SRAM's clock with the read stage's enable was considered as a way to hold a stalled read
and was rejected, because it also loses writes. A statistics bank is read and written within one
query block. With ``p_ready`` low for ten cycles just after row r's half-1 P has left the tiles,
the merge of row r, which has no back-pressure, writes the bank during the stall, and a gated clock
drops that write. The next key tile then merges row r with stale statistics. The score buffer's
macro is single-port, so at a set swap the first writes of key tile k+2 go into the set whose last
read of key tile k has just been issued. A stall at that point would gate away the writes of beats
that the source has already been told were accepted.

Key tile order and set swap
===========================

Key tile k is written to set ``k % 2``. Its reads start in the cycle after its last write is
captured in the SRAM. The writes of key tile k+2 start in the cycle after the last read of set
``k % 2`` is issued. With an always-valid source and always-ready receivers, a key tile then takes
exactly 256 cycles, the target. There is no spare cycle at the swap, and one cycle lost at each
swap would give 257 cycles per key tile. The sustained workload run of the testbench prints
``FIGURE tile_cycles N`` and ``FIGURE lanes N``.

Only eight lanes per tile meet 256 cycles, one 128-bit buffer word of eight scores per tile and
cycle. ``LANES`` in ``smx_pkg`` is fixed at 8. With 6 or 7 lanes a tile would need a gearbox at its
input to take each buffer word over more than one cycle, and the target would become
``16,384 / (LANES x 8)`` cycles per key tile (about 341 and 293). That gearbox is not built.

``CONTROL.pause`` stops a new key tile from starting its buffer read. A key tile whose read has
started completes. The writes go on until both sets are full.

Statistics banks
================

The two banks alternate by query block. The bank parity starts at 0 and toggles after each key
tile with ``last`` set. A row's stored ``{M, sum}`` is read with its half-0 buffer read and
written once per key tile by the merge.

After the merge of row 127 of a last key tile has been written, the bank is read out on the
statistics port, rows 0 to 127 in order. The next query block works in the other bank meanwhile.
The buffer read of a key tile with ``first`` set does not start until the bank that it will use
has finished its readout, so the query block after next cannot overwrite rows that have not been
read out.

The first key tile after a core reset is treated as a first key tile, whatever ``score_first``
says, and its P beats carry ``p_first = 1``. The banks are not cleared by reset, so this keeps
their contents out of the merge.

Error registers
===============

ERROR holds three sticky bits, and the register map is given in the Interface document, section
"Registers". ERROR.nan and ERROR.inf are set when a chunk holding a NaN or a positive infinity is
read from the buffer. The score input sets ERROR.duplicate when it takes a beat for a
``(row, half)`` that the current key tile has already written.

Release 1.1 adds one register, DUPLICATE at 0x1C, so that software can find the beat that set
ERROR.duplicate. The score input passes the row and half of each beat it writes to the register
file, and DUPLICATE takes them, with its valid bit at 1, when the beat is a duplicate while
ERROR.duplicate is 0. While the bit stays 1 the register holds, and later duplicates do not
overwrite it. A write of 1 to ERROR.duplicate clears the register with the bit. When that write
meets a new duplicate at one edge, the hardware set wins for the bit, as it does for every error
bit, and DUPLICATE takes the new beat. Its valid bit therefore always equals ERROR.duplicate.
DUPLICATE reads 0 after ``rst_n``. In releases 1.0 and 1.0.1 the address 0x1C is not mapped and
reads 0, like every address that the map does not list.

ID reads 0x534D5802 in release 1.1 and 0x534D5801 in 1.0 and 1.0.1. Its low byte is the revision,
which lets software tell 1.1 from 1.0. Nothing else changes in 1.1. The ports, the pins, the
outline, the tile and every other register are those of release 1.0.1.

Resets
======

Each clock domain has its own reset synchronizer (``smx_reset_sync``). It asserts asynchronously,
releases after two edges of its clock and is bypassed while ``scan_mode`` is 1. The
core reset reaches the tiles through registered copies, as the tiles' synchronous ``rst_n``. Flops
behind a synchronizer have a synchronous reset or none. A flop with a synchronous reset has its
clock gate opened by the reset (enable or reset), so a frozen stage cannot keep a beat through a
reset. Each handshake output (``score_ready``, ``p_valid``, ``stat_valid``, ``reg_ack``) is ANDed
after its output flop with its domain's synchronized reset, which is asserted asynchronously.

``rst_n`` alone clears the core. Both sets become empty and a partly written key tile is dropped.
The pipeline and skid FIFO are emptied, the bank parity returns to 0, a readout in progress is abandoned,
and the registers return to their reset values. The SRAM contents are left as they are. A register
access that is pending or that arrives during the reset waits and is served after the release.
``reg_ack`` also sees the core reset, synchronized to ``reg_clk``.

``reg_rst_n`` alone clears the register port on ``reg_clk`` and holds ``reg_ack`` low. The core
goes on, and the registers, which are on ``clk``, keep their values. An access in flight may or
may not take effect. The next access after the release is served normally, including one that
starts in the first ``reg_clk`` cycle after the release.

Two details of the register port make these outcomes hold. After its own reset the ``reg_clk``
side passes no request to ``clk`` until it has seen the completion of the previous access low, so
the ``clk`` side always sees the request low between two accesses. The core reset on ``reg_clk``
clears the acknowledge state as well as masking ``reg_ack``, so a request held through a core
reset is carried out after the release and not answered with data from before it.

After either reset the ``reg_clk`` side waits for four low samples in a row of the synchronized
completion before it sends a request. The ``clk`` side may still hold the completion of an aborted
access, or have it in the synchronizer, and four ``reg_clk`` cycles cover that as long as ``clk``
is at least as fast as ``reg_clk``. That holds in both modes (900 against 250 MHz in ``func``,
100 MHz on both in ``shift``). A register write aborted by ``reg_rst_n`` can land once or not at
all, and a request held through the reset is then served again (Interface, section "Where requests
meet"). A request held through a very short ``rst_n`` pulse can also be carried out twice. A
repeated write has the same effect as one, except that a repeated clear of ERROR or of a counter
also clears what was set or counted between the two.

The port behaviour in each case, and how long each reset must be held, are given in the Interface
document, section "Resets".

Floorplan
=========

The sizes below are first estimates. The first synthesis replaces them with its own cell counts
and areas.

A tile holds about 26,000 cells of about 0.13 um2 each, or 3,380 um2 of cells. At the starting
utilization of 58% that is 5,830 um2 of tile. The top is a 2:1 rectangle with its long edge on the
west, facing the tensor unit. From west to east it holds:

* a west strip for the port registers, the score input bank, the skid FIFO and the output bank
* the SRAM block in four bands of four ``fakeram_256x128``, one band per tile row
* the tile array of two columns and four rows, with the max unit in the channel between the columns

Band r holds the buffers of tiles r and r+4. Each buffer's two SRAMs face each other across an 8 um
channel that holds their set multiplexer, with the pins (all on one edge, M4) toward the channel.
The west column holds tiles 0 to 3 and the east column tiles 4 to 7. The east column's traffic
crosses the west tiles on M6 and M7, which the tiles leave free.

The die height is set by four tile rows and three channels, the width by the west strip, the SRAM
block and two tile columns, and the 2:1 ratio links the two. With the tile area fixed, a tile of
about 55 x 106 um closes the loop.

.. list-table:: Width, west to east
   :header-rows: 1
   :widths: 60 20

   * - Item
     - um
   * - west strip
     - 18
   * - SRAM block, 4 x 16.72 plus two 8 um channels
     - 83
   * - channel between the SRAM block and the west tiles
     - 7
   * - two tile columns, 2 x 55
     - 110
   * - channel between the tile columns
     - 12
   * - east margin
     - 2
   * - die width
     - 232

.. list-table:: Height, south to north
   :header-rows: 1
   :widths: 60 20

   * - Item
     - um
   * - four tile rows, 4 x 106
     - 424
   * - three channels between tile rows, 3 x 12
     - 36
   * - south and north margins, 2 x 2
     - 4
   * - die height
     - 464

The die is about 232 x 464 um, or 108,000 um2. The channels between tiles are 12 um, the most the
floorplan allows. The SRAMs are 84 um tall in a band pitch of 118 um. The SRAMs of bands 1 and 2
are moved about 11 um away from the middle, which opens a gap of about 56 um at mid-height for the
two ``fakeregfile_128x64`` (8.36 x 33.6 um) and the statistics logic, next to the statistics pins.
The max unit sits in the central channel at mid-height, so the maxima and the broadcast travel at
most about half the die height.

The west edge carries 2,153 signal pins (score 1,036, P 1,044, statistics 73). Over 464 um that
is about 0.215 um per pin, or 4.5 tracks of M4 at its 48 nm pitch. The pins alternate between M4
and M6. Each band's score and P bits are pinned at that band's height, so band r's 512 data pins
share its 118 um, about 0.23 um per pin. The register port and scan pins are on the north edge.

Tiles route on M1 to M5 and have their power pins on M5. The top routes M1 to M7 and carries power
on M8 and M9, joined to the tiles' M5 through M6 and M7 straps.

Outlines at RTL freeze
----------------------

The first synthesis gave the tile 2,182 um2 of cells (18,118 cells, fewer than estimated), so at
58% the tile came out smaller than the estimate above. The floorplan scripts derive both outlines
from that area, and they are fixed at the RTL freeze:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Die (um)
     - Die area (um2)
     - Core area (um2)
   * - ``smx_tile``
     - 45.792 x 86.400
     - 3,956.4
     - 3,712.0
   * - ``spadefish_smx``
     - 218.7 x 437.4
     - 95,659
     - set by the macros and channels

The tile's cells fill 58.8% of its core at the floorplan.

Clocking
========

``clk`` enters on the north edge above the central channel, and the top's tree is built for its
registers and clock gates alone. The macro clock pins are taken off the net before the tree is
built, because the tree builder would otherwise put the SRAMs, the tiles and the clock gates on one
macro tree. Afterwards each macro pin is hung, through a BUFx8 of its own, on the node of the
ungated tree whose arrival comes nearest its target. An SRAM's buffer stands at its pin, with 2 ps
charged for each micron of unbuffered wire back to the node. A tile's buffer stands at its node
and drives the wire to the tile pin, counted at 0.3 ps a micron, since a tile pin can lie over
100 um from every node that suits it. The target of an SRAM pin
is the median arrival at the registers, so the read control at edge 0 and the tile input at edge 1
see the macro clock like any other register. Each tile has its own tree behind its clock pin, whose
delay its view gives as clock tree arcs (149 to 218 ps at the slow corner), so the target of a tile
pin is the registers' median less the mean of those arcs. Both
clock pins of a ``fakeregfile_128x64`` (``rclk`` and ``wclk``) are on ``clk``. The port registers
on the west strip are balanced to within a few tens of picoseconds of their mean arrival, which is
the reference for the port budgets.

``reg_clk`` is a small tree at the north end for the register port. It meets ``clk`` only through
two-flop synchronizers (``smx_sync``).

``rst_n`` and ``reg_rst_n`` have no port registers. In ``func`` each goes only to the
asynchronous pins of its reset synchronizers (``rst_n`` to one on ``clk`` and one on ``reg_clk``,
``reg_rst_n`` to one on ``reg_clk``), since ``scan_mode`` at 0 blocks the test bypass. They are
therefore asynchronous inputs with no input delay. Each is bounded by one core period from the pin
(``set_max_delay -ignore_clock_latency`` of 1111 ps, no hold check), and the synchronizers time the
release. In ``shift`` both are held high and keep their budget of half a period.

Every pipeline register is clock-gated by its stage enable through ``smx_clock_gate`` (ICGx1, test
enable on ``scan_en``). The clock uncertainty is 35 ps for setup and 8 ps for hold. Setup is checked
at SS with 5% OCV, and hold at SS and FF. Both SRAM types have typical views only, so their timing
gets a 10% derate and figures that rest on them are estimates. The SRAM inputs need about
50 ps of hold buffering at every corner.

Port budgets between top and tile
=================================

Each tile port is registered at the tile boundary, so each crossing is a path from a register in
one level to a register in the other. The tile is timed with the input and output delays below,
counted from the mean clock arrival. The top gets the rest of the 1111 ps cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Tile ports
     - Delay outside the tile
     - Reason
   * - ``in_data``, ``in_valid``
     - 650 ps (input)
     - SRAM clock to data, set multiplexer and channel wire in the top
   * - all other inputs and outputs
     - 600 ps
     - wire across the array and into the max unit or the west strip

The tile's routed sign-off meets these budgets at every corner (setup slack 54 ps at the slow
corner). The tile uses about 300 ps of its 511 ps on its worst output, so the top could be given
more there if it needs it. Timing is also checked flat across both levels.

Power and IR drop
=================

The static IR limit is 3% per rail. The drops of the two levels add, so the limit is shared as
2.7% for the top (bumps to the tile pins) and 0.3% for the tile (its M5 pins to its cells). The top
gets the larger share because it carries the SRAMs. For IR analysis each ``fakeram_256x128``
takes 5 mW and each ``fakeregfile_128x64`` 2 mW, which gives 84 mW of an estimated block total near 170 mW.
The 80 mW of the buffers falls on four bands of 83 x 84 um, about 2.9 W/mm2, so the M9 straps are
at half pitch over the SRAM block. The tile's own drop was measured at 0.084% on VDD and 0.078% on
VSS, fed over its M5 pins.

Bump model
----------

The top is fed from a flip-chip bump array over the die, and its IR analysis feeds each rail where
that rail's bumps land on M9. The array is staggered. Rows are 25 um apart and alternate between
VDD and VSS, the bumps in a row are 43.2 um apart, and every other row is shifted by half that
pitch. Each rail therefore has a bump every 43.2 um along its rows and every 50 um up the die,
which is what a chip with a fine-pitch array of about 50 um per rail gives the block. The four
nearest neighbours of a bump, 33 um away, are on the other rail, which keeps the supply loops
short. The pitch of 43.2 um in a row is twice the strap pitch, the nearest to 50 um that keeps
every pad over straps of its own rail.

The pads are 16 um square. A column sits 7.5 um east of the west edge of a regular VSS strap. Its
pads cover that whole strap pair and, over the SRAM block, also the extra pair 10.8 um further east
(15 um across both pairs). The rows are centred on the die height and every pad lies inside the
die.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - rows
     - 17, at y = 18.7 + 25 j um (j = 0 to 16), VDD in even rows
   * - bumps in a row
     - 5, at x = 11.86 + 43.2 i um (VDD) and 33.46 + 43.2 i um (VSS), i = 0 to 4
   * - pad
     - 16 x 16 um
   * - VDD bumps, feed points
     - 45, 63
   * - VSS bumps, feed points
     - 40, 56

A bump feeds each M9 strap of its own net whose full width passes under the pad, at the middle of
the part under the pad. Bumps over the SRAM block cover two straps of their net and the others
one. ``scripts/bump_sources.tcl`` lays the array out on a database with the grid and writes the
points into the top's sign-off configuration. It stops with an error when a pad leaves the die or
covers no strap of its net. The points follow from the die and the grid alone and are written
again whenever either changes. Every point lies on an M9 strap of its own net in the floorplan
database.

The SRAM bands set the drop. The loads below are the ones used for IR analysis. The tile's comes
from its own sign-off run, and the SRAMs' are assumed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 20

   * - Load
     - Power (mW)
     - Area (um2)
     - W/mm2
   * - SRAM band, four ``fakeram_256x128``
     - 20
     - 84 x 84
     - 2.8
   * - ``fakeregfile_128x64``
     - 2
     - 8.4 x 33.6
     - 7.1
   * - ``smx_tile``
     - 2.92
     - 45.8 x 86.4
     - 0.74

With these figures the SRAMs and tiles come to 107 mW, or 153 mA per rail at 0.7 V. The top's own
logic has not been measured. If it takes the rest of the 170 mW estimate, each rail carries
243 mA, on average 5.4 mA a VDD bump and 6.1 mA a VSS bump. Over an SRAM band a bump's share of
43.2 x 50 um draws 8.8 mA, which is where the drop peaks. A register file draws only 2.9 mA, and a
bump of each rail lies within about 17 um of both of them.

Our hand estimate of the worst drop over an SRAM band takes 0.4 ohm per square on M8 and M9, which
the kit leaves without a value, and the kit's values below them (0.40 ohm per square on M7, 0.38
on M6, 0.46 on M5). It adds the worst case of each part of the path, from a bump midway between
two M8 straps down to the SRAM pins:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path
     - Drop (mV)
   * - two M9 straps from the pad to the nearest M8 straps, 10.8 um each way
     - 6
   * - M8 and M9 mesh across the bump's share
     - 2 to 3
   * - M7 straps from M8 down to the nearest M6 straps
     - 3.4
   * - M6 straps to the SRAMs' M5 grid
     - 3.4
   * - M5 grid, vias and SRAM pins
     - 1 to 2
   * - total, estimate
     - 16 to 18 (2.3 to 2.6%)

The budget of 2.7% (18.9 mV) is expected to hold, but by only 1 to 3 mV. The sum is pessimistic,
since the worst cases of the parts do not fall on one point, while SRAMs that draw more than 5 mW
would use the margin up. About 40% of the estimate lies in M7 and M6, which keep their full pitch
over the SRAM block, and that is where the grid would be strengthened if the top misses its
budget. The drop itself is measured by the ir check of the top's sign-off run with these feed
points.

The estimate missed where the drop lies. Run signoff-2 read 4.60% on VDD and 4.73% on VSS at the
register files, and a trace of that run by layer (``scripts/ir_trace.py``) put two thirds of it in
M8 and M9. The bump rows are 25 um apart, while the M8 straps had a pitch of 21.6 um, so a bump
between two straps sent its whole current along a 1.6 um M9 strap (0.25 ohm a micron) to the next
crossing, and only one M8 strap of each rail reached each register file. The M8 straps now come
in pairs every 10 um, placed so that a strap of each rail lies under every bump row of that rail.
On signoff-2's layout with only the grid rebuilt, the ir check read 2.23% on VDD and 1.95% on VSS
(trial ir-2 in runs/spadefish_smx-ir.rst). The same density without that alignment read 2.96%.

Threshold voltage plan
======================

Timing is closed first with LVT as the base flavour and SLVT only where repair needs it. Leakage is
then recovered on the routed database by an ECO that swaps flavours by slack. The mix at each level
must end with SLVT at most 32% and RVT at least 30% of the cells. The swaps leave alone the two
one-cycle loops (the max merge and the tile running sum), the max broadcast and the ``p_ready``
path, so recovery cannot reopen them.

Cell estimates
==============

The customer's estimates were 26,000 cells for a tile and 14,000 for the top's own logic. The top's
port logic alone passes 14,000. It has about 2,080 port register flops, a skid FIFO of four entries
of 1,042 flops, an output bank of 1,043 flops, about 2,230 port buffers and the hold buffers at the
SRAM inputs, before the max unit, the statistics merge and the register file. The plan therefore
carried about 22,000 cells for the top.

The first synthesis of each level replaces these estimates (cells after synthesis, before scan and
placement):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Estimate
   * - ``smx_tile`` (LANES = 8)
     - 17,892
     - 2,047
     - 91
     - 26,000
   * - ``spadefish_smx`` (own logic)
     - 26,940
     - 8,413
     - 110
     - 14,000 (22,000 corrected)

LANES may be 6, 7 or 8. Fewer lanes make a smaller tile, and the tile is already below its
estimate at eight lanes, so eight lanes come nearest the 26,000 cells. Eight is also the only
value that meets 256 cycles per key tile, so LANES is 8.

Scan
====

Full scan runs in the ``shift`` mode with both clocks at 100 MHz. The chains follow the clock
domains. Chains 0 to 7 are ``clk`` chains, and chain i runs through a segment of top flops and then
through the chain of ``u_tile`` i. Chain 8 holds the ``reg_clk`` flops. ``scan_in`` and
``scan_out`` are therefore 9 bits wide. The RTL ties ``scan_out`` to 0 and leaves ``scan_in``
unread, and the chains are swapped and stitched by location after synthesis.

Outside shift, ``scan_en`` is held low, so the functional constraints hold it at 0 by case analysis
and its paths are timed in ``shift`` only, where the port has half of the 10 ns period on each
clock, into the ``clk`` flops, clock gates and tiles from ``clk`` and into the chain 8 flops from
``reg_clk``. The flow's
own constraints leave it free, with its setup counted from the clock edge, so that the shift paths
behind it still get hold repair.

ASAP7 scan flops have no asynchronous reset, which is why the flops behind the synchronizers have
a synchronous reset or none. The synchronizer flops themselves keep their asynchronous reset, stay
out of the chains, and are bypassed by ``scan_mode``. Clock gates open on ``scan_en`` during
shift.
