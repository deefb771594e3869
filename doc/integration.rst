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
``build/views`` in about half a minute, once the final layout exists. The
views that the top reads directly are also committed in ``views/``: the LEF,
the three timing models, the SDC and the pin table. Each begins with a line
that names its generator, and a release run of the sign-off proves each equal
to the one that the committed flow builds (the Liberty figures within 1%).
``make views-update`` copies a new set into ``views/``. The GDS, the netlist
and the SPEF files stay build outputs.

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
       FF (0.77 V), with ``scan_en``'s arcs to the scan flip-flops and clock
       gates as well.
   * - ``dinant_dmp.sdc``
     - The functional constraints as the models were written.
   * - ``dinant_dmp_pins.csv``
     - The pin table: each pin's name, side, layer and centre in um.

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
mode has no model of its own. The functional models leave ``scan_en`` free while
they are written, so its setup and hold arcs are in them for your shift-mode
timing, and the SDC holds it at 0. Figures that rest on the macros' typical-only view are
estimates.

``make views`` ends by reading each model beside the abstract. The signal pins
of the two must agree, the model's voltage must be its corner's, and the
clock-to-output of ``tx_valid[0]`` at 10 fF must fall from SS to TT to FF, which
a model written with another corner's delays fails.

Use the block in its drawn orientation, so that its pin sides match the data
flow. Do not mirror or rotate it.


Pins
====

Every signal pin has a fixed place in a fixed order, at a pitch of 0.144 um
(three routing tracks). West and east pins are on M4 and south pins on M5. The
order is the same for any ``NUM_CHANNELS``, so a bus never changes its order at
the top. ``make views`` writes the pin table, ``dinant_dmp_pins.csv``, with
each pin's name, side, layer and centre, taken from the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Order
   * - West, north to south
     - ``clk_core`` 2 um below the north-west corner. Then, for tributaries 0
       to 3 in turn, ``rx_valid[t]``, ``rx_frame_start[t]``, ``rx_cm[14t]`` to
       ``rx_cm[14t+13]`` and ``rx_data[128t]`` to ``rx_data[128t+127]``, 144
       pins in one group centred in that tributary's band or pin group.
   * - East, north to south
     - For tributaries 0 to 3 in turn, ``tx_valid[t]``, ``tx_event[8t]`` to
       ``tx_event[8t+7]`` and ``tx_data[132t]`` to ``tx_data[132t+131]``, 141
       pins in one group centred in the same span as the tributary's framer
       pins.
   * - South, west to east
     - ``scan_in[0]`` to ``scan_in[31]`` from 2 um east of the south-west
       corner. Then, centred on the block's vertical centre line, ``scan_en``,
       ``clk_reg``, ``rst_reg_n``, ``rst_core_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[0]`` to ``reg_addr[15]``, ``reg_wdata[0]`` to
       ``reg_wdata[31]``, ``reg_ack`` and ``reg_rdata[0]`` to
       ``reg_rdata[31]``. Then ``scan_out[0]`` to ``scan_out[31]``, ending
       2 um west of the south-east corner.

Each scan chain runs from the west end of its rows to the east end, so its
input and output lie near the pin groups at the two south corners.

With ``NUM_CHANNELS`` below 4 the port list stays the same. The pins of the
absent channels remain, their inputs are ignored and their outputs are 0, so you
can tie the inputs to 0 and leave the outputs open. With ``NUM_CHANNELS`` = 3,
tributary 3's pins lie in a pin group between band 2 and the south strip.


Clocks
======

``clk_core`` enters at the north-west corner, beside the tester's clock
synthesizer. A trunk inside the block carries it to one tap per band, and leaf
trees under the taps reach every flip-flop and SRAM clock pin within a 60 ps
window. ``clk_reg`` enters on the south side, is asynchronous to ``clk_core``
and has a small tree of its own. Every crossing between the two clocks is
inside the block, so the top needs no relation between them.

The block's insertion delay is the latency from its clock pin to its
registers. Each timing model gives it as the clock pin's minimum and maximum
clock tree path, here at a clock slew of zero and without the 5% derates:

==========  ========================  ========================
Corner      ``clk_core`` (ps)         ``clk_reg`` (ps)
==========  ========================  ========================
SS          264.2 to 305.5            42.4 to 46.2
FF          158.8 to 192.1            26.6 to 28.9
==========  ========================  ========================

Balance your tree so that the block's ``clk_core`` pin is reached that much
earlier than the flip-flops of the framer and analyzer that talk to it, taking
the mean of the minimum and maximum (284.8 ps at SS, 175.4 ps at FF) as the
block's register arrival. With propagated clocks at the top the timer adds the
model's clock tree path to every arc, so the ports' setup and hold are then
judged correctly at each corner. The latency grows with the slew at the pin,
by about 11 ps at SS for a slew of 40 ps, as the model's tables show. The
figures are for the rising edge, on which every register of the block is
clocked.

Port budgets
============

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The framer's data may arrive at the west pins up to
250 ps after a ``clk_core`` edge, which leaves the block the remaining 428 ps
of the period to its first registers (290 ps of logic and wire after the
overheads in the specification's Timing budgets section). The block's analyzer
outputs are valid at the east pins 340 ps before the next ``clk_core`` edge,
which leaves the analyzer 340 ps from the pins to its own registers and the
block 338 ps from its last registers to the pins (200 ps of logic and wire).
On the register port the master's inputs may arrive up to 2.2 ns after a
``clk_reg`` edge, and ``reg_ack`` and ``reg_rdata`` are valid 2.2 ns before the
next one. In
the block, the framer inputs keep 129 ps of setup slack and the analyzer outputs
91 ps at SS, as the timing model gives them under these budgets (see the
timing model check below).

``make model-check`` times the block twice under these budgets, at SS and FF:
once as its timing model inside a wrapper and once as the routed netlist with
its SPEF. It compares the worst setup and hold slack of the framer inputs, the
analyzer outputs and the register port's inputs and outputs, and the clock
pins' latency. A group fails when the two differ by more than the sum of the
rounding of the printed figures (0.01 ps), the largest interpolation error of
the model's output tables at the 10 fF load (up to 1.2 ps at SS) and 0.5% of
the path for the difference between the timer that wrote the model and the one
that reads it. The last term is measured on these views, where paths read
through no interpolated table differ by up to 0.33%. Every group agrees, the
largest difference being 0.47 ps against a tolerance of 4.26 ps (analyzer
outputs, setup at SS).


Register port
=============

The register port is a four-phase level handshake on ``clk_reg``, described in
the interface specification. Drive ``reg_req``, ``reg_we``, ``reg_addr`` and
``reg_wdata`` from registers on ``clk_reg``, and keep the address and data
stable while ``reg_req`` is high. The request crosses into the core through a
two-flop synchronizer, and the address and data cross as held values that the
core samples only after it sees the request. The acknowledge returns through a
two-flop synchronizer in the same way, with the read data held from a cycle
before it. Every access is acknowledged, also during a core reset (after it
ends) and for a channel that is not built, so a master that waits for
``reg_ack`` never hangs on the block.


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
89 ``clk_reg`` flip-flops, and chains 0 to 30 hold the 19,472 ``clk_core``
flip-flops, 629 in chains 0 to 3 and 628 in the others. Chain k covers the k-th slab of rows
counted from the north, from its west end to its east end. No chain crosses a
clock domain and the block holds no lockup latch, so if you join chains of
different clocks at the top, add a lockup latch there. The scan flip-flops have
only an inverting output, so a chain of even length passes its input through
unchanged and chain 31 inverts it.

In shift mode the tester drives both clocks at 200 MHz (5 ns) and ``scan_en`` at
1, which also opens every clock gate in the block. ``scan_en`` and the scan
inputs are timed with 0 to 1 ns of input delay and the scan outputs with 0 to 1
ns of output delay against that clock, at SS for setup and at SS and FF for
hold. ``scan_en`` reaches every scan flip-flop and clock-gate test enable
through a buffer at its pin and a tree of about 2.0 ns at SS, and the timing
models give its setup and hold arcs against both clocks. Over the slews of
release 1.2's SS model its setup to ``clk_core`` is 1.656 to 1.911 ns and its
hold up to 0.223 ns after the clock edge at the pin (1.692 to 1.911 ns and 0.183
ns with a clock of zero slew), so time it in your shift mode with the models,
and hold it at 0 in functional mode. The macros are not on any chain.


Power
=====

The block has one supply pair, VDD and VSS. The power mesh is on M8 and M9, and
the power pins are its M9 stripes, which you feed from above. The block's signals
use M1 to M7 and its mesh covers M8 and M9, so the top routes no signal across
the block.

The block draws 162.2 mW at SS on the sustained workload, of which the 24
macros take 112.1 mW (an estimate from their view's clock-pin energy and 3 mW
each), about 260 mA at 0.63 V. The macros' clock pins are gated, so the
block's power follows the traffic: the workload run carries traffic in about
half of its cycles, and over its steady traffic alone release 1.1 drew
211.4 mW. Its own static IR drop from its power pins is 0.97% on VDD and 0.97%
on VSS at the workload's power of 162.2 mW, against 3% each, and scales with
the power. That drop counts against the
chip's budget, because the drops of the levels add. The chip's grid must
therefore deliver the supply at the block's pins within the chip's budget less
the block's share, which you should take as 1.5% of VDD on each rail for this
layout, which leaves room for the traffic's higher power. The figures come from
the whole sign-off run of release 1.2 (repairs, three channels).


Four-channel derivative
=======================

The four-channel derivative (``dinant_dmp_x4``) is a separate hard block of
the same module, ``dinant_dmp``, with all four tributaries built. Release 3.0
is its current layout. It has the register map of release 2.3: the EVENTS
register at channel offset 0x007, which CTRL.CLEAR also clears, and ID
0x444D_5003 (see the interface document). Its views are in ``views/x4/`` and
``build/x4/views/``, written by ``make x4-views``, and everything above holds
for it except the figures below.

=====================================  ======================================
Item                                   Four channels
=====================================  ======================================
Die                                    181.170 x 289.980 um (52,535.7 um2),
                                       1.6:1
Macros                                 32, in four bands of eight
Pins                                   the same order, pitch and layers. Each
                                       tributary's framer and analyzer pins
                                       are centred in its band of 68.58 um,
                                       band 0 from y = 219.24 um, band 3 from
                                       13.50 um, and the pin table in
                                       ``views/x4/`` gives every position.
                                       No pin group is left for an absent
                                       tributary
Scan                                   89 ``clk_reg`` flip-flops in chain 31
                                       and 25,940 ``clk_core`` flip-flops in
                                       chains 0 to 30, 837 in chains 0 to 29
                                       and 830 in chain 30 (4.19 us at
                                       200 MHz)
``clk_core`` insertion in the model    274.8 to 316.1 ps at SS, 175.9 to
(zero slew, rising edge)               212.8 ps at FF. Take 295.4 ps at SS
                                       and 194.3 ps at FF as the register
                                       arrival
``clk_reg`` insertion in the model     35.7 to 39.2 ps at SS, 24.4 to
                                       26.6 ps at FF
``scan_en`` at SS                      a tree of about 1.7 ns. Over the
                                       model's slews, setup to ``clk_core``
                                       1.358 to 1.511 ns and hold up to
                                       0.205 ns after the clock edge at the
                                       pin (1.381 to 1.511 ns and 0.179 ns
                                       with a clock of zero slew)
Power at SS on the workload            203.2 mW on the workload, of which the
                                       32 macros take 138.2 mW (an estimate)
Own static IR drop                     1.13% on VDD and 1.24% on VSS at
                                       203.2 mW
=====================================  ======================================

The block's share of the chip's IR-drop budget should be taken as 1.5%
of VDD on each rail, which leaves room for the steady traffic's higher power.
The figures come from the sign-off run of release 3.0 (x4-repairs).

A top that integrates release 2.0, 2.1 or 2.2 takes release 3.0 by replacing
the views as a whole and the tester's chain lengths. The die, the pins and
their order, layers and positions are unchanged. Release 3.0 differs at the
ports in the sync header of every block on ``tx_data``, which now follows the
Ethernet standard's bit order, and it holds no spare cells, so a fix after
tape-out needs a new layout or spares added to a new release.


Fixed and provisional items
===========================

The RTL is frozen with ``NUM_CHANNELS`` = 3. Release 1.1 changed it after
the freeze, to gate the macro clocks, and release 1.2 to repair the sync
header order, the counts at a disable and the register side's start after its
reset. Both kept every port and register. The outline (158.922 x 254.340
um), the south strip, the bands and the pin order and positions are fixed in
the flow settings and scripts, and the committed pin table gives the
positions. The insertion delay, the power and the IR drop are measured on the
routed layout.

The following remain estimates:

* Every figure that rests on the macros' typical-only view, and the macros'
  layout, which the GDS holds as empty cells.
* The power and the IR drop, which take each macro's power from its view's
  clock-pin energy and the specification's 3 mW, because the view has no
  other power data.
