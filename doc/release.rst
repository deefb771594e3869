===================
Dinant-DMP releases
===================

Release 2.1
===========

Release 2.1 of Dinant-DMP is commit ed18dab. It is release 2.0, the
four-channel derivative, with a sticky EVENTS register in every channel
(channel offset 0x007) and ID 0x444D_5002, made as an ECO on release 2.0's
routed layout. The abstract, the pins and the ports are those of release 2.0,
so a top that integrates release 2.0 takes release 2.1 by replacing the views
and the scan program's chain lengths (the integration notes' Release 2.1
section). Release 2.0 and the three-channel release 1.1 stay as they are, and
``make x4-signoff`` still builds release 2.0 byte for byte.

Contents
--------

========================  ====================================================
Item                      Where
========================  ====================================================
RTL, model, bench and     release 2.0's files with the patches in
reset-check changes       ``eco/eco1/``, applied to a copy by ``make
                          VARIANT=x4_eco1 sources``
ECO stage                 ``eco/eco1/eco.tcl``, ``eco/eco1/eco_hold.tcl`` and
                          the layout patch ``eco/eco1/layout_patch.v``, run by
                          ``make x4-eco1-eco``
Sign-off configuration    ``signoff/dinant_dmp_x4_eco1.toml``, with the locked
                          four-channel limits and a frozen start
Abstract, timing models,  ``views/x4_eco1/``
SDC and pin table
Clock report              ``runs/x4_eco1_clock_report.txt``
GDS, netlist and SPEF     built by ``make x4-eco1-views`` into
                          ``build/x4_eco1/views``
========================  ====================================================

Against release 2.0
-------------------

==================================  ====================  ====================
Figure (SS unless named)            Release 2.0           Release 2.1
==================================  ====================  ====================
Cells routed                        128,259               128,515 (256 added,
                                                          none moved or
                                                          removed)
Power on the workload               214.0 mW              212.7 mW
IR drop VDD / VSS                   1.37% / 1.23%         1.37% / 1.23%
Setup                               +31.0 ps              +25.2 ps
Hold, FF                            +10.0 ps              +9.9 ps
Clock window, SS / FF               29.9 / 21.6 ps        32.8 / 22.9 ps
Port-register skew                  14.3 ps               16.7 ps
Insertion, latest sink              334.5 ps              337.6 ps
Longest scan chain                  836                   843
==================================  ====================  ====================

Sign-off
--------

A clean checkout of commit ed18dab with an empty build folder passed ``make
x4-eco1-signoff`` in 3,567 s with ``SIGNOFF PASS``, and the release run of the sign-off command then gave
``SIGNOFF PASS`` with 32 checks passed, nothing open and each of the eight
planted faults caught, among them the one that lets a clear win over an event
in the same cycle. The run
records are ``runs/x4-eco1.rst`` and ``runs/release-2.1.rst``.

Known limitations
-----------------

* The power over the steady traffic alone is 284.0 mW, above the 230 mW
  judged on the whole workload.
* Four mutants in release 2.0's logic survive the bench, as the README lists.
* The limitations of release 2.0 hold otherwise.

Release 2.0
===========

Release 2.0 of Dinant-DMP is commit 6acdd84. It is the four-channel
derivative, ``dinant_dmp_x4``: the same RTL and interface with all four
tributaries built (``DINANT_DMP_CHANNELS`` = 4, 32 register-file macros), on
its own outline of 181.170 x 289.980 um, so that one analyzer instance checks
all four tributaries at once. It is a separate hard block. Release 1.1 stays
the three-channel block, and its layout is unchanged.

Contents
--------

========================  ====================================================
Item                      Where
========================  ====================================================
RTL, testbench,           as in release 1.0, with ``design_x4.json`` and
constraints, scripts      ``flow/config_x4.mk`` for this configuration
Sign-off configuration    ``signoff/dinant_dmp_x4.toml``
Abstract, timing models,  ``views/x4/`` (LEF, Liberty at SS, TT and FF, SDC,
SDC and pin table         pin table)
Clock report              ``runs/x4_clock_report.txt``
Integration notes         the integration notes' Four-channel derivative
                          section
GDS, netlist and SPEF     built by ``make x4-views`` into ``build/x4/views``
========================  ====================================================

Against release 1.1
-------------------

==================================  ====================  ====================
Figure (SS unless named)            Release 1.1           Release 2.0
==================================  ====================  ====================
Channels, macros                    3, 24                 4, 32
Die                                 158.922 x 254.340 um  181.170 x 289.980 um
Power on the workload               163.6 mW              214.0 mW
IR drop VDD / VSS                   0.97% / 1.14%         1.37% / 1.23%
Setup                               +18.9 ps              +31.0 ps
Hold, FF                            +7.9 ps               +10.0 ps
Clock window, SS / FF               49.1 / 43.6 ps        29.9 / 21.6 ps
Port-register skew                  23.0 ps               14.3 ps
Insertion, latest sink              331.9 ps              334.5 ps
==================================  ====================  ====================

* The clock trunk below its first split has four legs of equal length to the
  band taps, and every clock buffer and gate is SLVT (the specification's
  Four-channel derivative section).
* The ports, registers, pin order and cycle timing are those of release 1.1.
  Each tributary's pins are centred in its band of 68.58 um, and the pin table
  gives every position.

Sign-off
--------

A clean checkout of commit 6acdd84 with an empty build folder passed ``make
x4-signoff`` in 2,709 s, and the release run of the sign-off command then
gave ``SIGNOFF PASS`` with 31 checks passed, nothing open and each of the
seven planted faults caught. A first release run had stopped four fault runs
before they simulated, on a full disk. The run record is
``runs/release-2.0.rst``.

Known limitations
-----------------

* The power over the steady traffic alone was 281.8 mW on the first
  four-channel layout, above the 230 mW judged on the whole workload.
* The limitations of release 1.1 hold otherwise.

Release 1.1
===========

Release 1.1 of Dinant-DMP is commit ee47073. It is release 1.0 with the
register-file macros' clock pins gated, which halves the block's power on the
workload, and with the framer inputs' excess hold delay removed. The ports,
the registers, the pin order and positions, the outline and the cycle timing
of the interface are those of release 1.0, so a top that integrates release
1.0 takes release 1.1 with its new views.

Changes
-------

==================================  ====================  ====================
Figure (SS unless named)            Release 1.0           Release 1.1
==================================  ====================  ====================
Power on the workload               316.8 mW              163.6 mW
IR drop VDD / VSS                   2.21% / 2.03%         0.97% / 1.14%
Setup                               +17.4 ps              +18.9 ps
Hold, FF                            +7.9 ps               +7.9 ps
Clock window, SS / FF               55.0 / 49.7 ps        49.1 / 43.6 ps
``clk_core`` insertion in the       263.6 to 321.9 ps     269.2 to 321.9 ps
timing model
==================================  ====================  ====================

* Each bank's macros take their ``wclk`` from a gate enabled by the bank's
  write enable and their ``rclk`` from a gate enabled by the aligner's read
  decision (the specification's Macro clocks section). The macros see a clock
  edge only when they are written or read, and in every cycle in scan shift.
* The committed views (LEF, Liberty at SS, TT and FF, SDC) are rebuilt. The
  Liberty's power and timing changed, the pin table did not.
* The integration notes give the port budgets in the terms of the
  specification's Timing budgets, and the new insertion delay, power and IR
  share (1.5% of VDD on each rail).

Sign-off
--------

A clean checkout of commit ee47073 with an empty build folder passed ``make
signoff`` in 2,232 s, and the release run of the sign-off command then gave
``SIGNOFF PASS`` with 31 checks passed and nothing open (frozen, antenna and
levels do not apply). The goals, the power of 163.6 mW against 200 mW among
them, were met, and each of the seven planted faults failed the bench run
named for it. The run record is ``runs/release-1.1.rst``, and the main figures
are in the README.

Known limitations
-----------------

* The macros' power rests on their view's clock-pin energy and 3 mW a macro,
  and is an estimate. It now follows the traffic: the workload run carries
  traffic in about half of its cycles, and over its steady traffic alone the
  block draws 211.4 mW, above the 200 mW target, which is judged on the whole
  run.
* A stuck enable of a macro clock gate is not observable in scan.
* Nothing checks in simulation that a disabled slice keeps its macro clock
  gates closed.
* One mutant survives the testbench (the second write word's enable held on
  with an empty mask), as in release 1.0.
* The limitations of release 1.0 below hold otherwise, except that the power,
  the clock window and the port skew now have the figures above.

Release 1.0
===========

Release 1.0 of Dinant-DMP is commit bccb152. It is the block that the
analyzer ASIC integrates: a three-channel 512B/514B-over-OTN demapper and
100GbE checker, hardened flat in ASAP7 at 1.475 GHz, with its own floorplan,
power grid, clock distribution and scan.

Contents
--------

========================  ====================================================
Item                      Where
========================  ====================================================
RTL and testbench         ``rtl/``, ``tb/``, ``tests/``, ``model/``
Constraints by mode       ``constraints/``
Synthesis, floorplan,     ``flow/``, ``tools/``, the Makefile
scan, grid, placement,
clock tree, routing and
repair scripts
Sign-off configuration    ``signoff/``
Specification, interface  ``doc/``
and integration notes
Pin order and table       the integration notes' Pins section,
                          ``views/dinant_dmp_pins.csv``
Abstract and timing       ``views/dinant_dmp.lef``, ``views/dinant_dmp_SS.lib``,
models                    ``views/dinant_dmp_TT.lib``, ``views/dinant_dmp_FF.lib``,
                          ``views/dinant_dmp.sdc``
Clock report              ``runs/clock_report.txt``
GDS, netlist and SPEF     built by ``make views`` into ``build/views``
========================  ====================================================

The committed views are generated by ``make views`` and proved equal to the
ones that the committed flow builds by the sign-off command's rebuilt check.

Configuration
-------------

``NUM_CHANNELS`` = 3, with 24 register-file macros (four banks of two in each
slice). The fourth tributary's pins are kept in place, its inputs are ignored
and its outputs are 0. The outline is 158.922 x 254.340 um, fixed at RTL
freeze (commit b5e8a00).

Sign-off
--------

A clean checkout with an empty build folder passed ``make signoff``, and the
release run of the sign-off command then gave ``SIGNOFF PASS`` with 31 checks
passed and nothing open (frozen, antenna and levels do not apply). Every
planted fault of the design failed the bench run named for it. The run
record is ``runs/release-1.0.rst``, and the main figures are in the README.

Known limitations
-----------------

* The kit's register-file macros have a typical-only timing view and no
  power data beyond their clock-pin energy. Every macro path, the macro power
  (265.8 mW of the 316.8 mW) and the IR drop therefore rest on that view and
  3 mW a macro, and are estimates. The macros are empty cells in the GDS and
  black boxes in DRC and LVS.
* The sign-off command's DRC deck ran on 84 of the die's 416 windows, which it
  draws, and the kit has no LVS deck or antenna rules, so LVS traced metal to
  the cells' pins and the antenna check does not apply.
* The sign-off rtl check rests 113 of 62,745 compare points (CRC registers) on
  random cycles. The equivalence check proved the final netlist in full.
* Two mutants survive the testbench. One inverts the clock pin of the gate on
  the aligner's coarse shift register, whose only reader loads it a full cycle
  later, so only timing analysis sees the half-cycle path. The other holds the
  second write word's enable on while its byte mask is zero, which changes no
  bit, and the row it names can only be read through the ring's alias at an
  occupancy that no traffic reaches.
* A fault that lets the core acknowledge an access whose request fell first
  (review case DR-6) failed no bench run when tried, because a register reset
  keeps the request low for longer than the longest access.
* The clock window is 55.0 ps at SS against 60 ps, and the port registers lie
  up to 24.7 ps from the mean arrival against the 20 ps that the port budgets
  take, both within their limits.
