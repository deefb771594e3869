====================
Dinant-DMP interface
====================

Dinant-DMP takes payload words from the OTN framer on the west side, passes
66-bit blocks and events to the traffic analyzer on the east side, and is
configured and read through a register port on the south side. The framer and
analyzer ports run on ``clk_core`` and the register port on ``clk_reg``. The
function behind the ports is given in the specification.


Ports
=====

Every per-channel port is a packed vector of the four-channel width, whatever
``NUM_CHANNELS`` is. Channel ``c`` of a port of ``W`` bits per channel is the
slice ``[W*c +: W]``. The inputs of an absent channel (``c`` >= ``NUM_CHANNELS``)
are ignored and its outputs are driven 0.

Port delays count from the mean clock arrival at the block's registers. A
minimum delay of 0 applies to every timed input and output.

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 11 15 38

   * - Port
     - Dir
     - Width
     - Clock
     - Delay
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 678 ps
   * - ``clk_reg``
     - in
     - 1
     -
     -
     - register clock, 4 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     -
     - register-side reset, active low
   * - ``rx_data``
     - in
     - 4 x 128
     - ``clk_core``
     - 250 ps in
     - payload word, lane ``i`` in bits ``[8i +: 8]`` of the channel, lane 0
       first in time
   * - ``rx_valid``
     - in
     - 4 x 1
     - ``clk_core``
     - 250 ps in
     - the word is valid
   * - ``rx_frame_start``
     - in
     - 4 x 1
     - ``clk_core``
     - 250 ps in
     - the word is word 0 of a frame
   * - ``rx_cm``
     - in
     - 4 x 14
     - ``clk_core``
     - 250 ps in
     - Cm of the next frame, read with a frame start
   * - ``tx_data``
     - out
     - 4 x 132
     - ``clk_core``
     - 340 ps out
     - two 66-bit blocks, the earlier in ``[65:0]``
   * - ``tx_valid``
     - out
     - 4 x 1
     - ``clk_core``
     - 340 ps out
     - ``tx_data`` carries two blocks
   * - ``tx_event``
     - out
     - 4 x 8
     - ``clk_core``
     - 340 ps out
     - event pulses
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - 2.2 ns in
     - request level
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 2.2 ns in
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - 2.2 ns in
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - 2.2 ns in
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - 2.2 ns out
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - 2.2 ns out
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - 1 ns, shift
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     -
     - 1 ns, shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     -
     - 1 ns, shift
     - scan chain outputs

Every input is timed as driven by ``BUFx4_ASAP7_75t_L``, and every output with
a load of 10 fF.


Framer input
============

The block samples the framer inputs at every rising edge of ``clk_core``. A word
is taken only when ``rx_valid`` is 1, and ``rx_frame_start`` and ``rx_cm`` are
read only with ``rx_valid`` = 1. A frame is 950 valid words, and
``rx_frame_start`` marks its first word. The ``rx_cm`` given with a frame start
is the Cm of the next frame, legal from 0 to 15,200. The block never stalls the
framer, so ``rx_valid`` may be 1 in every cycle. Words given while the core is
in reset are ignored.


Analyzer output
===============

``tx_valid`` is 1 in each cycle that carries two 66-bit blocks, and ``tx_data``
is 0 in every other cycle. The eight blocks of one 514-bit block leave in four
cycles in a row, blocks 0 and 1 first. Each ``tx_event`` bit is a one-cycle pulse
for a cycle with at least one occurrence of its event. The event bits and the
latency from the payload word to ``tx_data`` are given in the specification.

While the core is in reset, and while a slice is disabled, its ``tx_valid``,
``tx_data`` and ``tx_event`` are 0. The ``tx_event`` pulses of the blocks that
left just before a disable can follow up to five cycles after ``tx_valid``
falls, and those blocks and frames are counted. A store restart, a disable or
a core reset stops ``tx_valid`` when it acts, also within the four cycles of a block, so the
last block before it may leave in part.


Register port
=============

The port uses a four-phase level handshake on ``clk_reg``:

1. You drive ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raise ``reg_req``.
   They must stay stable while ``reg_req`` is high.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` holds the value
   while ``reg_ack`` is high. After a write it reads 0.
3. You lower ``reg_req``, at any time after you see ``reg_ack``.
4. The block lowers ``reg_ack`` at the first edge that samples ``reg_req`` low.
   You raise ``reg_req`` again only after you see ``reg_ack`` low.

``reg_rdata`` is 0 whenever ``reg_ack`` is 0. The block performs one access at a
time, in the order of the requests. With the core out of reset, ``reg_ack``
rises within 16 ``clk_reg`` cycles of the edge that samples ``reg_req`` high.
This is the specification's limit. An access to a disabled slice is answered
like any other.


Register map
============

Addresses are 16-bit word addresses and data are 32 bits. Every register is in
the core domain except the handshake itself, so a core reset returns the
registers to the values below. Bits that a table does not name read 0 and
ignore writes. A write to a read-only register is ignored. Every access is
acknowledged, including those to unmapped addresses and absent channels, which
read 0 and ignore writes.

Global registers
----------------

========  ==========  ======  ===============  =================================
Address   Name        Access  Reset            Content
========  ==========  ======  ===============  =================================
0x0000    ID          RO      constant         design identifier and version:
                                               0x444D_5001, 0x444D_5002 in
                                               releases 2.1 and 2.2 and
                                               0x444D_5003 in 2.3 and 3.0
0x0001    CHANNELS    RO      NUM_CHANNELS     number of channels built
0x0002    SCRATCH     RW      0x0000_0000      32 bits for your own use
========  ==========  ======  ===============  =================================

Channel registers
-----------------

Channel ``c`` (0 to 3) has its registers at base ``0x1000 x (c + 1)``, so
channel 0 starts at 0x1000 and channel 3 at 0x4000. Offsets:

========  ==========  ======  ===============  =================================
Offset    Name        Access  Reset            Content
========  ==========  ======  ===============  =================================
0x000     CTRL        RW      0x0000_0001      enable and counter clear
0x001     FILL        RW      0x0000_0000      store fill
0x002     LOCK_CFG    RW      0x0010_4040      lock thresholds
0x003     HUNT_CFG    RW      0x0000_00A0      hunt data limit
0x004     CM_CFG      RW      0x0000_0008      Cm step limit
0x005     OCC_LIMIT   RW      0x0000_01F4      store occupancy limit
0x006     STATUS      RO      0x0000_0000      lock, framing and enable state
0x007     EVENTS      RW1C    0x0000_0000      sticky event bits, from release
                                               2.1 of the four-channel
                                               derivative
0x020+2n  counter n   RW      0x0000_0000      bits 31:0 of counter ``n``
0x021+2n  counter n   RW      0x0000_0000      bits 47:32 of counter ``n``
========  ==========  ======  ===============  =================================

The counters ``n`` = 0 to 13 and what each counts are listed in the
specification, so the counters occupy offsets 0x020 to 0x03B. EVENTS exists
in releases 2.1 to 3.0 of the four-channel derivative only, and release 3.0
has the register map and function of release 2.3. In the three-channel block
and in release 2.0 offset 0x007 is unmapped, and ID reads 0x444D_5001 there,
so that your software can tell the two apart. Where this document says "from
release 2.3", release 3.0 is meant too.

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 10 48

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - CTRL
     - 0
     - ENABLE
     - 1
     - 1 runs the slice's data path. A change runs the data path through its
       reset, as the specification describes
   * - CTRL
     - 1
     - CLEAR
     - 0
     - writing 1 clears every counter of the slice in one cycle, and from
       release 2.3 of the four-channel derivative EVENTS with them. Reads 0
   * - FILL
     - 5:0
     - F
     - 0
     - store fill in core cycles, 0 to 63
   * - LOCK_CFG
     - 7:0
     - LOCK_GOOD
     - 64
     - counting blocks that declare lock
   * - LOCK_CFG
     - 15:8
     - LOCK_WINDOW
     - 64
     - blocks in a lock window
   * - LOCK_CFG
     - 23:16
     - LOCK_BAD
     - 16
     - illegal flag fields in one window that lose lock
   * - HUNT_CFG
     - 11:0
     - HUNT_DATA_LIMIT
     - 160
     - all-data blocks in succession that count as one hunt failure
   * - CM_CFG
     - 13:0
     - CM_STEP
     - 8
     - largest change of Cm between valid frames without a step error
   * - OCC_LIMIT
     - 8:0
     - OCC_LIMIT
     - 500
     - store occupancy in words above which the store overflows
   * - STATUS
     - 0
     - LOCKED
     - 0
     - the aligner is locked
   * - STATUS
     - 1
     - IN_FRAME
     - 0
     - the demapper is in frame and does not drop the current frame, so 0
       during the dropped first frame after going in frame and during a frame
       dropped for a Cm range error
   * - STATUS
     - 2
     - ENABLED
     - 0
     - the data path runs (ENABLE is 1 and its reset sequence has ended)
   * - EVENTS
     - 7:0
     - FLAG, HEADER, TYPE, SEQ, FCS, GMP, LOCK, STORE
     - 0
     - bit ``k`` is set in the cycle after the slice raises ``tx_event`` bit
       ``k`` and stays set until you write 1 to it or, from release 2.3,
       write CTRL with CLEAR at 1. Writing 0 leaves it

A field of LOCK_CFG or HUNT_CFG written as 0 acts as 1, and an OCC_LIMIT below 8
acts as 8. Reads return the value written. A write to FILL, LOCK_CFG, HUNT_CFG,
CM_CFG or OCC_LIMIT takes effect at once, also while traffic runs. Raising FILL
while traffic runs underflows the store, and lowering it is seamless.

After a core reset STATUS is 0 until ENABLED rises, a few cycles after the reset
ends, since ENABLE resets to 1. LOCKED is 0 while the slice is disabled.

EVENTS
------

EVENTS keeps each ``tx_event`` pulse of its slice until your software has seen
it, so that you can poll one register a channel instead of its counters. Read
it, then write the value read back to clear exactly the bits that you saw. A
bit tells you that its event happened at least once, not how often. A pulse on
a bit that reads 1 between your read and your write-back merges into that bit
and is cleared with it. A pulse on a bit that you read as 0, or in the cycle of
the write itself, stays set, so a new event is never lost to a clear. Read the
counters where you need every occurrence. A core reset clears EVENTS, and a
register reset alone leaves it. A disabled slice raises no event once the
events of its last blocks have arrived, so its bits keep their value while it is disabled, until a CLEAR from release 2.3 clears
them. The order of the bits and the events
behind them are given in the specification.

From release 2.3 a write of CTRL with CLEAR at 1 clears every EVENTS bit of its
slice in the same core cycle as the counters, also while the slice is
disabled, so that a poll after a restart shows only events raised since. An
event raised in the cycle of the clear stays set, as for a write to EVENTS. A
write of CTRL with CLEAR at 0 leaves EVENTS. In releases 2.1 and 2.2
CTRL.CLEAR clears the counters only.

The register port crosses clocks, so the core cycle in which an access meets
EVENTS is not visible at the pins. A pulse in a ``clk_core`` cycle that ends
before the ``clk_reg`` edge that samples ``reg_req`` high is in the value that
a read returns, and a write of 1 to its bit clears it, as does a CLEAR from
release 2.3. A pulse in a cycle that starts after the edge at which
``reg_ack`` rises is not in the value read and survives the write or the
CLEAR. Between those two edges the order is free.

A write to EVENTS that a register reset cuts may or may not have been
performed. Do not repeat it: read EVENTS again and write back what you read,
so that an event raised after the cut write is not cleared.

Counters
--------

Each counter is 48 bits wide and wraps. A read of the low word returns bits
31:0 and copies bits 47:32 into the slice's holding register. A read of the high
word returns the holding register in bits 15:0. The slice has one holding
register, so you read a counter's low word and then its high word, with no
other low-word read of that slice in between, to get a value that no carry
can tear. The holding register changes only on a low-word read and on a core
reset, which sets it to 0.

A write of the low word sets bits 31:0 and leaves bits 47:32. A write of the
high word sets bits 47:32 from ``reg_wdata[15:0]`` and leaves bits 31:0.


Resets
======

The pins are asserted asynchronously and synchronized in their own domains. The
bounds in clock edges are given in the specification, under reset bounds.

Core reset alone
----------------

While ``rst_core_n`` is low, and for the stretch after it rises, every register
of the core domain that has a reset returns to its reset value:

* configuration registers and SCRATCH to the values above,
* counters and holding registers to 0,
* every slice out of frame, its store restarted and its aligner hunting,
* ``tx_valid``, ``tx_data`` and ``tx_event`` at 0, and STATUS at 0,
* EVENTS at 0 (release 2.1 of the four-channel derivative).

The framer inputs are ignored. The register side keeps running, and its
accesses wait for the core to leave reset.

Register reset alone
--------------------

While ``rst_reg_n`` is low the register side is idle, with ``reg_ack`` and
``reg_rdata`` at 0, and ``reg_req`` is ignored. Traffic, configuration,
counters and EVENTS continue. The register side takes no request in the two
``clk_reg`` cycles after the reset ends. A request still high when the reset
ends, or raised in the first ``clk_reg`` cycle after it, is taken then and
served normally.

Both resets
-----------

Each domain behaves as above. After both resets have ended the port is idle and
every register holds its reset value.


Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one register,
counter or store row, and where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A register write and a hardware increment of the same counter in one
       cycle
     - The write wins and the increment is lost, whichever half is written
   * - CLEAR and a hardware increment in one cycle
     - The counter is 0 afterwards
   * - A counter read and CLEAR
     - They cannot overlap. The port performs one access at a time, so a read
       after CLEAR returns 0 plus the increments since
   * - CTRL written with ENABLE and CLEAR together
     - Both take effect in the same write
   * - Low-word reads of counters A and B, then the high word of A
     - The high word returns B's bits 47:32, from the one holding register
   * - A read of a store row at the edge at which that row is written
     - The store returns its register copy of the word being filled, with the
       content before that edge. Reads never wait
   * - Two increments of TYPE_ERR or SEQ_ERR in one cycle
     - Both are counted, and the event bit is high for that one cycle
   * - An access to an absent channel or an unmapped address
     - Reads 0, ignores writes, and is acknowledged
   * - An access during a core reset
     - Waits and is performed after the core leaves reset. A read returns the
       reset value
   * - An access cut by a core reset after the core performed it
     - If the register side has seen the acknowledge, the access completes
       with the value read before the reset. If not, the core performs it again
       after the reset, so a read returns the reset value and a write stands
   * - An access cut by a register reset
     - Either performed completely or dropped, never with a mixed address or
       data. ``reg_ack`` stays 0, so you must repeat the access if you need it
   * - A write to FILL or a threshold while traffic runs
     - Takes effect at once
   * - A write to a slice's registers while it is disabled or changing state
     - Performed, and the values are kept
   * - A write of 1 to an EVENTS bit in the cycle in which its event is
       raised (release 2.1)
     - The set wins and the bit reads 1 afterwards
   * - A core reset and an event in one cycle (release 2.1)
     - The reset wins and EVENTS reads 0 afterwards
   * - CTRL.CLEAR and EVENTS (releases 2.1 and 2.2)
     - CLEAR leaves EVENTS, and a write to EVENTS leaves the counters
   * - CTRL.CLEAR and EVENTS (release 2.3)
     - CLEAR clears every EVENTS bit with the counters. A write to EVENTS
       leaves the counters
   * - CTRL.CLEAR and an event in one cycle (release 2.3)
     - The event wins and its bit reads 1 afterwards. Every bit without an
       event in that cycle reads 0
   * - CTRL written with CLEAR at 0 (release 2.3)
     - EVENTS keeps its value
   * - Accesses from the port and traffic on several channels
     - Independent. The order of events between channels is free


Scan
====

The 32 scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chain 31 holds
the ``clk_reg`` flip-flops and chains 0 to 30 the ``clk_core`` flip-flops. In
shift mode both clocks run at 5 ns and ``scan_en`` is 1, which also opens every
clock gate. In functional mode ``scan_en`` must be 0, and ``scan_out`` shows
the last flip-flop of each chain, which carries no meaning there and is not
timed.
