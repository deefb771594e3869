============================
Dinant-DMP integration notes
============================

Dinant-DMP is a hard block for the analyzer ASIC. The ASIC has two instances,
one per 400G port, and each takes four ODU4 tributaries from the OTN framer and
passes 66-bit blocks and events to the traffic analyzer. The block is one flat
layout in ASAP7 with its own clock distribution, and you place it with the
framer to its west and the analyzer to its east. These notes cover what you need
at the chip top. The ports, registers and reset behaviour are in the interface
specification, and the sizes and budgets in the specification.


Hand-off views
==============

Every view is built from the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - The layout. The kit's register-file macros have abstract views only, so
       the 32 macro instances are empty cells in it.
   * - LEF
     - The abstract: outline, pins, routing obstructions on M1 to M7 and the
       power pins.
   * - Liberty
     - Timing models at SS, TT and FF, one corner written at a time. They are
       written from the constraints without the input driving cell, so you add
       your own drivers at the top. Figures that rest on the macros'
       typical-only view are estimates.
   * - Netlist
     - The final Verilog netlist, with the scan chains stitched.
   * - SPEF
     - Parasitics of the routed layout, for flat timing at the top.
   * - SDC
     - The block's constraints for the functional and shift modes.

Use the block in its drawn orientation, so that its pin sides match the data
flow. Do not mirror or rotate it.


Pins
====

Each channel's pins lie within that channel's band, channel 0 at the north.
The counts, layers and pitch are given in the specification.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Order
   * - West
     - ``clk_core`` at the north end, then the framer pins of channels 0 to
       3, north to south, each channel's within its own band or pin group.
   * - East
     - The analyzer pins of channels 0 to 3, north to south, each channel's
       within its own band or pin group.
   * - South
     - The register port, ``clk_reg``, both resets, ``scan_en`` and the scan
       pins.

Within a channel's span, and along the south edge, the pin placer orders the
pins for short wires, so the positions of individual pins come from the
layout's LEF and DEF, not from a fixed list. With ``NUM_CHANNELS`` below 4 the
port list stays the same. The pins of the
absent channels remain, their inputs are ignored and their outputs are 0, so you
can tie the inputs to 0 and leave the outputs open.


Clocks
======

``clk_core`` enters at the north-west corner, beside the tester's clock
synthesizer. A trunk inside the block carries it to one tap per band, and the
block's insertion delay is held to the ASIC's common target, so you balance
your tree to the block's clock pin as to any other block. The Liberty view gives
the latency.

``clk_reg`` enters on the south side and is asynchronous to ``clk_core``. Every
crossing between the two is inside the block, so the top needs no relation
between them.

The port delays of the interface specification count from the mean clock
arrival at the block's registers. The framer's data must therefore reach the
west pins, and the analyzer must take the east pins, within those budgets
measured against the same clock edge at the block's registers.


Register port
=============

The register port is a four-phase level handshake on ``clk_reg``, described in
the interface specification. Drive ``reg_req``, ``reg_we``, ``reg_addr`` and
``reg_wdata`` from registers on ``clk_reg``, and keep the address and data
stable while ``reg_req`` is high. Every access is acknowledged, also during a
core reset (after it ends) and for a channel that is not built, so a master that
waits for ``reg_ack`` never hangs on the block.


Reset sequencing
================

Both resets are active low and may be asserted asynchronously. They are
synchronized inside the block and act synchronously, so both clocks must run
while a reset is low. The pulse widths and the delays to leave reset are given
in the specification.

A power-on sequence is:

1. Start both clocks and hold ``rst_core_n`` and ``rst_reg_n`` low.
2. Release both, in either order.
3. Program the channel registers. Accesses issued before the core leaves reset
   wait for it.
4. Start the framer traffic once STATUS.ENABLED reads 1 on every channel in
   use. Words given earlier are ignored.

You may reset either domain alone. A register reset leaves traffic and counters
running, and a core reset leaves the register port usable. Hold ``scan_en`` at 0
in functional mode.


Scan
====

The 32 chains run from ``scan_in[k]`` to ``scan_out[k]``. Chain 31 holds the
``clk_reg`` flip-flops and is short, and chains 0 to 30 hold the ``clk_core``
flip-flops, about 640 each. No chain crosses a clock domain and the block holds
no lockup latch, so if you join chains of different clocks at the top, add a
lockup latch there. In shift mode the tester drives both clocks at 5 ns and
``scan_en`` at 1, which also opens every clock gate in the block. The macros are
not on any chain.


Power
=====

The block has one supply pair, VDD and VSS. The power mesh is on M8 and M9, and
the power pins are its M9 stripes, which you feed from above. The block's signals
use M1 to M7 and its mesh covers M8 and M9, so the top routes no signal across
the block.

The block's static IR drop is at most 3% per rail at SS, measured from its
power pins. That drop counts against the chip's budget, because the drops of
the levels add. The chip's grid must therefore deliver the supply at the block's
pins within the chip's budget less the block's own measured drop. The
specification gives the power estimate used for the grid.


Provisional items
=================

The following may change before the layout is frozen:

* ``NUM_CHANNELS`` is 3, set from the first synthesis. The pin list stays the
  same at any value.
* The outline and the pin coordinates, which are fixed at RTL freeze from the
  synthesized area.
* The insertion delay, the power and the IR drop, which are estimates until the
  routed layout is measured.
* Every figure that rests on the macros' typical-only view, and the macros'
  layout, which the GDS holds as empty cells.
