========================
Dinant-DMP specification
========================

Dinant-DMP recovers 100GbE from up to four ODU4 tributaries. Each tributary
arrives as 128-bit OPU4 payload words from the OTN framer. A channel slice drops
the GMP stuff bytes, writes the packed client bytes into an elastic store, finds
the 514-bit block boundaries, rebuilds eight 64B/66B blocks from each block,
checks the Ethernet stream and passes two 66-bit blocks per cycle, with its
error events, to the traffic analyzer. A register port on its own clock sets the
thresholds and reads the counters.

The block is one flat layout in ASAP7 at 1.475 GHz, with its own clock
distribution. Setup is timed at SS (0.63 V, 100 C), hold at SS and FF. You find
the ports, the register map and the behaviour at each reset in the interface
specification.


Configuration
=============

The top module is ``dinant_dmp`` with the parameter ``NUM_CHANNELS`` (2 to 4).
Four slices were planned, at an estimate of 19,000 cells each and 6,000 common,
82,000 in all. The first synthesis of the full RTL gave 109,072 cells with four
slices, about 27,000 a slice, so ``NUM_CHANNELS`` is set to 3, the value whose
count (82,733 cells) lies nearest the planned 82,000. The slices are larger
than estimated because every register with an enable takes a multiplexer cell
in this library, which has no enable flip-flop, and because the store's fill
delay and the 48-bit counters cost more than planned. The figures by unit are
in the run records.

The port list does not change with ``NUM_CHANNELS``. The slices that it leaves
out are not built, their inputs are not read and their outputs are driven 0.
With three channels the tester checks three tributaries at a time.

A four-channel derivative, ``dinant_dmp_x4``, builds the same RTL with the
define ``DINANT_DMP_CHANNELS`` set to 4, and with the patches of its releases
2.1 to 2.3 applied to a copy, so that an analyzer instance checks all four
tributaries of its port at once. It has its own outline, floorplan,
clock trunk and sign-off configuration, described in the Four-channel
derivative section. Without the define the RTL builds three slices, as
before.

A slice accepts one payload word and emits up to two 66-bit blocks per cycle.
At 1.475 GHz that is 2.95 G blocks/s against the 1.5625 G blocks/s of 100GbE.

======================  ======================================================
Item                    Value
======================  ======================================================
Core clock              ``clk_core``, 678 ps
Register clock          ``clk_reg``, 4 ns, asynchronous to ``clk_core``
Scan shift              both clocks at 5 ns, ``scan_en`` = 1
Store                   8 macros of 128 x 64 bits per slice
Channels built          3 (24 macros)
Cells (synthesis)       82,733 with three slices
======================  ======================================================


Data path
=========

Every unit of a slice runs on ``clk_core``. The data-path registers sit behind
the slice's clock gate, and the output registers, the register node, the
configuration and the counters are on the ungated clock.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Work
     - Stages
   * - ``gmp_demapper``
     - Data or stuff decision for 16 lanes, compaction, rotation to the store's
       byte position
     - 4
   * - ``elastic_store``
     - Byte write pointer and its fill delay, four banks of two macros, read-data
       capture registers
     - 1 write, 1 read
   * - ``block_aligner``
     - Word and offset pointer, 640-bit window, 514-bit shifter, hunt and lock
     - 2
   * - ``reverse_transcoder``
     - Flag and control-row decode, verdict, rebuild of eight 66-bit blocks
     - 2
   * - ``stream_checker``
     - Block-type and sequence checks, CRC-32 over 128 bits per cycle
     - 3

Bit order
---------

Everything is least significant bit first.

* Lane ``i`` (0 to 15) of channel ``c`` is ``rx_data[128c + 8i +: 8]``, and
  lane 0 is the first byte in time.
* The packed stream is the sequence of data bytes, stuff removed, in arrival
  order. Stream bit ``8b + k`` is bit ``k`` of packed byte ``b``.
* Store word ``w`` holds packed bytes ``16w`` to ``16w + 15``, byte ``m`` in
  bits ``[8m+7:8m]``, so word bit ``i`` is stream bit ``128w + i``.


Block formats
=============

514-bit block
-------------

The 514-bit block is the 513B block of the OTN interface recommendation's 512B/513B
transcoding annex with one more check bit. Block bit ``n`` is stream bit
``start + n``. The rows are not scrambled.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Block bits
     - Content
   * - 0
     - Flag F, 1 when the block holds at least one control row
   * - 1
     - Flag check, which must equal NOT F
   * - ``2 + 64r`` to ``2 + 64r + 63``
     - Row ``r`` (0 to 7). Row bit ``m`` is block bit ``2 + 64r + m``

The legal flag fields (bit 0, bit 1) are (0, 1), a block of eight data rows, and
(1, 0), a block with control rows. The fields (0, 0) and (1, 1) are illegal.

A data row is the 64-bit payload of a data block, payload byte ``k`` in row bits
``[8k+7:8k]``. A control row carries:

=============  ==========================================================
Row bits       Field
=============  ==========================================================
0              FC, 1 when another control row follows
3:1            POS, the position (0 to 7) of the block among the eight
7:4            CB TYPE, the block type in four bits
63:8           Payload bytes 1 to 7 of the control block
=============  ==========================================================

With F = 1 the control rows come first, in rising POS. Every control row has
FC = 1 except the last, which has FC = 0. The data rows follow in their original
order and take the positions that no POS names.

========  =========  ========  =========  ========  =========
CB TYPE   Type       CB TYPE   Type       CB TYPE   Type
========  =========  ========  =========  ========  =========
0         unknown    5         0x55       A         0xAA
1         0x1E       6         0x78       B         0xB4
2         0x2D       7         0x4B       C         0xCC
3         0x33       8         0x87       D         0xD2
4         0x66       9         0x99       E         0xE1
\                    \                    F         0xFF
========  =========  ========  =========  ========  =========

CB TYPE 0 is a header error.

66-bit block
------------

On ``tx_data`` a 66-bit block has its sync header in bits ``[1:0]`` and its
payload in bits ``[65:2]``, payload byte ``k`` in bits ``[2+8k+7:2+8k]``. Block
bit 0 is sent first, so the standard's sync header 01 of a data block reads
``2'b10`` in ``tx_data[1:0]`` and the 10 of a control block reads ``2'b01``.
Payload byte 0 of a control block is its block type. The
blocks follow the Ethernet standard's 64B/66B PCS clause.


GMP demapper
============

A frame is 950 valid words (15,200 bytes). A word is accepted only with
``rx_valid`` = 1, and ``rx_frame_start`` and ``rx_cm`` are read only with
``rx_valid`` = 1.

Data rule
---------

Byte ``j`` of a frame, counted from 1 to 15,200, is data when

   (j x Cm) mod 15,200 < Cm

Lane ``i`` of frame word ``k`` (``k`` from 0) is byte ``j = 16k + i + 1``, so lane
0 of the first word is ``j`` = 1. For Cm = 14,622, byte 1 gives 14,622, which is
not below Cm, so it is stuff, and byte 2 gives 29,244 mod 15,200 = 14,044, so it
is data. Cm = 0 is legal and the frame carries no data.

Cm timing
---------

The Cm presented with a frame start (``rx_valid`` and ``rx_frame_start``) applies
to the next frame, as GMP carries Cm one frame ahead.

Framing
-------

After a reset or a restart of the slice the demapper is out of frame. The first
word with ``rx_frame_start`` puts it in frame. That frame's Cm is unknown, so the
frame is dropped and no byte of it is written, while its ``rx_cm`` is kept for
the next frame.

Out of frame no byte is written. In frame, ``rx_frame_start`` is expected on valid word 0 of each frame and on no
other word. A missing start (word 0 without it) or an early one (on any other
word) is a frame start error. The word is not written and the demapper goes out
of frame. An early start is also taken as the first frame start after the error,
so that frame is dropped and its Cm kept.

A Cm above 15,200 is a Cm range error, and the frame it announces is dropped
whole. A valid Cm that differs from the previous valid Cm by more than CM_STEP
is a Cm step error, and the new Cm is used anyway. The Cm read with the frame
start that puts the demapper in frame, and the one read with the first frame
start after a Cm range error, are not step-checked. The Cm read with the next
frame start is checked against it.

Each data byte is written to the store in order, and the store's byte write
pointer advances by the number of data bytes in the word.


Elastic store
=============

Banks and macros
----------------

A slice has four banks, each of two ``fakeregfile_128x64`` macros behind the
``ram_128x64_1r1w`` wrapper. Bank ``b`` holds word ``w`` when ``w mod 4 = b``, at
row ``(w / 4) mod 128``, so the store holds 512 words. Macro 0 of a bank holds
bytes 0 to 7 of the word (bits 63:0) and macro 1 bytes 8 to 15. The macros
register their read address, so read data follow the edge after the address.

Macro clocks
------------

Each bank has two clock gates on the ungated core clock, one for the ``wclk``
pins and one for the ``rclk`` pins of its two macros. The write gate is enabled
by the bank's write enable, which is exactly the macros' ``wen_in``. The read
gate is enabled by the aligner's read decision for the bank, taken before the
row-copy bypass diverts a read, so it is high in every cycle in which
``ren_in`` is high and also in every cycle whose read the copy serves. With
FILL at 0 that is about half of the block reads, in which the macros see an
``rclk`` edge with ``ren_in`` low. A macro therefore sees a clock edge in every
cycle in which it is written or read. The store checks this rule in simulation
at every data-path clock edge and stops the run when a write or read enable is
high while its gate's enable is low. As built, each gate's enable is the access
enable or contains it, so the check guards the rule against a later change of
the enables.

While a slice is disabled its data path is held in reset, where no bank is
written or read, so both gates of every bank stay closed.

Byte-masked writes
------------------

The write pointer P counts bytes. It has 14 bits: the byte position in the
8,192-byte ring and one wrap bit. A write cycle writes ``n`` data bytes (0 to 16)
from P. It fills word ``A = P / 16`` from byte ``P mod 16`` and, when it runs past
byte 15, word ``A + 1`` from byte 0. One 128-bit write bus carries the bytes
rotated to their byte positions, with one byte mask for each of the two words.
The two words always lie in different banks.

Every data byte is in the store one edge after the write register holds it, so
no block waits for a later payload word to complete its last word.

Fill and delay structure
------------------------

The fill F is a number of core cycles, from 0 to 63 (register FILL). The store
keeps a 64-entry history of P, one entry per cycle, and gives the aligner the
pointer of exactly F cycles ago. A block is therefore read no earlier than F
cycles after its last byte was written, whatever Cm and ``rx_valid`` do.

Raising FILL while traffic runs moves the delayed pointer back in time, so the
store then holds less than the fill and signals underflow. Lowering FILL while
traffic runs is seamless, since blocks only become due earlier and the aligner
still reads at most one block per four cycles.

Row-copy bypass
---------------

A read never takes data from a macro row at the edge at which that row is
written. The store keeps a register copy of the word being filled. When the
aligner reads that word at the edge at which it is written, the store returns
the copy, which holds the word's content before that edge. The bytes written at
that edge lie past the block's last byte, so the block is complete. No read
waits, and the design does not depend on the macro's read-during-write
behaviour.

Occupancy and restart
---------------------

The occupancy is the write word pointer of the bytes already written to the
macros minus the aligner's current word pointer W, taken at every edge. The
store overflows when the occupancy exceeds OCC_LIMIT. In normal traffic
the store holds about F + 6 words, so an overflow shows a fill or a limit set
beyond the traffic. The store underflows when the delayed write pointer falls
behind the end of the last block the aligner has read.

Either case raises a store event, counts once and restarts the store:

* the write pointer and every entry of the delay history return to 0,
* the aligner's pointer returns to (0, 0) and the aligner hunts,
* lock is dropped without a lock event or a LOCK_LOST count,
* the transcoder's and checker's frame state are cleared, and a frame in
  progress is abandoned without being counted.

The demapper keeps its framing and writes its next data bytes from pointer 0.

The store restarts a few cycles after the occupancy first exceeds OCC_LIMIT or
the underflow condition holds, and which of the payload words then in the
demapper are dropped is free. When both happen in one cycle, STORE_OVERFLOW and
STORE_UNDERFLOW each count once, with one STORE event and one restart.


Block aligner
=============

Pointer and reads
-----------------

The pointer is a word address W (10 bits with wrap) and an even bit offset
``o`` (0 to 126). The block at (W, o) is stream bits ``128W + o`` to
``128W + o + 513``, which lie in words W to W + 4, its last bit always in W + 4.
Every block starts on an even bit because GMP moves whole bytes and the block
stream starts on a byte boundary.

A block is due when the delayed write pointer has passed its last byte, that is
when ``floor((128W + o + 513) / 8)`` is below the delayed P, modulo the ring.
At the edge where the block is due, words W + 1 to W + 4 are read from the four
banks at once, one read per bank. The held word W is read alone into its own
register in an earlier idle cycle, once the delayed pointer has passed it. The
read addresses come straight from the next-pointer logic, because the macros
register them.

After a block the pointer moves 514 bits to ``(W + 4 + carry, (o + 2) mod 128)``,
plus a slip of two more bits when the hunt rules call for one. A block is just
over four words and at most one word arrives per cycle, so blocks complete at
least four cycles apart. The fill delay is exact, so due times keep that
spacing, and the aligner reads at most one block per four cycles. That leaves
the idle cycles for the held-word read and matches the transcoder's four cycles
per block.

Verdict
-------

The transcoder decodes each block and registers its verdict at edge R + 4 after
the read edge R:

==============  ===========================================================
Term            True when
==============  ===========================================================
flag_ok         the flag field is legal
has_control     F = 1 and the field is legal
header_ok       the FC chain closes, POS rises strictly and no CB TYPE is 0
types_ok        none of the eight rebuilt blocks is a type error
seq_ok          none of the eight rebuilt blocks is a sequence error, judged
                from the unknown state with the checker's rules
==============  ===========================================================

Hunting
-------

While hunting, each block falls into one of three classes:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Class
     - Condition
     - Effect
   * - counts
     - flag_ok, has_control, header_ok, types_ok and seq_ok
     - the good count rises by one
   * - fails
     - not flag_ok, or has_control without header_ok, types_ok and seq_ok
     - slip, good count to 0
   * - neutral
     - a legal all-data field (0, 1)
     - none, but HUNT_DATA_LIMIT neutral blocks in succession fail once

The verdict of block ``n`` arrives after block ``n + 1`` may already have been
read. A failure of block ``n`` therefore makes the pointer slip two bits after
block ``n + 1``, which is still at the old offset and is not judged. The good
count and the neutral count restart at 0 after every failure.

LOCK_GOOD counting blocks in a row, with neutral blocks between them, declare
lock. The block whose verdict completes the count is the first block emitted.
Every 257 slips without lock, one sweep of the even offsets, the aligner raises
a hunt timeout (event LOCK, counter HUNT_TIMEOUT). The slip after a loss of lock
is the first of a new count, and a lock gain, a hunt timeout, a store restart, a
disable and a core reset restart the count at 0. Hunting counts nothing else.

Only blocks with control rows count toward lock because the rows are not
scrambled. An idle line repeats one block, and POS bits and all-data payloads
read as legal flag fields at false offsets. The flag and rebuilt-block checks
reject almost every block at a false offset, and the data limit of a little more
than one longest frame (150 blocks for 9,600 bytes) ends a hunt that sees only
data. On Ethernet traffic a block at a false offset still passes every check
once in a while, so a LOCK_GOOD well below the reset value, 4 among them, can
lock at a false offset, and the aligner then emits wrong blocks until the
illegal flag fields lose lock. The reset value of 64 makes such a lock
negligible.

In lock
-------

In lock only the flag field is judged for lock. The blocks are grouped into
windows of LOCK_WINDOW blocks, counted from the first block after the one that
completed the lock count. LOCK_BAD illegal flag fields within one window lose
lock: event LOCK, counter LOCK_LOST, a slip of two bits after the following
block, and hunting restarts. The block whose illegal field ends lock counts
FLAG_ERR and is not emitted. Every other block in lock is emitted, eight blocks
over four cycles.

A block in lock with an illegal flag field counts FLAG_ERR (event FLAG), and a
block with a control header error counts HEADER_ERR (event HEADER). Either is
emitted as eight error blocks: control, type 0x1E, and eight /E/ codes 0x1E,
with code ``k`` (7 bits) in bits ``[7k+6:7k]`` of the 56 bits after the type.
FLAG and HEADER are raised only in lock. The error blocks are class E for the
checker, so each such block also counts eight TYPE_ERR.


Reverse transcoder
==================

The transcoder rebuilds eight 66-bit blocks from a 514-bit block. A control row
becomes a control block at position POS, with payload byte 0 the type from
CB TYPE and payload bytes 1 to 7 from row bits ``[63:8]``. A data row becomes a
data block whose payload is the row.

The blocks leave two per cycle over four cycles, the earlier block in bits
``[65:0]`` of the channel's ``tx_data``:

=====  ================
Cycle  Blocks
=====  ================
1      0 in [65:0], 1
2      2, 3
3      4, 5
4      6, 7
=====  ================

``tx_valid`` is 1 exactly in the cycles that carry blocks, and ``tx_data`` is 0
whenever ``tx_valid`` is 0.


Stream checker
==============

The checker works on the emitted blocks, two per cycle, the first block first.

Block classes
-------------

=====  =================================================================
Class  Blocks
=====  =================================================================
D      data block
S      type 0x78
T      0x87 (T0), 0x99 (T1), 0xAA (T2), 0xB4 (T3), 0xCC (T4), 0xD2 (T5),
       0xE1 (T6), 0xFF (T7)
C      0x1E with the 56 bits after the type all 0 (idles), or 0x4B
       (ordered set, not checked further)
E      0x1E with any of those 56 bits set, 0x2D, 0x33, 0x66, 0x55, any
       other type, and a Tk with a payload bit set after its k data bytes
=====  =================================================================

A Tk carries ``k`` data bytes in payload bytes 1 to ``k``, and every payload bit
after them must be 0. Each E block is one type error.

Sequence
--------

The state is UNKNOWN after a reset, a restart or a lock gain. An E block never
changes the state and is never a sequence error.

========  ============  ==============  ==================  ====================
State     C             S               D                   T
========  ============  ==============  ==================  ====================
UNKNOWN   IDLE          FRAME           UNKNOWN             IDLE
IDLE      IDLE          FRAME           error, IDLE         error, IDLE
FRAME     error, IDLE   error, FRAME    FRAME               IDLE, frame ends
========  ============  ==============  ==================  ====================

In FRAME, a C abandons the frame, and an S abandons it and starts a new one. The
hunt verdict's seq_ok applies the same table across the eight blocks of one
514-bit block, starting from UNKNOWN.

FCS
---

A frame's bytes are the data bytes of its D blocks (eight each) and of its
closing Tk (``k`` bytes), from the destination address through the FCS. The S
block carries only preamble and SFD. The frame is good when the CRC-32 of the
Ethernet standard's frame check sequence clause, taken over those bytes with the
FCS, gives the standard residue. An abandoned frame is counted neither good nor
bad. The result may come a few cycles after the T block.


Events and counters
===================

Each event bit of ``tx_event`` is high for one cycle in every cycle with at
least one occurrence. The delay from cause to event is a few cycles and is not
specified. Counters count occurrences, so TYPE and SEQ, which can occur twice in
a cycle, must be checked on their counters.

===  ======  ===========================================================
Bit  Name    Raised for
===  ======  ===========================================================
0    FLAG    an illegal flag field in lock
1    HEADER  a control header error in lock
2    TYPE    a type error on an emitted block
3    SEQ     a sequence error
4    FCS     a frame that ended with a bad FCS
5    GMP     a Cm step, Cm range or frame start error
6    LOCK    a loss of lock or a hunt timeout
7    STORE   a store overflow or underflow
===  ======  ===========================================================

Each slice has fourteen 48-bit counters, which wrap:

===  ===================  =====================================================
n    Counter              Counts
===  ===================  =====================================================
0    BLOCKS               emitted 66-bit blocks, 2 in every ``tx_valid`` cycle
1    FRAMES_OK            frames with a good FCS
2    FRAMES_FCS_ERR       frames with a bad FCS
3    TYPE_ERR             emitted blocks of class E, 0 to 2 a cycle
4    SEQ_ERR              sequence errors, 0 to 2 a cycle
5    FLAG_ERR             illegal flag fields in lock
6    HEADER_ERR           control header errors in lock
7    LOCK_LOST            losses of lock (a store restart is not one)
8    HUNT_TIMEOUT         sweeps of 257 slips without lock
9    CM_STEP              Cm step errors
10   CM_RANGE             Cm values above 15,200
11   FRAME_START_ERR      missing or early frame starts
12   STORE_OVERFLOW       store overflows
13   STORE_UNDERFLOW      store underflows
===  ===================  =====================================================


Latency
=======

Edges are counted from the edge that samples the payload word completing a
block (edge 0, the input register). The first two 66-bit blocks of that block
leave the output register at edge 11 + F. The specification's limit is edge
12 + F, with no stall.

=====================  =============================================
Edge                   Stage
=====================  =============================================
0                      input register
1 to 4                 lane decision, compaction, rotation, write register
5                      macro write
6 + F                  macro read (address register in the macro)
7 + F                  read-data capture
8 + F, 9 + F           shifter, 514-bit block register at 9 + F
10 + F                 verdict register
11 + F                 first ``tx_data`` and ``tx_valid``
=====================  =============================================

The one spare edge may go to the transcoder if its verdict does not fit one
cycle. No other stage may be added. A read never waits, because the row-copy
bypass serves a read of the row being written.


Clocks, gating and reset
========================

Clock gates
-----------

Clock gates are instances of the ``clock_gate`` wrapper around the kit's ICG
(``ICGx2_ASAP7_75t_L``), with ``scan_en`` on the test enable. Each slice has:

* one gate for its data path, opened by the enable sequencer,
* gates for the aligner's window and block registers and for the transcoder's
  block register, which load once per block,
* gates for the store's read-data capture registers and its row copy,
* a write gate and a read gate for each bank's macro clocks (see Macro clocks
  in the Elastic store section).

The tree step upsizes to ``ICGx5_ASAP7_75t_L`` the data-path gates, which drive
trees of about 3,000 registers, and the macro clock gates, which drive the 50 fF
of two macro clock pins. Placed timing still sees these as ICGx2.

The register node, configuration, counters, ``tx_data``, ``tx_valid`` and
``tx_event`` registers run on the ungated clock. There is no latch outside the
ICG.

Enable and disable
------------------

When CTRL.ENABLE changes, the slice's data path runs through its synchronous
reset for at least four cycles with its gate open. A disabled slice then stops
its data-path clock and drives ``tx_valid``, ``tx_data`` and ``tx_event`` to 0,
while its registers and counters answer and keep their values. Enabling it again
restarts the data path as after a core reset. The transition raises no event.

Every block that left on ``tx_data`` before ``tx_valid`` stopped is counted, and
so is every frame whose terminate block left. The checker enters and leaves
reset four cycles after the rest of the data path, with its clock still running,
so the classes and FCS verdicts of the last blocks reach the counters, and their
``tx_event`` pulses can follow up to five cycles after the last ``tx_valid``
cycle. Only a frame whose terminate block had not left is abandoned.

Reset structure
---------------

Every flip-flop is a scan flip-flop without an asynchronous reset. Each reset
pin passes through a two-flop ``reset_sync`` in its own domain and is then used
synchronously. The core reset follows the register bus north with one register
stage per slice hop, and each slice registers its data-path reset once more.
The core reset is stretched: the internal core reset stays high
for 40 core cycles after the synchronized ``rst_core_n`` goes high. The stretch
covers the worst time for the register side to finish an access whose
acknowledge the reset cut:

   3 T_reg (acknowledge synchronizer) + 1 T_reg (capture and request drop)
   + 3 T_core (request synchronizer) = 12 + 4 + 2.0 = 18 ns

which is rounded up to six register periods (24 ns). Forty core cycles are
27.1 ns. An answered request has therefore fallen before the core samples it
again, and an unanswered one is still high and is served. The read-data register
of the core side has no reset, so a core reset never changes a value that the
register side may be capturing.

Register crossing
-----------------

The register side captures ``reg_addr``, ``reg_we`` and ``reg_wdata`` into held
registers without reset and raises an internal request level. The level crosses
through a ``sync_2ff``, and the core performs one access for each rise of the
synchronized request, over a pipelined bus with one register stage for each
slice hop from the south strip. The core loads its read-data register, raises
its acknowledge level one cycle later, and the level crosses back through a
``sync_2ff``. The register side captures the read data when the synchronized
acknowledge rises. If the synchronized request falls before the access
completes, the core drops the result and raises no acknowledge, so every
acknowledge answers the request that is high when it rises.

The acknowledge synchronizer has no reset, so after a register reset it can
still carry the acknowledge of an access that the reset cut. The register side
therefore starts no access in the two ``clk_reg`` cycles after its reset ends.
A request raised in the first cycle after the reset is taken two cycles later
and served normally.


Scan
====

Full scan uses 32 chains, ``scan_in[k]`` to ``scan_out[k]`` for chain ``k``.
Chain 31 holds the ``clk_reg`` flip-flops, and chains 0 to 30 share the
``clk_core`` flip-flops evenly, stitched in placement order. No chain crosses a
clock domain, so no lockup latch is needed. With about 20,000 flip-flops the
core chains are about 640 long, which shifts in 3.2 us at 5 ns.

The RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unread. The flow swaps the
flip-flops for scan flip-flops and stitches the chains, and ``scan_en`` drives
only the clock gates' test enables in the RTL. A chain never ends on the first
stage of a synchronizer. The tester drives ``scan_en`` with 0 to 1 ns of input
delay, as it drives the scan inputs, and shift mode times it to every scan
flip-flop and clock-gate test enable, setup at SS and hold at SS and FF.

The macros are not in the chains. Their clocks follow ``scan_en`` as every
other gate does:

=======================  ==================================================
Mode                     ``wclk`` and ``rclk`` of a bank
=======================  ==================================================
Functional               a pulse in each cycle in which the bank is written
                         (``wclk``) or the aligner reads it, the reads that the
                         row copy serves included (``rclk``)
Scan shift               a pulse in every cycle, since ``scan_en`` opens the
                         gates, and the macro takes whatever enables, rows
                         and data the chains leave on its pins
Scan capture             as in functional mode, from the enables that the
                         shifted-in state gives
=======================  ==================================================

A stuck enable or test enable of a macro clock gate is not observable in scan,
as the macros' own inputs are not, because the gate drives only macro pins.
These faults are left to a functional or memory test.


Floorplan
=========

Outline
-------

The outline is a portrait rectangle, 1 wide by 1.6 high, at 58% utilization of
the final layout. It was fixed at RTL freeze, and the flow settings hold it as
constants: a die of 158.922 x 254.340 um (``DIE_AREA``) and a core of
154.602 x 250.020 um (``CORE_AREA``, 926 rows of 2,863 sites, 2.16 um inside
the die on each side for pin access). Neither changes with the netlist.

The outline was sized once, from the synthesized netlist of the frozen RTL:

   A_core = (1.137 x (A_cells + A_scan) + A_macros) / 0.58

where 11.5% allows for the clock tree, timing repair and hold buffers and 2.2%
for the tap cells. These are the growth from the scan netlist to the routed
layout that the first routed layouts showed, where a first guess of 7% had
ended at 60.4% routed. With the three-channel netlist:

===================  ==========================================  ==============
Term                 Basis                                       Value
===================  ==========================================  ==============
A_cells              synthesized standard cells                  12,356 um2
A_scan               19,547 flip-flops swapped for scan twins    1,425 um2
1.137 x cells        tree, repair and taps                       15,669 um2
A_macros             24 macros of 8.36 x 33.6 um                 6,742 um2
Final area           cells and macros                            22,410 um2
A_core               at 58%                                      38,654 um2
===================  ==========================================  ==============

Width W = sqrt(A_core / 1.6) and height 1.6 W, snapped to the site and row
grid, gave the core above, and the die is 40,420.2 um2 at 1.600:1.

The floorplan script now applies the same formula the other way. It computes
the final area of the netlist that it is given and stops, without resizing,
when that area needs more than one point above or below 58% of the fixed core.
The frozen netlist needs 57.98%. A netlist that no longer fits must be made to
fit, because the top has planned around this outline.

Bands and south strip
---------------------

The core is cut into a south strip and one band per channel above it, channel 0
at the north. The strip holds the register port, the bus root, the reset
synchronizers and the scan pins, and takes 40 rows. Channel 3 is not
built, but its 144 framer and 141 analyzer pins keep their place in tributary
order, so a pin group of 85 rows (22.95 um, 144 pins at the 0.144 um pin pitch
plus 1 um margins) lies between band 2 and the strip. The 926 rows of the core
leave (926 - 40 - 85) / 3 = 267 rows, 72.09 um, for each band, and the strip
takes the 40 rows left (10.80 um):

=========  ====================
Region     y in the die (um)
=========  ====================
Band 0     180.09 to 252.18
Band 1     108.00 to 180.09
Band 2     35.91 to 108.00
Pins of 3  12.96 to 35.91
Strip      2.16 to 12.96
=========  ====================

The outline, the strip of 40 rows (``STRIP_ROWS``) and the pin pitch are fixed,
so the bands, the pin group and every pin position stay where they are for
``NUM_CHANNELS`` = 3 whatever the netlist does. The floorplan script stops if
the shared logic no longer fits the strip at 58% (the frozen netlist's needs
8 of the 40 rows). The spare pin group holds no slice, but it is open to
placement like the strip, so the utilization of 58% is taken over the whole
core. The table of pin positions in the views is the reference for a top, and
the integration notes give the order.

In a band the data flow west to east. The demapper sits at the west beside its
framer pins, the checker and its output registers at the east beside the
analyzer pins, and the aligner's pointer, shifter and the transcoder in the
logic area under the macro row. The pointer logic sits under the middle of the
row, since its loop sets the next cycle's read addresses of all four banks.

Macro row
---------

The eight macros of a slice form one row along the band's north edge, in four
bank pairs, banks 0 to 3 from west to east. The two macros of a pair face each
other across a 6 um channel, the west one (macro 0) mirrored about the y axis,
so that the pins of both, which lie on one edge of the macro on M4, face the
channel. The channel holds that bank's 128 read-data capture registers (about
47 um2 in 202 um2).

=======================================  =====================================
Dimension                                Value
=======================================  =====================================
Pair width                               2 x 8.36 + 6.048 = 22.842 um
Channel between the macros of a pair     6.048 um (28 sites)
Gap between pairs                        3.996 um
Row                                      from x = 41.31 um, 103.4 um long
Logic area under the row                 72.09 - 33.6 - 1 = 37.49 um high
=======================================  =====================================

Tap cells in the 6 um channels must be placed by the floorplan script, because
automatic tap insertion skips rows this short between macros.

The write, write-address and read-address registers sit 40 um or more from the
macros, near the demapper output and the pointer, so that the bus wires and
their repeaters supply most of the hold delay that the macros need. The long
read-data runs use M6 over the macros, and the write bus runs in the logic area
and enters the bank channels from the south.

Pins
----

========  ============================================  =======  ======
Side      Pins                                          Count    Layer
========  ============================================  =======  ======
West      ``clk_core`` at the north end, then per       577      M4
          channel ``rx_valid``, ``rx_frame_start``,
          ``rx_cm``, ``rx_data``
East      per channel ``tx_valid``, ``tx_event``,       564      M4
          ``tx_data``
South     register port, ``clk_reg``, resets, scan      151      M5
========  ============================================  =======  ======

A channel has 144 framer pins (128 + 1 + 1 + 14) and 141 analyzer pins
(132 + 1 + 8). Every signal pin is placed by the pin script at a fixed place in
a fixed order, at a pitch of 0.144 um, three routing tracks of 48 nm. The
pitch follows from the pin counts. A tributary's 144 framer pins then take
20.7 um of edge (144 x 0.144 um), which fits in a band of 72 um with room to spare and keeps the
spare pin group of an absent tributary to 85 rows, while leaving two free
tracks between pins for the top's wires. The south edge takes its 151 pins at
the same pitch in three groups. M4 is horizontal and M5 vertical in the kit,
so these are the layers that leave the west, east and south edges.

The order along each edge is given in the integration notes, and the
floorplan check holds the placed and routed layouts to it.

Routing layers
--------------

Signals use M1 to M7. The standard-cell rails are on M1 and M2, and the power
mesh is on M8 and M9, with via stacks down to the rails and to the macros' M4
power pins. The macros block M1 to M4. Horizontal tracks are scarce along the
macro row and in the logic area under it, which carries the 512 read bits, the
write bus and the shifter's spans.


Clock tree
==========

``clk_core`` enters at the north-west corner. A placed trunk of large buffers
(``BUFx16f_ASAP7_75t_L``) on M6 and M7 runs east from the pin to the die's
vertical centre line and down it to a split, which drives one buffer for each
of the four taps along a north-south spine. There is one tap in the middle of
each band's logic area and one in the south strip, where the strip holds 100
``clk_core`` sinks or more. The split stands halfway along the route from the
pin to the farthest tap, and a repeater is placed at most every 200 um of wire,
so the farthest tap is three buffers from the pin. The Four-channel derivative
section gives the trunk and its figures for four bands. The trunk is routed with a rule of 0.16 um width and double spacing, because
the width tables of M6 and M7 have no width between 0.032 and 0.16 um.

The tree builder makes only the leaf trees under the taps. The trees behind
clock gates are built first, innermost gate first. The macro clock gates are
placed in the channel between their bank's two macros, beside the clock pins,
and each drives its two pins without a buffer. The two pins load a gate with
about 50 fF, on which an ``ICGx2_ASAP7_75t_L`` took 136 ps at SS and 63 ps at
FF in sign-off (early clock paths, with the 5% derate), so the macro clock
gates are ``ICGx5_ASAP7_75t_L``. A balancing step then
measures every sink and sets a window of 36 ps on the placement estimate below
the latest fixed register. It moves late clock gates, the macro clock gates
among them, to earlier nets of their own gating domain, and puts chains of
delay buffers in front of early branches. Trunk buffers stand in the logic
area, never over a macro.

=============================================  ===============================
Target at SS                                   Value
=============================================  ===============================
Insertion delay, every sink                    at most 380 ps
Trunk, pin to the farthest tap                 about 110 ps (three
                                               channels), 130 ps (four)
Leaf trees, tap to sink                        about 225 ps
Skew window, flip-flop and SRAM clock pins     60 ps
SRAM clock pins                                from 15 ps behind to 30 ps
                                               ahead of their registers,
                                               at SS and FF
Port registers                                 within 33.9 ps (5% of the
                                               period) of the mean arrival,
                                               20 ps in the port budgets
=============================================  ===============================

The nearer taps arrive early and are delayed by the balancing step. The macro
clock gates hang on the register tree, rather than on a tree of their own, so
that the pins arrive with the flip-flops beside them. A lead
is the mean clock arrival of the registers that write a macro (or send its
read address) less the arrival at its ``wclk`` (or ``rclk``), so a positive
lead means that the macro is clocked first.

The plan asked for a lead of 20 to 30 ps. The balancing step keeps every SRAM
inside the 60 ps window instead, because an SRAM 20 to 30 ps ahead of write
registers at the early end of the window falls outside it. The lead may
therefore lie anywhere that the macro budgets of the next section still hold,
at SS and at FF, and always inside the window, which the clock check holds
separately:

* At most 30 ps ahead. The register to macro budget gives up 30 ps to the lead
  and another 10 ps to the spread of the registers about their mean, so a
  larger lead would cut into the pointer loop, which has no reserve.
* At most 15 ps behind. Write hold at FF then needs the data at most 92 ps
  after the launching clock, as derived below.
* The read-data capture registers at most 15 ps ahead of ``rclk`` on average at
  SS, which the clock report gives as a capture lag of at least -15 ps. The
  read data then keep 299 ps.

The clock report fails any lead or capture lag outside these bounds.

A macro clock gate samples its enable at its own clock input, which is earlier
than the macro pins by the gate's delay into the two pins and its short wire,
about 83 ps at SS, and its enable setup (about 54 ps at SS) is close to the
macro's. Its enable budget in the next section is therefore about 80 ps below
that of ``ren_in``. The read gate's enable does not lengthen the pointer loop,
because it is the bank's read decision itself: the pointer registers do not
depend on it, and it gains one gate input in the bank channel. The gating of
``ren_in`` by the row-conflict compare, which runs beside the decision, took
about 120 ps at SS after the decision on the routed layout of release 1.0
(fixed-outline-and-pins run), where ``ren_in`` had 36.8 ps of slack. At
placement the read gates' enables had 166.4 ps and ``ren_in`` 47.2 ps, and the
routed layout keeps 58.9 ps at the read gates' enables (gated-macro-clocks
run). The write gate's enable is the decoded write masks, which
had 153.8 ps of slack at ``wen_in`` in that run.

``clk_reg`` has a small tree of its own in the south strip, held to the same
insertion limit and window.


Timing budgets
==============

The budgets below are the logic and wire delay available to a path at SS. They
use these figures:

=========  ==============================================================  =====
Symbol     Meaning                                                         ps
=========  ==============================================================  =====
T          ``clk_core`` period                                             678
U          setup uncertainty                                               20
t_cq       LVT scan flip-flop clock to output, 20 ps slew, 3 fF            70
t_su       LVT scan flip-flop setup                                        27
s          skew between registers of one unit, or of a port register
           against the mean arrival                                        20
d          5% derate on the unshared clock paths, 200 ps each side         20
d_x        the same between taps, about 310 ps each side                   30
w          clock window of the balancing step                              36
m          reserve for the change from placed to routed parasitics         30
t_acc      macro access time (typical view, derated by 10%)                240
t_msu      macro setup (typical view, derated by 10%)                      55
t_adv      SRAM clock lead against the registers' mean (negative: behind)  -15 to +30
t_gsu      ICG enable setup (``ICGx5_ASAP7_75t_L``, 20 to 40 ps slews)     54
t_g        macro clock gate, clock to output into 50 fF, and its wire       83
=========  ==============================================================  =====

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Path
     - Formula
     - Budget
   * - Register to register
     - (T - U - s - t_su - d) / 1.05 - t_cq - m
     - 460 ps
   * - Register to register, between units or taps
     - (T - U - w - t_su - d_x) / 1.05 - t_cq - m
     - 438 ps
   * - Input pin to first register
     - T - 250 - U - s - (t_cq + t_su)
     - 290 ps
   * - Last register to output pin
     - T - 340 - U - s - (t_cq + t_su)
     - 200 ps
   * - Macro read data to capture register
     - (T - U - t_acc - t_su - 15 - s/2 - d) / 1.05 - m
     - 299 ps
   * - Register to macro input, pointer loop included
     - (T - U - t_msu - 30 - s/2 - d) / 1.05 - t_cq
     - 447 ps
   * - Register to macro clock gate enable
     - (T - U - t_gsu - t_g - 30 - s/2 - d) / 1.05 - t_cq
     - 369 ps
   * - Register port, each way
     - 4,000 - 2,200 - U - s - (t_cq + t_su)
     - 1.6 ns

Port delays count from the mean clock arrival at the block's registers, so the
port budgets are register to register. The input and output budgets count the
whole flip-flop overhead although one register of the path is outside the
block, which leaves about 70 ps (input) and 27 ps (output) for the derate. The
first register sits within 20 um of its pin, and no logic follows the last
register. The macro paths take the lead at its least helpful end. The pointer
loop path has no reserve, so it takes SLVT cells where placed timing shows a
miss.

SRAM write hold at FF needs the data to reach the macro 1.1 x 50 + 8 + 9 +
L_FF + s_FF/2 ps after the launching register's clock, where 50 ps is the
macro's hold time with 10% for its typical view, 8 ps the hold uncertainty,
9 ps the derate on about 94 ps of unshared clock on each side, L_FF the SRAM's
lag behind its registers' mean at FF, and s_FF/2 the earliest register's lead
on that mean, about 5 ps at FF. With the lag at its bound of 15 ps, the data
must arrive at most 92 ps after the clock. The register's own clock to output
gives about 33 ps at FF, and the 40 um of wire, its repeaters and hold buffers
supply the rest. The hold buffers count against the 7% limit of the Cell mix
section.

Crossings
---------

Both clocks are asynchronous. Each crossing keeps a bounded delay, with clock
latency ignored, and has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Paths
     - Bound
     - Reason
   * - ``clk_reg`` to ``clk_core`` (request level, held address, ``reg_we``,
       write data)
     - 1,200 ps
     - The core samples the held registers two core edges after the first
       edge at which the request's first synchronizer stage can see it,
       2 x 678 = 1,356 ps, less 150 ps for the request's own wire and
       resolution time
   * - ``clk_core`` to ``clk_reg`` (acknowledge level, read data)
     - 4,000 ps
     - The register side takes the read data two register edges after the
       acknowledge reaches its synchronizer, which leaves 8 ns. One register
       period keeps the wires short
   * - ``rst_core_n``, ``rst_reg_n`` pin to first synchronizer stage
     - 678 ps
     - The pins are asynchronous and feed only their synchronizers

Reset bounds
------------

Both clocks must run while a reset is applied. A reset pin is seen when it is
low at a rising edge of its own clock with the synchronizer's setup and hold
met. A pulse of one full period driven from that clock is enough, and an
asynchronous pulse must last two periods.

=====================================  =======================================
Event                                  Bound
=====================================  =======================================
``rst_reg_n`` falls                    register side in reset within 3
                                       ``clk_reg`` edges
``rst_reg_n`` rises                    register side out of reset within 3
                                       ``clk_reg`` edges, and taking requests
                                       2 edges after that
``rst_core_n`` falls                   every core register in reset within 10
                                       ``clk_core`` edges
``rst_core_n`` rises                   core registers out of reset no earlier
                                       than 40 and no later than 48
                                       ``clk_core`` cycles later
``rst_core_n`` rises                   every data path takes framer words no
                                       later than 60 ``clk_core`` cycles later
=====================================  =======================================

The core bounds count the two synchronizer edges, the stretch register, four
slice hops, the data-path reset register and, for the data path, the enable
sequence that follows every reset. The internal resets are ordinary
synchronous nets, so their buffer trees meet the register to register budget.

Constraints' drivers and loads
------------------------------

Every input, clocks and resets included, is driven by ``BUFx4_ASAP7_75t_L``,
which stands for the chip top's repeater before the pin. Every output carries
10 fF, the chip top's first repeater about 55 um away:
0.173 fF/um x 55 um + 0.53 fF (``BUFx4_ASAP7_75t_L`` input at SS) = 10 fF.


Power
=====

The estimate at SS (0.63 V, 1.475 GHz) is the macros' 3 mW each plus the logic:

=================================================  ================  =======
Part                                               Basis             mW
=================================================  ================  =======
Macros                                             24 x 3 mW         72
Clock network, C V^2 f                             about 20 pF       12
Flip-flop clock pins' internal energy              19,547 x 2 x      24
                                                   0.42 fJ x f
Data switching and cell internal, 0.15 toggles     164 pF            14
Leakage at 100 C                                   82,417 cells      1
Total                                                                123
=================================================  ================  =======

The total draws about 195 mA. The macros' view adds a clock-pin energy of
1.345 pJ on each edge of both clock pins, which the power check counts on top
of the 3 mW of the estimate. With both pins on the free-running clock, as in
release 1.0, that is 7.9 mW for each macro, and the check of its routed netlist
on the workload run's activity gave 316.8 mW (the fixed-outline-and-pins run):

==============  =======  =======
Part            Cells    mW
==============  =======  =======
Macros          24       265.8
Flip-flops      19,499   24.7
Clock tree      1,007    13.4
Clock gates     30       0.1
Hold buffers    10,337   2.1
Other logic     70,157   10.6
Total                    316.8
==============  =======  =======

The same run gives each bank's share of cycles with a write and with a read,
alike within 0.005 in every slice and bank. A write may fill two banks in one
cycle, and a block read takes all four:

=======================================  ===============
Pin                                      Share of cycles
=======================================  ===============
``wen_in`` high                          0.235 to 0.236
``ren_in`` high                          0.131 to 0.136
``wclk`` and ``rclk`` pulses, ungated    1.000
=======================================  ===============

The macro clock gates (see Macro clocks) leave a pulse on ``wclk`` only in the
write cycles and on ``rclk`` only in the cycles with a read decision, the
reads that the row copy serves included. Each macro's clock-pin power was
expected to fall to (0.236 + 0.136) x 2 x 1.345 pJ x 1.475 GHz = 1.5 mW, and
with 0.15 mW for its other pins and leakage and the 3 mW of the estimate, a
macro to take 4.6 mW. The 24 macros would take 111 mW, the rest of the block
would stay near its 51 mW, and the block would draw about 162 mW on the
workload. The block's power target on the workload is 200 mW, which the
sign-off configuration holds as a goal.

The power check of the routed layout of the gated-macro-clocks run gives
163.6 mW, of which the macros take 112.1 mW. The workload pulses ``wclk`` in
0.235 to 0.236 of the cycles and ``rclk`` in 0.143 to 0.151, the row copy's
reads included.

These shares are averaged over the whole workload run, in which about half of
the cycles carry traffic, and the macros' power now follows the traffic. Over
the workload's steady traffic alone (channel 0's first to last valid output,
959 to 3,512 ns), a bank is written in 0.462 to 0.464 of the cycles and its
``rclk`` pulses in 0.284 to 0.302, and the power check measures 211.4 mW, of
which the macros take 147.9 mW (the steady-power probe of the
gated-macro-clocks run). That is above the 200 mW target. The write clock
limits it, because each payload word fills parts of two store words, so every
bank is written in almost half of the cycles. At the 100GbE line rate, where
``rx_valid`` is high in 55% of the cycles, the same arithmetic gives about
167 mW, an estimate.

The static IR drop must stay within 3% on each rail, 18.9 mV of 0.63 V, at the
workload's power.

The M9 stripes feed the rails through via stacks. A rail between two stacks a
distance L apart drops J R L^2 / 8, with about 1.4 uA/um of rail current
(195 mA over 37,067 um2 and 0.27 um rows) and about 28 ohm/um for the M1 and M2
rails together, so a stripe pitch near 20 um keeps the rail share near 2 mV.

The macros draw most of the current through their M4 pins, so M5 straps stand
at 2.7 um, half the M6 pitch, and every macro has two or three straps of each
net over its pins. The routed layout drops 0.97% on VDD and 1.14% on VSS at
163.6 mW (the gated-macro-clocks run), and dropped 2.21% and 2.03% at 317 mW
before the macro clocks were gated.


Four-channel derivative
=======================

The derivative builds four slices and 32 macros from the same RTL and the same
scripts. Only the outline and the settings that follow from it differ, and
this section derives them from the four-channel netlist. The three-channel
block keeps its outline and figures.

Outline
-------

The outline follows the rule of the Outline section, 1.6:1 at 58% of the routed
layout. The formula there, with the four-channel netlist (109,014 cells at
synthesis), gives:

===================  ==========================================  ==============
Term                 Basis                                       Value
===================  ==========================================  ==============
A_cells              synthesized standard cells                  16,347.9 um2
A_scan               25,979 flip-flops swapped for scan twins    1,893.9 um2
1.137 x cells        tree, repair and taps                       20,740.8 um2
A_macros             32 macros of 8.36 x 33.6 um                 8,988.7 um2
Final area           cells and macros                            29,729.5 um2
A_core               at 58%                                      51,257.8 um2
===================  ==========================================  ==============

A trial layout on that core (178.200 x 287.820 um) grew by 11.3% from the scan
netlist, not 13.7%, and its cells and macros took 29,289.3 um2, 57.1% of the
core. The outline is therefore sized from the trial layout: 29,289.3 / 0.58 =
50,499 um2 of core, snapped to 3,275 sites by 1,058 rows, a core of
176.850 x 285.660 um (50,519.0 um2). The die is 2.16 um larger on each side,
181.170 x 289.980 um, 52,535.7 um2 at 1.601:1, and 14.0% wider and taller than
the three-channel die. The floorplan script's estimate for the netlist is
58.85% of this core, inside its one-point band, and the sign-off configuration
holds the die area to within 1 um2.

Bands, macros and pins
----------------------

Four bands of equal height lie above the south strip, channel 0 at the north.
No tributary is absent, so there is no spare pin group. ``STRIP_ROWS`` stays
at 40, and the strip takes the 42 rows that the division leaves:

=========  ====================
Region     y in the die (um)
=========  ====================
Band 0     219.24 to 287.82
Band 1     150.66 to 219.24
Band 2     82.08 to 150.66
Band 3     13.50 to 82.08
Strip      2.16 to 13.50
=========  ====================

Each band is 254 rows (68.58 um), 3.5 um lower than a three-channel band but
22.2 um wider, so it holds 12,128 um2 against 11,145 um2. The shared logic
needs 7.4 of the strip's rows. Each slice's eight macros form one row along
its band's north edge as before, with the same pairs and channels. The row
starts at x = 55.19 um and is 111.8 um long, with 6.80 um between pairs, so the
banks and shifters lie in the centre and east of the die. The row snaps to an
8-row grid, so the logic area under it is 30.9 um (band 3) to 32.5 um (band 0)
high, against 37.5 um in a three-channel band, and each band has about 15%
fewer horizontal tracks there for the read bits, the write bus and the
shifter. The trial layout routed them with no overflow.

The pins keep their order, pitch and layers. Each tributary's 144 framer pins
(20.7 um of edge) are centred in its band on the west edge and its 141
analyzer pins in the same band on the east edge, the register port and scan
pins keep their three groups on the south edge, and ``clk_core`` stands at the
north end of the west edge. The pin table of the four-channel views gives
every position.

Clock trunk
-----------

The three-channel trunk matches its taps by delay: the split stands near the
pin's end of the spine, and the balancing step delays the near bands' trees
on the placement estimate. On the four-channel die that left a 37 ps gradient
from band 0 to band 3 on sign-off's extraction, because the estimate takes the
wide trunk as M5 at its least width and the delay buffers and wires that it
balanced scale differently from the extraction and between corners
(x4-tree-balance run). The four-channel trunk therefore has legs that are
equal by construction.

The pin buffer drives one leg to a split that stands on a spine west of the
macro rows, at the middle of bands 0 and 3. The split drives two sub-splits on
the same spine, each at the middle of its two bands' taps, and each sub-split
drives the taps of those two bands. The taps stay in the middle of each band's
logic area. Every tap is thus four buffers and the same length of wire on the
same layers from the pin, so the taps arrive together at every corner. The
spine stands as far east as the macro rows allow while the leg from the pin
stays under 200 um and takes no repeater. The positions below are the cells'
after legalisation:

==================================  ==========================  ============
Leg                                 From, to (um)               Length (um)
==================================  ==========================  ============
Pin buffer to split                 (2.3, 287.0) to (44.7,      198
                                    131.8)
Split to each sub-split             to (44.6, 200.9) and        69
                                    (44.2, 63.5)
Sub-split to each tap               to (90.1, 235.2 / 166.1 /   80 to 82
                                    97.2 / 27.8)
==================================  ==========================  ============

The matched trunk needs a power of two taps, and the trunk script stops on any
other count. The strip's rule gives it none here: the four-channel strip held
no ``clk_core`` sink directly in x4-tree-4, against the rule's 100.

The delay was estimated before the trunk was built, stage by stage against
the first trunk's estimate (the table below), with each ``BUFx16f`` stage
taken at about 30 ps for a load of under 200 um of trunk, the pin buffer at
31 ps and wire delay as the square of the length from 1.1's 154 um and
19.8 ps. That gives about 132 ps to a tap input, against 130 ps estimated for
the first trunk's farthest tap, so about the first trunk's insertion, near
355 ps. The measured figures are from the x4-tree-4 layout at SS (sign-off
extraction, late arrivals). The first trunk's last wire row was scaled
linearly, and by the square law it would have been 63 ps, while 37 ps was
measured on it, so the square law overstates a wide trunk's long legs:

==========================================  ============  ============  ============
Stage                                       1.1, three    Four, first   Four, matched
                                            channels      trunk         trunk, estimate
                                                          (estimate)    / measured
==========================================  ============  ============  ============
Pin buffer output                           28.9 ps       29 ps         31 / 26.0
Pin to split, wire                          154 um, 19.8  156 um, 21    198 um, 30 / 30.7
Split buffer                                36.6          40            30 / 32.6
Split to tap or sub-split, wire             121 um, 25.0  192 um, 40    69 um, 5 / 8.2
Sub-split buffer                                                        30 / 24.4
Sub-split to tap, wire                                                  80 um, 6 / 13.6
Tap input, farthest                         110.3 ps      130 ps        132 / 137.6
Insertion, every sink                       331.9 ps      about 357     about 355 / 334.5
==========================================  ============  ============  ============

Two rules of the Clock tree section serve both configurations. A repeater
stands every 200 um of wire at most, because a ``BUFx16f`` stage costs more at
SS than the wire it saves. A strip with fewer than 100 ``clk_core`` sinks gets
no tap, and its sinks hang on the last band's tap, whose tree reaches them from
less than 20 um away. The three-channel strip and pin group hold 738 sinks and
keep their tap. The trunk stays on M6 and M7 at 0.16 um width and double
spacing, and the macro clock gates stay in their bank channels.

Every clock buffer, delay buffer and clock gate of the four-channel tree is
SLVT, and the tree builder may take no other class while it builds the trees.
Left to itself it balanced the gated trees against the tap trees by swapping
their LVT buffers for SLVT. The two classes scale from SS to FF by 1.63 and
1.72 (``BUFx12f``, 20 ps slew, 30 fF), so an SLVT gated branch balanced at SS
against LVT trees arrives late at FF, where hold is judged, as the capture
registers of release 1.1's worst path did. An all-LVT tree missed the
insertion limit by 16 ps (x4-tree-1 run), since every branch then waited for
the slower gated trees. SLVT clock cells are 1.6% of the block's cells.

The balancing step of the Clock tree section then runs with three additions:

* Its window is 16 ps on the placement estimate.
* A delay in front of a leaf is sized for the leaf's registers and bounded by
  the aims of the SRAM clock gates below it, so that it cannot carry their
  pins past their aims. Where the bound keeps the registers early, they stay
  early, and the clock check judges the result.
* Every estimated arrival is moved by the correction of the nearest tap or
  clock gate above it, from the table ``flow/clock_offsets_x4.tsv``. A
  correction is how much later that cell's registers arrive on sign-off's
  extraction than on the estimate, against the tree as a whole, averaged over
  SS and FF with FF scaled by the ratio of the mean arrivals (1.417). The
  table also keeps each corner's figure. ``make x4-clock-offsets`` writes it
  from the clock check of a routed layout and its sign-off parasitics. The
  step stops when the table names a cell that the netlist lacks or lacks a
  tap or gate, and a gate that the step moves keeps its own part of the
  correction and takes its new net's part. The committed table comes from the
  x4-tree-3 layout, 80 corrections of 3.0 ps RMS, and drawn again from
  x4-tree-4 it moves by 1.6 ps RMS.

The aim is at most 360 ps of insertion at SS, on the rising edge at which
every register and macro is clocked, a window of at most 36 ps at SS and FF
over the flip-flops and all 64 SRAM clock pins together, as the Timing budgets
take it, and port registers within 20 ps of the mean, the budgets' s. The
routed layout has 334.5 ps of insertion, a window of 29.9 ps at SS and 21.6 ps
at FF, and port registers within 14.3 ps at SS and 8.3 ps at FF (x4-tree-4
run).

Power grid
----------

The grid of the Power section is used unchanged. Its pitches do not depend on
the outline, so every macro again has two or three M5 straps of each net over
its pins. Release 1.1 drew 163.6 mW on the workload, 112.1 mW of it in the
macros, over 38,654 um2 of core, and dropped 0.97% on VDD and 1.14% on VSS.
Scaled by 4/3 for the fourth slice, the block draws about 218 mW over
50,519 um2, 4.32 mW per 1,000 um2 against 4.23, so the drop is expected near
1.0% and 1.2%. Over the steady traffic alone (about 282 mW) it would be near
1.3% and 1.5%, within 3%. The power goal of the four-channel configuration is
230 mW on the whole workload run, 218 mW with about 5% of margin.

Scan
----

The 25,892 ``clk_core`` flip-flops fill chains 0 to 30 with 835 or 836 each,
and chain 31 keeps the 87 ``clk_reg`` flip-flops. Where the rounded-up share
would leave the last chain more than 2% short, the stitching step spreads the
shortfall over the last chains. A shift of 836 bits takes 4.2 us at 200 MHz.

Sign-off run
------------

Release 1.1's whole sign-off run peaked near 30 GB on this 48 GB machine. The
four-channel layout has about 33% more routed cells, so about 40 GB is
expected. The run is made alone, on 8 cores (``-j 8``), with no other run
beside it, and its peak is recorded. If a check does not fit, its stage, its
peak and what was tried are recorded, and the check is listed as open. The
design is not reduced to fit.


Cell mix
========

SLVT cells may be at most 25% of the cells (about 20,600 of 82,417). They are
kept for the pointer loop and the few other paths that placed timing shows
short. Placement of the three-channel netlist used 4.1% SLVT cells, and the
routed layout uses 4.18%.

Hold buffers must stay under 7% of the cell area (about 965 um2 of the
13,781 um2 of cells with scan). The estimate is 3.6%: one
``HB1xp67_ASAP7_75t_L`` (0.058 um2) on each of the 3,504 macro data, mask,
address and enable inputs (203 um2, 1.5%) and on a quarter of the 19,547 scan
hops (283 um2, 2.1%). The routed layout has 4.58% (9,630 buffers of
695.0 um2).


Measured figures
================

The outline, the bands, the macro row's position and the pin coordinates are
fixed at RTL freeze. The power, the IR drop and the cell shares above are
those of the routed layout of the gated-macro-clocks run, unless a figure
names release 1.0. Every figure that rests on the kit's typical-only macro
view (macro timing, macro power) remains an estimate.


Sticky events (release 2.1)
===========================

Release 2.1 of the four-channel derivative adds an EVENTS register to every
channel and moves ID to 0x444D_5002, so that the analyzer's software can tell
whether anything happened between two polls without reading fourteen counters
a channel. The three-channel block and release 2.0 keep the register map of
the interface document without EVENTS. The change is made as an ECO on the
routed database of release 2.0, whose RTL and scripts stay as they are.

Function
--------

EVENTS is at channel offset 0x007 and has one bit for each bit of
``tx_event``, in the same order (FLAG to STORE). Bits 31:8 read 0. With
``tx_event`` the slice's output register and ``clear`` the bits written as 1,
each bit follows:

====================================  ========================================
Condition at the edge                 EVENTS bit after the edge
====================================  ========================================
core reset of the slice               0
``tx_event`` bit 1                    1, also when the same edge clears it
write of 1 to the bit at 0x007        0
otherwise                             unchanged
====================================  ========================================

A bit therefore reads 1 from the cycle after its ``tx_event`` pulse until a
write of 1 clears it, and one pulse is never lost to a clear in the same
cycle. A write of 0 leaves the bit. The core reset is the slice's own copy of
the stretched core reset, the one that clears its counters. A register reset
alone does not reach the core and leaves EVENTS. CTRL.CLEAR clears the
counters only. A disabled slice raises no event, so its bits hold until you
clear them or the core is reset. A read returns the value at the cycle in
which the request passes the slice's register node.

Cells
-----

The estimate was made from the function before the patch was written, with
the kit's two- and three-input gates, in cells of the routed layout. The
review of the plan (DR-62) raised the decode and ID lines to the least count
that such gates allow:

==================================  =====  ===================================
Part                                Cells  Basis
==================================  =====  ===================================
EVENTS flip-flops                   32     8 a channel, scan flip-flops
Set, clear and reset logic          64     about 2 gates a bit
Offset 0x007 decode, read and       40     17 literals a channel reduced to
write selects                              two selects, at least 10 gates
Read path                           32     one AND-OR gate on the D input of
                                           each of bits 7:0 of the slice's
                                           read-data register
ID bits 1:0                         11     16 address bits and ``launch``,
                                           the read qualifier and one gate a
                                           bit
Hold and repair buffers             40     about one for each new scan hop
                                           and short path
Total                               219
==================================  =====  ===================================

The ECO's sign-off takes 1.5 times the total, 328 cells, as its bound on the
cells added.

Scan
----

Each EVENTS flip-flop follows its ``tx_event`` flip-flop in that flip-flop's
chain, so eleven chains grow, and chain 17, which holds eight ``tx_event``
flip-flops, is the longest:

=========================  ======  =====================================
Chains                     Growth  Length after the ECO
=========================  ======  =====================================
1, 2, 3, 4, 6              1       837
7, 9                       3       838
10                         5       840
17                         8       843
24, 25                     4       839
other core chains          0       835 or 836
31 (``clk_reg``)           0       87
=========================  ======  =====================================

A shift of 843 bits takes 4.22 us at 200 MHz. Chains 1, 2, 3, 4, 6, 7, 9 and
10 change parity, so a chain's parity must be taken from its length.

ECO plan
--------

The ECO starts from release 2.0's routed database before fill, and changes it
by script only:

#. The patched RTL is synthesized as the reference for sign-off's equivalence
   checks. The logic that the layout needs is written as a small patch netlist
   over the registers that the function reads: ``tx_event``, the slice's
   registered request and its core reset, the bus root's ``launch``,
   ``req_addr`` and ``req_write``, and the D inputs of the read-data bits and
   of ``local_rdata[1:0]``. It is synthesized with the same library and cell
   restrictions.
#. Its cells are added to the routed database, connected by register name,
   with every existing cell left where it is and no existing cell removed.
   Each EVENTS flip-flop is placed on the ``tx_event`` flip-flop that sets it,
   each gate that drives an existing cell is placed on that cell in SLVT, and
   every other new cell at the centre of the pins that it connects to. The new
   cells are then legalized into free sites, with every start cell fixed. A
   start net that the patch reads at three pins or more (the slice's core
   reset) gets one buffer beside its driver, so that its start paths see one
   new load.
#. Each EVENTS flip-flop takes the clock net and the scan enable of the
   ``tx_event`` flip-flop that sets it, found by query, and is stitched into
   that flip-flop's chain right after it, so the new hop stays on one leaf.
   The 32 chains stay, and eleven of them grow.
#. Only the new and changed nets are routed. A net that lost a pin is routed
   anew, and a start net that only gained pins keeps its wires, which the
   router extends.
#. Hold is measured at FF in both modes on every flip-flop pin of a new or
   changed net, and each pin under +10 ps gets a hold buffer, which is placed
   and routed the same way.
#. Fill is put back, and the GDS, DEF and netlist are written as for release
   2.0.

The ECO's own sign-off configuration holds the routed database of release 2.0
as its start, with pins, pin order, outline and placement frozen, and adds
these goals: no start cell moved or removed, at most 328 cells added, setup
at SS at least +20 ps and hold at FF at least +5 ps in both modes, and port
skew at most 20 ps. The own clock check holds the clock window to 36 ps at SS
and FF and the insertion to 380 ps. The locked limits of the four-channel
derivative apply unchanged.



Spare cells (release 2.2)
=========================

Release 2.2 of the four-channel derivative is the database that goes to
tape-out. It adds spare cells to the routed database of release 2.1, so that a
fix found after tape-out can be wired from them with metal and via masks
alone. The function, the pins and every cell of release 2.1 stay as they are,
and releases 2.0 and 2.1 still build byte for byte.

Spare module
------------

The spares come in modules of 13 cells, all LVT like most of the layout. The
kinds follow what the sticky events change of release 2.1 needed, which is
the typical late fix of this block: a register bit with set, clear and reset
logic, its read path, and buffers for the longer nets.

==========  =======================  =====  ======  ===============================
Kind        Cell                     Count  Inputs  Reason
==========  =======================  =====  ======  ===============================
flop        ``SDFHx1_ASAP7_75t_L``   1      low     the layout's own scan flip-flop
inverter    ``INVx2_ASAP7_75t_L``    3      low     every register gives only QN
nand2       ``NAND2x1_ASAP7_75t_L``  1      high    decode and AND terms
nor2        ``NOR2x1_ASAP7_75t_L``   1      low     decode and OR terms
ao21        ``AO21x1_ASAP7_75t_L``   1      low     set or hold of a bit
oa331       ``OA331x1_ASAP7_75t_L``  2      low     clear and reset of a bit, AND3,
                                                    OR3 and OA21 by tied inputs
xor2        ``XOR2x1_ASAP7_75t_L``   1      low     compare and polarity fixes
buffer      ``BUFx4_ASAP7_75t_L``    1      low     long nets and hold delay
tiehi       ``TIEHIx1_ASAP7_75t_L``  1              the module's constant 1
tielo       ``TIELOx1_ASAP7_75t_L``  1              the module's constant 0
==========  =======================  =====  ======  ===============================

Every input of a spare is held by a tie cell of its own module, on the side
that the table gives, so that its output is steady and no spare net reaches a
rail directly. Outputs stay open. The flip-flop's clock, scan enable, scan
input and data are tied low, so it adds no load to the clock tree and no hop
to a scan chain. A later fix cuts an input off its tie net and connects it by
metal. A module takes 1.46 um2, and the 50 modules take 72.9 um2 (0.14% of the
core).

Placement
---------

Modules are placed by script from the routed database of release 2.1 before
fill. The standard-cell rows, the macros' placement halos and the trunk's
channel are read from the database. The channel is the spine's kept M7 band,
2.5 um each side of the trunk's split buffer, from the lowest trunk buffer on
the spine up to the clock pin's buffer. A module centre must lie outside the
halos and the channel by at least 1 um and at least 2 um from every trunk
buffer.

The plan bins the standard cells into 2 um squares and picks module centres
from a 2 um grid of free points, greedily, until the centre of every occupied
bin lies within 36 um of a module centre (Manhattan), which puts every cell
within 38 um. A module's cells are set in two rows around its centre and
legalized into free sites with every start cell fixed, and 2 um is allowed for
the move of the module's middle. Where rows are full, the legalizer spreads a
module over more rows (up to 7.2 um for one flip-flop), so the spare check
measures every distance on the routed layout. The cover needs 42 modules.

Sizing case
-----------

The sizing case asks that, in each slice and in the shared register core, the
spares within 40 um of the cells that release 2.1's change connected to can
build that share of the change again. The change is every cell of release
2.1's routed DEF that release 2.0's lacks (256, fill aside). A cell belongs to
slice k by its name (``g_slice[k]``, ``eco1_slice<k>``), to the core if it
makes the identifier, and otherwise to the region of most of the named start
cells on its nets (repair buffers carry flat names and do not vote). Those
start cells are the region's anchors, leaving out clock and scan-enable nets,
which reach every region. A new cell that meets only other new cells takes
their anchors. Each change cell is mapped onto spare kinds:

=======================  ====================================
Cell of the change       Spare kinds
=======================  ====================================
SDFH                     flop
INV                      inverter
BUF, HB                  buffer
NAND2, NOR2              nand2, nor2
AND2                     nand2 and inverter
OR2                      nor2 and inverter
AND3                     oa331
AND4                     two nand2 and nor2
AND5                     oa331, inverter, nand2 and nor2
AO21, OA331, XOR2        ao21, oa331, xor2
=======================  ====================================

A module counts for a region if its centre lies within 36 um of an anchor
(40 um less twice the 2 um move). A region needs, for its most demanding
kind, its need divided by the module's count of that kind, rounded up. The
plan adds modules at the free points in reach of the most anchors until every
region has that many:

=======  ====  ========  =====  ====  ====  =====  ======  =======  =======  =====
Region   flop  inverter  nand2  nor2  ao21  oa331  buffer  Anchors  Modules  Added
=======  ====  ========  =====  ====  ====  =====  ======  =======  =======  =====
core     0     6         9      6     0     2      0       77       9        7
slice 0  8     25        6      6     8     11     11      138      11       0
slice 1  8     25        6      6     8     11     11      153      11       0
slice 2  8     24        4      6     8     12     14      143      14       1
slice 3  8     22        7      7     8     10     8       143      8        0
=======  ====  ========  =====  ====  ====  =====  ======  =======  =======  =====

The core's nine NAND2 terms (the identifier decode) set seven of its modules,
and slice 2's buffers one. The plan therefore adds 50 modules of 13 cells,
650 cells, and no more. The case counts the spares of a region together, so
it does not ask that each new cell find its own spare within 40 um of its own
anchors. That stricter case is not met (see the design review).

Spare stage
-----------

The stage runs on release 2.1's routed database with its fill taken out:

#. The plan reads the start DEF and writes the module centres.
#. The modules are added around their centres, their inputs tied, and the
   cells marked do-not-touch. They are legalized with every start cell fixed,
   then fixed where they stand. The stage fails if a start cell moved.
#. Only the 100 tie nets are routed, and fill is put back. The flow's final
   stage writes the GDS, DEF and netlist.

The scan chains are those of release 2.1, and the netlist stays equal in
function to release 2.1's patched RTL. The sign-off configuration of release
2.2 holds release 2.1's routed database before fill as its start, with logic,
netlist, clock tree, pins, pin order, outline and placement frozen except for
the spare cells, and adds these goals: no start cell moved, removed or
resized, at most 650 cells added, setup at SS at least +20 ps and hold at FF
at least +5 ps in both modes, and port skew at most 20 ps. The own clock
check holds the clock window to 36 ps at SS and FF and the insertion to
380 ps. The own spare check reads the routed DEF and fails if a standard cell
lies more than 40 um from every module centre, a region of the sizing case
lacks a kind, or a spare's net reaches beyond its module.

EVENTS cleared with the counters (release 2.3)
==============================================

Release 2.3 of the four-channel derivative changes one behaviour of release
2.2. The analyzer's software restarts a channel's statistics with one write of
CTRL.CLEAR and then polls EVENTS. Release 2.1 and 2.2 leave EVENTS at that
write, so the first poll after a restart reports events from before it.

Function
--------

A write to CTRL with CLEAR at 1 clears every bit of the slice's EVENTS in the
core cycle in which it clears the slice's counters. The next state of EVENTS
bit ``k`` of a slice is then::

   events[k] <= tx_event[k] | (events[k] & ~(write_events & wdata[k]) & ~clear)

where ``write_events`` is a write to offset 0x007 of the slice and ``clear`` is
a write to offset 0x000 of the slice with ``wdata[1]`` at 1. A ``tx_event``
pulse in the cycle of the clear sets its bit, as for a write of 1 to EVENTS,
so a new event is never lost to a clear. A write of CTRL with CLEAR at 0
leaves EVENTS. The clear acts while the slice is disabled too, since the
register decode runs on the core reset alone. ID reads 0x444D_5003.

Nothing else changes. Pins, timing budgets, scan chains, reset values, the
three-channel block and releases 2.0 to 2.2 stay as they are. The change is
given as a patch of release 2.2's patched RTL, model and testbench, applied to
a copy after the patches of releases 2.1 and 2.2.

Plan of the fix
---------------

The base masks of release 2.2 are made, so the fix uses its spare cells and
changes metal and vias alone. Each EVENTS flip-flop of release 2.2 takes its
next state from one OA331 gate (``next``), which computes the set, the
write-1-to-clear and the core reset. The fix puts one spare OA331 between that
gate and the flip-flop's D pin:

::

   D = OA331(A1 = next, B1 = event, B2 = ~(reset | clear), C1 = 1)
     = next & (event | ~(reset | clear))

A2, A3 and B3 stay on the module's tie-low net and C1 moves to its tie-high
net. ``event`` is the net that already carries the bit's registered
``tx_event`` pulse into ``next``, so a pulse in the cycle of the clear still
sets the bit. A core reset already forces ``next`` to 0, so a net carrying
``reset | clear`` serves as well as one carrying the clear alone. The slice's
48-bit counters are cleared by ``reset | clear`` too, and their buffer tree
holds between 33 and 39 nets of its inverse in each slice. These nets are the
taps of the fix.

The EVENTS flip-flops of a slice stand up to 150 um apart and up to 160 um
from the nearest tap, while the taps are driven by gates of drive 2 with about
20 loads each. A long branch on such a net slows the counters' clear and
leaves a slow edge at the OA331, which the first layout of the fix showed (see
the run record). The inverted clear therefore reaches most bits through spare
buffers (BUFx4, non-inverting): a buffer within 25 um of a tap of drive 2 or
more drives the bits of one group, and a far group gets further buffers, one
every 70 um at most, along the way. A bit whose OA331 stands within 25 um of
such a tap takes it directly.

The identifier needs no spare. Release 2.1 gated bit 0 of the identifier read
to 0 with an AND2 in front of its data flip-flop. In release 2.3 that
flip-flop's D pin moves back to release 2.0's data net, which reads 1 at the
identifier, and the AND2 is left with an open output.

No gate is cut. The inverter, NAND2, NOR2, AO21, XOR2 and flip-flop spares
stay free, and the spare check reports what stays free of each kind in each
region.

The plan is made by script from release 2.2's final DEF:

#. The logic of every standard cell is read from the Liberty functions and
   simulated over 1,024 register states of each slice, weighted towards
   accesses to its CTRL. Every net whose value equals the patched RTL's
   ``reset | clear``, or its inverse, is a tap. Each EVENTS bit's ``next`` gate
   and event net are found the same way, from the flip-flop names.
#. The slow-corner timer gives, on the flow's parasitics of release 2.2, the
   slack and the latest arrival of every tap and every EVENTS D pin.
#. Each bit, least slack first, takes the free OA331 nearest its flip-flop.
#. Bits near a strong tap take it. The others are grouped within 60 um, and
   each group takes the buffer beside a tap and the repeaters that leave the
   most estimated slack. The estimate charges 5 kohm divided by the drive, a
   low-metal wire of 0.025 kohm and 0.19 fF per um, 20 ps a buffer and 30 ps
   the OA331. It ranks the choices and does not replace sign-off's timing.
#. The plan fails when a net that loses a pin has a wire above M4, since that
   net is routed anew.

The stage routes the new and changed nets alone, with the global route held to
M2 to M4, and every other wire stays as it is. The fix therefore changes M1 to
M4 and the vias V1 to V3 at most, and the sign-off configuration holds V4 and
every layer above it, M8 and M9 with the power grid among them. The stage
takes release 2.2's final database with its fill, adds, removes, moves and
resizes no cell, and fails if the router leaves a violation or a changed net
unrouted.

Release 3.0 of the four-channel derivative
==========================================

Release 3.0 is a new layout of the four-channel derivative. Its RTL is the
RTL of the three-channel block with the four slices built and the patches of
releases 2.1, 2.2 and 2.3 applied to a copy, so it has the function and the
register map of release 2.3, with EVENTS and its clear, and ID reads
0x444D_5003. It carries the RTL repairs of the sync header, the counts at a
disable and the register side's start after its reset, which the sections
above specify, and shift mode times ``scan_en``.

The outline, the bands, the macro rows, the pin order and positions, the
clock trunk and the power grid are those of the Four-channel derivative
section, built by the same flow scripts. The layout is placed, clocked and
routed anew, so the scan chain lengths, the timing models and the parasitics
are new. Release 3.0 holds no spare cells. The spare modules and the
metal-only stages of releases 2.2 and 2.3 were made on the databases of
releases 2.1 and 2.2 and are not carried into a new placement.
