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

``make views`` writes the hand-off views of the routed block into
``build/views`` in about half a minute, once the final layout exists.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``dinant_dmp.gds``
     - The layout, copied from the final GDS. The kit's register-file macros
       have abstract views only, so the 24 macro instances are empty cells in
       it.
   * - ``dinant_dmp.lef``
     - The abstract, with the outline, the signal pins and the supply pins
       VDD and VSS on the M9 straps. M1 to M8 are blocked over the whole
       block. M9 is blocked except over the supply pins and 1.0 um around
       them, so your grid can land on the pins while no signal crosses the
       block.
   * - ``dinant_dmp.v``
     - The final netlist, with the scan chains stitched and without tap, fill
       and decap cells.
   * - ``dinant_dmp_SS.spef``, ``dinant_dmp_TT.spef``, ``dinant_dmp_FF.spef``
     - Parasitics of the routed wires, for flat timing at the top.
   * - ``dinant_dmp_SS.lib``, ``dinant_dmp_TT.lib``, ``dinant_dmp_FF.lib``
     - Timing models of the functional mode at SS (0.63 V), TT (0.70 V) and
       FF (0.77 V).
   * - ``dinant_dmp.sdc``
     - The functional constraints as the models were written.

Each timing model is written in a session that holds only its own corner's
cell libraries, because a cell read at two corners takes the delays of the
library read last. The clocks are propagated, so every arc contains the block's
own insertion delay, and you time the block with propagated clocks at the top.
The models and the SDC come from a copy of the constraints without the
``set_driving_cell`` lines, because a model would otherwise count that driver
into every arc. You set your own drivers at the top.

The parasitics and the models come from the layout's own extraction with the
platform's rules, not from the sign-off run, which extracts afresh for its own
timing. The platform's rules hold a single RC model, so the wiring is the same
at every corner and only the cells change. Each corner is extracted with its own
cells loaded, and the three SPEF files agree to within rounding.

The SDC is written in the block's own scope. Its port budgets count from the
mean clock arrival at the block's registers, so read it with the block's
netlist and SPEF, not with the abstract alone. The model's area attribute is
the cell area, not the outline, so take the size from the LEF. The scan shift
mode has no model. Figures that rest on the macros' typical-only view are
estimates.

``make views`` ends by reading each model beside the abstract. The signal pins
of the two must agree, the model's voltage must be its corner's, and the
clock-to-output of ``tx_valid[0]`` at 10 fF must fall from SS to TT to FF, which
a model written with another corner's delays fails.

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


Fixed and provisional items
===========================

The RTL is frozen with ``NUM_CHANNELS`` = 3, and the outline is fixed at
158.922 x 254.340 um. The pin sides and order stay as the pin table gives them.
The insertion delay, the power and the IR drop in the README are measured on
the routed layout.

The following remain estimates:

* Every figure that rests on the macros' typical-only view, and the macros'
  layout, which the GDS holds as empty cells.
* The power and the IR drop, which take each macro's power from its view's
  clock-pin energy and the specification's 3 mW, because the view has no
  other power data.
