===================
Dinant-DMP releases
===================

Release 3.0
===========

Release 3.0 of Dinant-DMP is commit 284a829, a new layout of the
four-channel derivative. Its RTL is the block's repaired RTL with the patches
of releases 2.1, 2.2 and 2.3 applied to a copy, so it has release 2.3's
EVENTS register and clear and reads ID 0x444D_5003. It is placed, clocked and
routed anew on release 2.0's outline, bands, pins, trunk and grid. The
repairs are those of release 1.2: the sync header in the standard's bit
order, every block and frame counted at a disable, no register access started
in the two cycles after a register reset, and ``scan_en`` timed in shift mode
(review cases DR-74 to DR-77).

Contents
--------

========================  ====================================================
Item                      Where
========================  ====================================================
Patched sources           ``eco/eco1``, ``eco/spares`` and ``eco/eco2``
                          patches, applied by ``make x4-sources`` into
                          ``build/x4/source``
Sign-off configuration    ``signoff/dinant_dmp_x4.toml`` with the locked
                          four-channel limits and ten planted faults
Abstract, timing models,  ``views/x4/``
SDC, pin table
GDS, netlist and SPEF     built by ``make x4-views`` into ``build/x4/views``
========================  ====================================================

Sign-off
--------

A clean checkout of commit f5f2748 with an empty build folder passed ``make
x4-signoff`` in 4,166 s: the sign-off command gave ``SIGNOFF PASS`` with 29
checks passed, and every own check passed after it (scan shift through all 32
chains, the reset check, the clock window and insertion, the cell shares, the
SRAM clock report, the timing model check and the routed floorplan check).
The routed DEF and netlist are those of the working build byte for byte.
Setup is +27.2 ps at SS, hold +10.5 ps at FF, and the workload draws
203.2 mW. The mutants check catches 29 of 30 and 18 of 20, the survivors being
release 2.2's No. 8, 90 and 92. The release run of the sign-off command on commit 284a829, in the same checkout and build, gave ``SIGNOFF PASS`` with 31 checks passed, nothing open, each of the twelve planted faults caught and 18 of 18 figures within 2% of ``runs/signoff.csv``, in 2,850 s. The run record is
``runs/rtl-repairs.rst``.

Known limitations
-----------------

* Release 3.0 holds no spare cells. Release 2.2's spare modules were placed
  on release 2.1's database and are not carried into a new placement.
* Release 2.3 was not signed off, and its metal-only stage stays at commit
  20627b9.
* The steady-traffic power was not measured again.


Release 1.2
===========

Release 1.2 of Dinant-DMP is commit f1bb04b, the three-channel block
with the repairs of review cases DR-74 to DR-77, laid out anew on the frozen
outline: the sync header in the standard's bit order, every block and frame
counted at a disable, no register access started in the two cycles after a
register reset, and ``scan_en`` timed in shift mode with the timing models'
arcs. Ports and registers are those of release 1.1.

Sign-off
--------

A clean checkout of commit 0c87e10 with an empty build folder passed ``make
signoff`` in 2,675 s: the sign-off command gave ``SIGNOFF PASS`` with 29
checks passed, and every own check passed after it, the routed floorplan
check with its utilization row pending. The routed DEF is that of the working
build byte for byte. Setup is +20.2 ps at SS, hold +6.2 ps at FF, and the
workload draws 162.2 mW. The mutants check catches 30 of 30 and 19 of 20, the
survivor being No. 91. The release run of the sign-off command on commit f1bb04b, in the same checkout and build, gave ``SIGNOFF PASS`` with 31 checks passed, nothing open, each of the ten planted faults caught and 18 of 18 figures within 2% of ``runs/signoff.csv``, in 1,807 s. The run record is
``runs/rtl-repairs.rst``.

Known limitations
-----------------

* The routed layout takes 56.95% of the frozen outline, 0.05 points under the
  own floorplan check's band around 58%, which stands in the pending list.
* The limitations of release 1.1 hold otherwise.


Release 2.2
===========

Release 2.2 of Dinant-DMP is commit fd2927a, the tape-out database of the
four-channel derivative. It is release 2.1 with 650 spare cells in 50 modules
spread over the rows, for fixes made after tape-out with metal and via masks
alone. The function, the pins, the register map, the scan chains and the
clock tree are those of release 2.1, and no cell of it moved or changed.
Releases 2.0 and 2.1 still build byte for byte, and ``make
x4-spares-signoff`` checks both before it adds the spares.

The spare plan was specified and reviewed before the release was built
(review cases DR-65 to DR-73). The release also closes three findings of
release 2.1. Its bench patch (``eco/spares/tb.patch``) kills mutants No. 27
and 111, and ``runs/x4-spares-mutants.rst`` argues why no port shows No. 8,
90 and 92. The reset check of every release's target now runs on that
release's final netlist and names it in its log. The README is short, and
each release's narrative is here and in the run records.

Contents
--------

========================  ====================================================
Item                      Where
========================  ====================================================
Spare module and plan     ``eco/spares/module.tsv``,
                          ``eco/spares/change_map.tsv`` and
                          ``scripts/spare_plan.py``
Spare stage               ``eco/spares/start.tcl`` and
                          ``eco/spares/spares.tcl``, run by ``make
                          x4-spares-spares`` through ``eco/spares/eco.mk``
Spare check               ``scripts/check_spares.py``, run by ``make
                          x4-spares-spare-check``
Bench patch               ``eco/spares/tb.patch``, applied after release 2.1's
                          patches by ``make VARIANT=x4_spares sources``
Sign-off configuration    ``signoff/dinant_dmp_x4_spares.toml``, with the
                          locked four-channel limits, a frozen start and the
                          stage's goals
Abstract, timing models,  ``views/x4_spares/``
SDC, pin, spare tables
GDS, netlist and SPEF     built by ``make x4-spares-views`` into
                          ``build/x4_spares/views``
========================  ====================================================

Against release 2.1
-------------------

The layout's figures are those of release 2.1, apart from the cells: setup
+25.2 ps, hold +9.9 ps at FF, port skew 16.7 ps, clock window 32.8 / 22.9 ps
and insertion 337.6 ps. The spares add 650 cells (72.9 um2) and 6.8 uW of
leakage at SS, and the workload's power is 212.8 mW against 212.7 mW. The
mutants check catches 29 of 30 and 18 of 20, against 28 and 18.

Sign-off
--------

A clean checkout of commit 46f8c49 with an empty build folder passed the
sign-off command in ``make x4-spares-signoff`` with ``SIGNOFF PASS`` (30
checks), and three own checks then failed on the spare flip-flops and open
outputs. Commits 283ea1e and fd2927a fixed the checks, and every own check
passed on the same build. The release run of the sign-off command on commit
283ea1e gave ``SIGNOFF PASS`` with 32 checks passed, nothing open and each
of the eight planted faults caught. The run records are ``runs/x4-spares.rst`` and
``runs/release-2.2.rst``.

Known limitations
-----------------

* The sizing case counts each region's spares together. Release 2.1's
  change could not be rebuilt with one spare for each new cell within 40 um
  of that cell's own anchors.
* Spares for a read-data bit or a register on the free clock can stand 30 to
  58 um from where the fix needs them, which costs timing that a fix must
  check (DR-68, DR-69).
* Mutants No. 8, 90 and 92 survive, argued as not observable at the ports.
* The steady-traffic power (284.0 mW in release 2.1) was not measured again,
  and the spares do not switch.
* The limitations of release 2.1 hold otherwise, apart from its mutants.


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

The EVENTS register and the new ID were specified in the interface and the
specification and reviewed before the patch was written (review cases DR-56
to DR-64). CI covers the release with the patched bench on the RTL and the
ECO on release 2.0's routed database, with its router violation, slack and
equivalence checks and its views. Its scan shift and reset checks run in
``make x4-eco1-signoff``, not in CI.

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
                          ``make x4-eco1-eco`` through the make include
                          ``eco/eco1/eco.mk``
Sign-off configuration    ``signoff/dinant_dmp_x4_eco1.toml``, with the locked
                          four-channel limits, a frozen start and the ECO's
                          goals
Planted fault             ``events_clear_wins``, which lets a clear win over an
                          event in the same cycle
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
* Four mutants in release 2.0's logic survive the bench (No. 8 and 27 of all
  modules, No. 92 and 111 of control logic, in ``runs/x4-eco1.rst``). They got
  no better test in this release. The one mutant drawn in the EVENTS logic was
  caught.
* The bench aims a write at an event's exact cycle on the GMP bit of channels
  0 and 3 only. A core reset in the same cycle as an event is checked by the
  reads after it, not aimed at that cycle.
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
* CI covers the derivative with its bench on the RTL, its flow through routing
  with the early sign-off, and its scan shift and reset checks. The timing
  model check of its views runs only in ``make x4-signoff``.
* The three-channel block shares the changed tree scripts, and its routed
  layout was rebuilt byte-identical to release 1.1's.

Sign-off
--------

A clean checkout of commit 6acdd84 with an empty build folder passed ``make
x4-signoff`` in 2,709 s, and the release run of the sign-off command then
gave ``SIGNOFF PASS`` with 31 checks passed, nothing open and each of the
seven planted faults caught. A first release run had stopped four fault runs
before they simulated, on a full disk. The run record is
``runs/release-2.0.rst``, and the figures against every target are in the
x4-signoff-2 record (``runs/x4-signoff-2.rst``), which made them.

Known limitations
-----------------

* The power over the steady traffic alone was 281.8 mW on the first
  four-channel layout, above the 230 mW judged on the whole workload.
* The tree's correction table comes from the x4-tree-3 layout and moves by
  1.6 ps RMS when drawn from the signed-off layout. The 37 hold cells on
  transcoder-to-checker paths are not needed on the extracted wires and were
  left in place (``runs/x4-tree-balance.rst``).
* The limitations of release 1.1 hold otherwise.

Release 1.1
===========

Release 1.1 of Dinant-DMP is commit ee47073. It is release 1.0 with the
register-file macros' clock pins gated, which halves the block's power on the
workload, and with the framer inputs' excess hold delay removed. The ports,
the registers, the pin order and positions, the outline and the cycle timing
of the interface are those of release 1.0, so a top that integrates release
1.0 takes release 1.1 with its new views.

The RTL was frozen at commit b5e8a00 and changed once after the freeze, at
commit c97ea47, to gate the macro clocks. Release 1.0 drew 316.8 mW on the
workload, 190 mW of it in the macros' free-running clock pins. The testbench
was locked for this change. The layout is the one that the flow of commit
56a33bb builds, signed off in the gated-macro-clocks run and recorded in
``runs/signoff.csv`` at commit dc5c33f under ``dinant_dmp``.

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
  An assertion stops a simulation on an access that its gate would miss.
  Power on the workload fell to 163.6 mW against the specification's 200 mW,
  which sign-off holds as a goal.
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
them, were met, and each of the seven planted faults (``tests/faults/``)
failed the bench run named for it. One of them cuts the read gate's enable to
block reads, which the assertion catches. The run record is
``runs/release-1.1.rst``, and the figures against every target are in the
gated-macro-clocks record (``runs/gated-macro-clocks.rst``), which made them.

Known limitations
-----------------

* The macros' power rests on their view's clock-pin energy and 3 mW a macro,
  and is an estimate. It now follows the traffic: the workload run carries
  traffic in about half of its cycles, and over its steady traffic alone the
  block draws 211.4 mW, above the 200 mW target, which is judged on the whole
  run (review case DR-28). Each payload word fills parts of two store words,
  so a bank's write clock pulses in almost half of the cycles while traffic
  runs.
* A stuck enable of a macro clock gate is not observable in scan, as the
  macros' own inputs are not (review case DR-34).
* Nothing checks in simulation that a disabled slice keeps its macro clock
  gates closed. It rests on the data path's reset state (review case DR-32).
* One mutant survives the testbench (No. 91, the second write word's enable
  held on with an empty mask), which no simulation can show. It is release
  1.0's No. 92 under a new number.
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
RTL                       ``rtl/``, one module per file
Testbench and models      ``tb/``, with the simulation models of the macro and
                          the clock gate, and ``model/``, the reference model
                          and the case generator
Tests                     ``tests/``: the generated cases (``tests/cases/``),
                          the channel-count test, the scan and reset check
                          benches and the release faults
Constraints by mode       ``constraints/``, the SDC of the functional and
                          shift modes
Synthesis, floorplan,     ``flow/`` (the flow settings and the floorplan, pin,
scan, grid, placement,    macro, power, scan and report scripts), ``tools/``
clock tree, routing and   (the tool command lines, the synthesis script and
repair scripts            the tool notes), the Makefile
Own checks                ``scripts/``
Sign-off configuration    ``signoff/``, with the specification's limits
Runs                      ``runs/``, the table of runs and their records
Specification, interface  ``doc/``, with the review table of the
integration notes and     architecture and of each later change
review table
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
The faults that a release run plants are in ``tests/faults/``.

Configuration
-------------

``NUM_CHANNELS`` = 3, with 24 register-file macros (four banks of two in each
slice). Four slices synthesized to 109,072 cells, a third over the planned
size and at the edge of what sign-off fits in one level, while three gave
82,733, the count nearest the planned 82,000 (``runs/first-synthesis.rst``).
The tester therefore checks three tributaries at a time. The fourth
tributary's pins are kept in place, its inputs are ignored and its outputs
are 0.

The outline of 158.922 x 254.340 um (core 154.602 x 250.020 um), the south
strip of 40 rows and the pin order and positions are flow settings, fixed at
RTL freeze (commit b5e8a00). The floorplan script stops on a netlist that no
longer fits them. After the freeze an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

Sign-off
--------

A clean checkout with an empty build folder passed ``make signoff``, and the
release run of the sign-off command then gave ``SIGNOFF PASS`` with 31 checks
passed and nothing open (frozen, antenna and levels do not apply). Every
planted fault of the design failed the bench run named for it. Flat timing
across a hierarchy does not apply, because the block is one flat level with
no hardened partition inside it, and the levels check is not applicable for
the same reason. The run record is ``runs/release-1.0.rst``, and the figures
of the layout are in the fixed-outline-and-pins record
(``runs/fixed-outline-and-pins.rst``), which made them.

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
  keeps the request low for longer than the longest access. The abort path
  runs, but its absence does not show at the ports. The fault is not among
  the release faults.
* The clock window is 55.0 ps at SS against 60 ps, and the port registers lie
  up to 24.7 ps from the mean arrival against the 20 ps that the port budgets
  take, both within their limits.
