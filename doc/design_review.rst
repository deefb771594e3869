========================
Dinant-DMP design review
========================

The architecture was reviewed before any design work, by readers who had only
the requirements and the architecture. They worked concrete cases through it
and reported only faults that they could show with a failing case. Each fault
below was fixed in the architecture, and the specification carries the fix.
Testbench runs are named by their ``+test`` argument. ``run_channels`` is the
project's own script that builds and runs the testbench with ``NUM_CHANNELS``
of 2 and 4, the sizes that the testbench does not run.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 34 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The macros register their read address, so a read from a registered
       pointer took two edges and the path came to 12 edges. A block whose last
       bits lay in a word that the next payload word completes then waited one
       cycle or more and missed the 12-cycle limit.
     - The read addresses come straight from the next-pointer logic. The store
       is written in bytes, with masked writes to up to two banks a cycle, so
       every data byte is stored one edge after packing. A read of the row being
       written takes the register copy of the word being filled. The path is 11
       edges, with one spare.
     - ``+test=latency``, ``+test=row``, ``+test=workload``
   * - DR-2
     - high
     - The rows are not scrambled, so an idle line repeats one block. Its POS
       bits read as legal flag fields at about 44% of the false even offsets,
       and a lock declared at a false offset was never lost while the line
       stayed idle.
     - While hunting, a block counts only when it has control rows, consistent
       headers and rebuilt blocks without type or sequence errors. In lock only
       the flag field is judged, and LOCK_BAD illegal fields in a window of
       LOCK_WINDOW lose lock.
     - ``+test=lock``, starting on idles and then frames
   * - DR-3
     - high
     - The fill was counted in words, which arrive at 0.53 to 0.96 per cycle.
       A fill of F words took F divided by the rate in cycles, so the latency
       limit of 12 cycles plus the fill failed at any large fill or any rate
       below one word a cycle.
     - The fill is programmed in core cycles, and the aligner compares against
       the write pointer delayed by exactly that many cycles.
     - ``+test=latency`` at two fills and two rates
   * - DR-4
     - medium
     - A 48-bit counter read as two words about 25 ns apart tore when a carry
       crossed bit 32 between the reads, which minimum-size frames every 6.7 ns
       can cause.
     - A low-word read copies the upper 16 bits into a holding register, which
       the high-word read returns.
     - ``+test=counters``, with a counter preset just below 2^32
   * - DR-5
     - medium
     - The register node, counters and outputs of a disabled slice sat behind
       its clock gate. An access to it was never acknowledged and hung the
       port, ``tx_valid`` froze high with stale blocks, and re-enabling spliced
       old and new stream.
     - The register node, configuration, counters, ``tx_valid`` and
       ``tx_event`` run on the ungated clock. Disabling and enabling pass the
       data path through its synchronous reset with the gate open. An absent
       channel reads 0, ignores writes and acknowledges.
     - ``+test=disable``, ``run_channels``
   * - DR-6
     - medium
     - A register reset during a long access to a far slice left the core
       busy. The core missed the short low of the request and acknowledged the
       old access, and the register side took that acknowledge for its next
       access, which was then never performed.
     - The core drops an access whose synchronized request fell before it
       completed, and raises no acknowledge for it.
     - ``+test=reg_reset``, ``+test=core_reset``
   * - DR-7
     - medium
     - A stream on an odd bit, or one demapped with a wrong Cm, never locks.
       Loss of lock needs a lock first, so nothing at the outputs or registers
       showed the fault.
     - A hunt timeout event and counter for each 257 slips without lock, and
       the lock state in STATUS.
     - ``+test=lock``, with an odd-bit stream
   * - DR-8
     - medium
     - The register to register budget of 580 ps left out the scan flip-flop's
       overhead (about 97 ps for LVT at SS), local skew and the 5% derates. A
       stage built to it failed by about 120 ps at SS.
     - About 460 ps of logic and wire per stage with LVT scan flip-flops, 20 ps
       of skew inside a unit, SLVT only for the pointer loop and a few critical
       paths, and the macro setup taken as 55 ps.
     - The constraints' budgets, and placed timing at SS with scan flip-flops,
       clock gates, derates and uncertainty
   * - DR-9
     - medium
     - The port budgets assumed clocks at time zero. With a propagated tree
       reaching the output registers at up to 380 ps, every analyzer output
       missed setup by more than 130 ps.
     - Port delays count from the mean clock arrival at the registers, and the
       port registers lie within 20 ps of it, so the budgets are register to
       register (290 ps in, 200 ps out).
     - The sign-off ``sdc`` and ``slack`` checks on the routed layout, port
       items
   * - DR-10
     - medium
     - An outline of 150 by 240 um gave 66% utilization with the kit's real
       cell areas, and the logic area under each macro row was 74% full before
       buffers, with about 900 wires crossing it.
     - A first outline of about 160 by 256 um (41,000 um2) with bands of about
       62 um, the long read-data runs on M6 over the macros, and the outline
       fixed at RTL freeze from the synthesized area.
     - The placed utilization and the global-route overflow of the first
       placement


Later cases
===========

Four more cases were found later by reading the architecture, with the fixes
above, against the requirements. Each was then run on the design as it
stands, and each is handled as the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - What the design does
     - Covered by
   * - DR-11
     - high
     - An all-data block, flag field 01, has no control header to check. In
       9,600-byte frames whose payload repeats 01 in stream order, every even
       offset inside a frame reads 01 and eight data rows, and an idle line
       reads the same at bit 8 of its block. The aligner locked at such an
       offset and stayed there.
     - While hunting, only blocks with a control row that pass every check
       count toward lock. All-data blocks neither count nor fail, but
       HUNT_DATA_LIMIT of them in succession (160, more than the 150 blocks of
       a 9,600-byte frame) count as one failure.
     - ``+test=alldata``, ``+test=lock``, and the model's own check that
       shows the false lock when all-data blocks count
   * - DR-12
     - high
     - After a wait for a row conflict the next block was due three cycles
       later, but the transcoder needs four. The blocks behind it backed up,
       and one wait cost up to 13 cycles of latency.
     - A register copy of the word being filled serves a read of the row
       written at that edge, so no read waits. The fill delay is exact, so due
       times keep the spacing of completion times, at least four cycles.
     - ``+test=row``, ``+test=latency``
   * - DR-13
     - high
     - The GMP rule did not say whether byte j counts from 0 or 1. Counting
       from 0 keeps every stuff byte and drops the client byte after it in
       real traffic, while a model and stimulus written from the same sentence
       agree and pass.
     - j runs from 1 to 15,200, and lane 0 of the first word is j = 1. A test
       uses stuff positions worked out by hand for Cm = 14,622, where j = 1 is
       stuff and j = 2 is data.
     - ``+test=gmp``
   * - DR-14
     - medium
     - A core reset alone could change the read data while the register side
       captured them. The request, still high, looked like a new rise after the
       reset, so the core repeated the read and reloaded its read-data register
       while the register side sampled it.
     - The read-data register has no reset, and the internal core reset is
       held 40 core cycles (27 ns, more than six ``clk_reg`` periods) after
       ``rst_core_n`` rises. An answered request has fallen before the core
       looks again, and an unanswered one is still served.
     - ``+test=core_reset``


Clock tree change
=================

The clock tree was changed after the first routed layouts: one split on a
north-south spine, repeaters up to 160 um apart, a trunk rule of 0.16 um
width, a balancing step after the SRAMs are hung, and the kit's hold buffers
for hold repair. The changed Clock tree and Timing budgets sections were then
reviewed against the requirements alone, by a review that had no part in the
change and saw nothing else of the design. Its cases, and what the routed
layout showed for each:

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - What the design does
     - Covered by
   * - DR-15
     - high
     - The macro budgets left out the 5% derate. The read data path has
       342 ps, not 380 ps, and the register to macro input path, the pointer
       loop included, 457 ps, not 470 ps.
     - The budget table now carries the derate. The routed layout meets both
       paths in sign-off with 5% OCV, with 44.2 ps of worst setup slack into
       the macros and 275.2 ps out of them at SS.
     - Sign-off ``slack``, the clock report
   * - DR-16
     - medium
     - Paths between units or taps see the whole window and about 310 ps of
       unshared clock on each side, so they have 438 ps, not 460 ps.
     - The budget table has a row for them. The routed layout has +19.1 ps
       of worst setup slack at SS.
     - Sign-off ``slack``
   * - DR-17
     - medium
     - Write hold at FF used the advance as it is at SS. At FF the advance is
       about 9 ps, and the derate adds 9 ps, so the data need 63 ps after the
       clock, not 43 ps, and more hold buffers than estimated.
     - The derivation is corrected. Hold repair closes write hold at 9.8 ps
       worst at FF, and all hold buffers take 5.71% of cell area.
     - The clock report, the cell-share check
   * - DR-18
     - high
     - An SRAM set 20 to 30 ps ahead of write registers that sit at the early
       end of the 36 ps window falls outside the 60 ps limit, and one set
       ahead of late write registers may arrive after its read capture
       registers.
     - The balancing step keeps every SRAM inside its window, so the window
       holds (44.1 ps at SS) and the advance falls short where the writers
       are early (2.4 ps behind to 26.8 ps ahead at SS). Read data keep
       275.2 ps of setup slack.
     - The clock check, the clock report
   * - DR-19
     - medium
     - A chain hop from a ``clk_reg`` to a ``clk_core`` flip-flop in shift mode
       would miss hold at FF with no hold check between the clocks.
     - None needed. No chain crosses a clock domain, and chain 31 holds every
       ``clk_reg`` flip-flop.
     - The floorplan check's chain item, the scan shift


Fixed outline, pins and SRAM clock lead
=======================================

After RTL freeze the outline, the south strip and the pin order were fixed in
the flow, and the SRAM clock lead of the plan (20 to 30 ps ahead) was replaced
by a range. The changed Floorplan, Clock tree and Timing budgets sections were
reviewed against the requirements alone, by a review that had no part in the
change and saw nothing else of the design. The case of a lead that the layouts
had not reached comes first (DR-20), the review's cases follow (DR-21 to
DR-26), and the port skew that the routed layout then showed comes last
(DR-27), each with what the specification and the layout of the
fixed-outline-and-pins run now show.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - What the design does
     - Covered by
   * - DR-20
     - medium
     - The plan set the SRAM clock pins 20 to 30 ps ahead of their writers,
       but the balancing step keeps each SRAM inside the 60 ps window, and
       the layouts had leads from 2.4 ps behind. A target that is neither
       met nor changed binds nothing.
     - The Clocking section allows -15 to +30 ps, derived from the macro
       budgets at SS and FF, and the clock report fails outside it. The
       layout has -10.9 to +29.8 ps, with SRAM hold closed at 10.4 ps.
     - The clock report
   * - DR-21
     - medium
     - The clock report allowed a lag of 15 ps at FF while the write-hold
       derivation took at most 10 ps, which needs 87 ps, not 82 ps.
     - The derivation takes the report's bound of 15 ps at FF and the
       earliest register's 5 ps ahead of the mean: at most 92 ps. Hold
       repair closes write hold at FF with 10.4 ps worst.
     - The clock report, sign-off ``slack``
   * - DR-22
     - medium
     - The lead counts from the registers' mean, but the register to macro
       budget used it per register. A late register 10 ps after the mean
       with the SRAM 30 ps ahead sees 40 ps, and the budget is 447 ps, not
       457 ps (which was also rounded up).
     - The budget table adds half the registers' spread: 447 ps. The layout
       keeps 36.8 ps of worst read-address setup and 138.2 ps of write setup
       at SS.
     - Sign-off ``slack``, the clock report
   * - DR-23
     - medium
     - The read-data budget assumed the capture registers no more than 15 ps
       ahead of ``rclk``, which nothing checked. With them 20 ps earlier
       still, the data have 290 ps, not 309 ps.
     - The clock report bounds the capture lag at SS at -15 ps, and the
       budget adds half the spread: 299 ps. The layout's capture lag is at
       least -13.1 ps, with 282.4 ps of worst read-data setup.
     - The clock report
   * - DR-24
     - medium
     - The pins were centred in bands whose split followed the netlist. A
       strip of 43 rows would move the pin groups by up to 0.81 um and
       change the abstract that the top holds.
     - The strip is fixed at 40 rows with the outline, and the floorplan
       script stops if the shared logic no longer fits it (8 of 40 rows
       now). Every pin is placed on its track by the pin script.
     - The floorplan check, ``rebuilt`` of the pin table
   * - DR-25
     - medium
     - Nothing said whether cells may be placed in the 85-row spare pin
       group. Closed to them, the bands and strip would run at 63.8%, not
       58%.
     - The group is open to placement like the strip, and the utilization
       is taken over the whole core: 57.8% routed.
     - The floorplan check
   * - DR-26
     - low
     - A lead of 30 ps on writers at the early end of the window puts the
       SRAM 61 ps before the latest register, outside the 60 ps window.
     - The lead range applies inside the window, which the clock check
       holds separately: 55.0 ps at SS, 49.7 ps at FF.
     - The clock check
   * - DR-27
     - low
     - The port budgets take 20 ps of skew between a port register and the
       mean arrival, and the layout has 24.7 ps at SS (``tx_event[4]`` of
       slice 0, early with band 0's ungated registers).
     - Not mended in the tree. The Clock tree section now sets the port
       registers' target at sign-off's limit of 33.9 ps, of which the
       budgets take 20 ps. The framer inputs, which lose up to 4.7 ps of
       budget, keep 17.4 ps of setup slack at SS.
     - Sign-off ``clocks`` and ``slack``


Gated macro clocks
==================

For release 1.1 the macros' clock pins were put behind clock gates, an RTL
change after freeze whose reason is the power of release 1.0 (316.8 mW, of
which the macros' clock pins drew 190 mW). The changed Elastic store, Clock
gates, Scan, Clock tree, Timing budgets and Power sections were reviewed
against the requirements, by a review that had no part in the change and saw
only the specification and the changed unit's RTL. It found no cycle in which
a macro is written or read while its gate's enable is low, across reset entry
and exit, slice disable and enable, the row copy, the held-word read, a
restart and scan capture. Its cases follow, each with what the specification
and the layout of the gated-macro-clocks run now show.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - What the design does
     - Covered by
   * - DR-28
     - medium
     - The power run's bank shares (0.236 written, 0.136 read) are averaged
       over the whole workload run, about half of which carries no traffic.
       Over the traffic cycles alone (0.464 and 0.293 a bank) the same
       arithmetic gives about 199 mW, and at the 100GbE line rate about
       167 mW. Ungated, the macros' power did not depend on the traffic.
     - The Power section gives the figure of the whole workload run, which
       is what sign-off judges (163.6 mW), and the power of the workload's
       steady traffic alone, which a probe of the same layout measures at
       211.4 mW, above the 200 mW target. The line-rate figure remains an
       estimate.
     - Sign-off ``power``, the steady-power probe
   * - DR-29
     - low
     - With FILL at 0, its reset value and the workload's setting, about
       half the block reads meet the word being written, and the row copy
       serves them. The read gate then pulses ``rclk`` with ``ren_in`` low,
       so the macros are clocked in cycles without a read.
     - The Macro clocks, Scan and Power sections say that ``rclk`` pulses on
       every read decision. The workload measures 0.143 to 0.151 of the
       cycles with an ``rclk`` pulse against 0.131 to 0.136 with ``ren_in``
       high, and the power check counts the pulses.
     - Sign-off ``power``, ``runs/gated-macro-clocks.rst``
   * - DR-30
     - low
     - An ``ICGx5_ASAP7_75t_L`` takes 77 to 81 ps into the 50 fF of two
       macro clock pins at SS and needs 51 to 54 ps of enable setup, not
       70 ps with its wire and 50 ps. The gate enable's budget is then
       about 369 ps, not 385 ps.
     - The Timing budgets section takes 83 ps and 54 ps, which gives
       369 ps. The routed layout keeps 58.9 ps of setup slack at the read
       gates' enables and 106.4 ps at the write gates'.
     - Sign-off ``slack`` (clock gating checks)
   * - DR-31
     - low
     - The Clock gates section named ``ICGx2_ASAP7_75t_L`` for every gate,
       while the macro clock gates are ``ICGx5_ASAP7_75t_L``. The swap
       happens at the tree step, so placed timing sees an ICGx2 into 50 fF.
     - The Clock gates section says which gates the tree step upsizes and
       that placed timing sees the ICGx2.
     - The placement report
   * - DR-32
     - low
     - The assertion that stops a simulation on an access whose gate
       enable is low cannot fail on the RTL as built, because each enable
       is the access enable or contains it. It samples on the data-path
       clock outside reset, so nothing checks that the gates stay closed in
       a disabled slice.
     - The assertion guards the rule against a later change of the
       enables, and failed in every bench run when a release fault cut the
       read gate to block reads. The closed gates of a disabled slice rest
       on the reset state (write masks 0, no read decision) and are not
       checked by any simulation.
     - The release fault ``read_gate_block_only``
   * - DR-33
     - low
     - The 200 mW power target is in neither the statement of work nor the
       limits, so nothing judges it.
     - The target is the specification's, and the sign-off configuration
       holds ``power_mw`` to it as a goal.
     - Sign-off ``goals``
   * - DR-34
     - low
     - The macro clock gates drive only macro pins, and the macros are on no
       scan chain, so a stuck enable of a macro clock gate (a bank never
       written, for one) is not observable in scan.
     - Not mended. The Scan section lists these faults as untestable by
       scan, as the macros' own inputs already were, and leaves them to a
       functional or memory test in production.
     - None


Four-channel derivative
=======================

The plan of the four-channel derivative (the outline, bands, macro row, pins,
clock trunk and its insertion estimate, grid, scan and the sign-off run's
memory) was reviewed against the requirements and the rest of the
specification before the layout that is signed off, by a review that had no
part in the plan. It worked the plan's sums again and read the first trial
layout of the plan. Its findings follow, with what the plan and the layout now
do. The layout is that of the four-channel sign-off run (x4-signoff).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-35
     - medium
     - The outline from the formula (178.200 x 287.820 um core) left the
       trial layout at 57.1% routed, because the scan netlist grew by 11.3%,
       not the 13.7% that the formula allows. The routed floorplan check
       allows 57.0 to 59.0%, so a small repair saving would fail it.
     - The outline is sized from the trial layout's 29,289.3 um2 at 58%:
       a core of 176.850 x 285.660 um and a die of 181.170 x 289.980 um.
     - Routed floorplan check, sign-off ``goals`` (die area)
   * - DR-36
     - medium
     - The trunk's shape depended on whether placement left a register in
       the south strip. One sink below y = 13.50 um would build a strip tap,
       move the split south of band 1's macros, lengthen the legs from 383
       to 484 um and put the insertion near 371 ps, 9 ps from the limit.
     - A strip with fewer than 100 ``clk_core`` sinks gets no tap, and its
       sinks hang on the last band's tap. The three-channel strip, with 738
       sinks, keeps its tap, and that trunk is unchanged.
     - Clock check (insertion)
   * - DR-37
     - medium
     - In the trial route the floorplan check stopped chain 12 after 517
       flip-flops: repair had put a clock inverter cell
       (``CKINVDCx14_ASAP7_75t_SL``) and an inverter on the scan hop, and the
       check follows buffers and inverters but not that cell family. The
       chain itself shifts, since the inversions are even.
     - The check follows clock inverter cells too. The scan shift check
       simulates the netlist and needs no change.
     - Routed floorplan check, scan shift check on the routed netlist
   * - DR-38
     - medium
     - The statement of work plans four slices, two acceptable after trial
       synthesis, and the project keeps three as its main configuration.
     - Not changed. The architecture sets ``NUM_CHANNELS`` within 2 to 4 by
       the synthesized count, which gave three, and release 1.1 stays as it
       is. The four-channel derivative serves the four-tributary case.
     - None
   * - DR-39
     - low
     - The Clock tree section still gave a 160 um repeater rule, a strip tap
       in every case, a 110 ps trunk and leaf trees of at most 210 ps, while
       1.1 had 221.6 ps of leaf tree and the four-channel trunk about 130 ps.
     - The section gives the 200 um rule, the strip rule, and the trunk and
       leaf figures of both configurations.
     - None
   * - DR-40
     - low
     - The plan held the die area to 1 um2 but no goal did, and the 230 mW
       power goal was not derived.
     - The sign-off configuration has a ``die_area_um2`` goal of 52,535 to
       52,536 um2 with its sum, and the plan derives 230 mW from 1.1's
       163.6 mW scaled by 4/3 with 5% of margin.
     - Sign-off ``goals``
   * - DR-41
     - low
     - The power density for the IR estimate was given as 3.69 mW per
       1,000 um2 for 1.1 (it was 4.23), and the drop figures were not
       derived from 1.1's measured drop.
     - The plan scales 1.1's measured drop by the power density, and gives
       the figure for the steady traffic too.
     - Sign-off ``ir``
   * - DR-42
     - low
     - The logic area under the macro row was given as 34.5 um, but the row
       snaps to an 8-row grid and the area is 30.9 to 32.5 um, with fewer
       horizontal tracks than stated.
     - Corrected. The layout routes with no overflow and no router
       violation.
     - Sign-off ``routing``
   * - DR-43
     - low
     - The trial figures quoted the flip-flops' window at FF (40.1 ps) where
       the window with the SRAM pins was 41.9 ps, and the 360 ps aim named
       no edge, while the falling edge reached 363.8 ps.
     - The plan quotes the window over flip-flops and SRAM pins together, and
       the aim is for the rising edge, at which every register and macro is
       clocked.
     - Clock check


Four-channel clock tree
=======================

The first four-channel layout (x4-signoff) was read against its reports, and
the tree was then rebuilt (x4-tree-balance run). The findings on that layout
and what the rebuilt layout shows:

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-44
     - high
     - The trunk's legs were matched by added delay against unequal wire: the
       split stood 16 um from band 0's tap and 192 um from band 3's, and the
       balancing step delayed the near bands on the placement estimate, which
       took the wide trunk as M5 at its least width. On sign-off's extraction
       the bands' mean arrivals spread by 37 ps at SS and 39 ps at FF, and a
       slice 0 event register was 36.9 ps from the mean at FF and 34.3 ps at
       TT, over sign-off's 33.9 ps.
     - Legs equal in length and layer from one split through two sub-splits
       to the four taps. Every clock buffer and gate is SLVT. The balancing
       step bounds a leaf's delay by the SRAM aims below it and reads
       corrections drawn from the extraction at SS and FF. Port skew is
       14.3 ps at SS and 8.3 ps at FF (x4-tree-4).
     - Sign-off ``clocks``, clock check, clock report
   * - DR-45
     - medium
     - The window at FF was 59.3 ps against the specification's 60 ps, so the
       first ECO that moved a clock pin by 1 ps would fail it.
     - The plan aims at 50 ps at most at both corners. The rebuilt layout has
       29.9 ps at SS and 21.6 ps at FF (x4-tree-4).
     - Clock check
   * - DR-46
     - medium
     - The transcoder-to-checker paths of the four-channel layout were not
       traced for hold cells, though in release 1.1 such cells came from a
       capture gate on another band's tap and from mixed threshold classes.
     - Traced at FF on the sign-off parasitics: 34 such cells in x4-signoff,
       37 in x4-tree-4. In x4-tree-4 launch and capture hang on the same
       band's tap, every clock cell is SLVT, the capture clock is 10.1 ps
       behind the launch clock, and the paths keep +25 to +33 ps with the
       cells and about 10 ps without. The cells were left in place.
     - Sign-off ``slack``
   * - DR-47
     - low
     - The power goal of 230 mW is judged on the whole workload run, about
       half of which carries traffic, while steady traffic drew 281.8 mW on
       the first layout.
     - Not changed. The goal stays on the workload, and the record and the
       README give the steady-traffic figure beside it.
     - Sign-off ``power``, steady-traffic probe

The changed Four-channel Clock trunk section was then reviewed against the
requirements alone, by a review that had no part in the change and read
nothing else of the design. Its findings and what was done:

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-48
     - medium
     - The plan aimed at 30 ps of port-register skew and a 50 ps window, while
       the Timing budgets take s = 20 ps and w = 36 ps. A last register 30 ps
       late leaves 18 ps for the derate, against about 27 ps, and a 50 ps
       window leaves 425 ps between taps against the 438 ps budget.
     - The aims are now 20 ps and 36 ps at SS and FF, the budgets' own
       figures. The layout has 14.3 and 8.3 ps, and 29.9 and 21.6 ps.
     - Clock check, sign-off ``clocks``
   * - DR-49
     - medium
     - The plan did not say whether a register below a gate under a tap takes
       both cells' corrections, which would count the tap's error twice.
     - Only the nearest tap or gate above a register applies, as the step
       does, and the section says so.
     - None
   * - DR-50
     - medium
     - Nothing caught a table that no longer fits: a gate renamed or removed
       would silently take 0, a moved gate would keep a correction that
       includes its old net, and one averaged figure serves both corners.
     - The step stops on a cell the netlist lacks or a tap or gate without a
       line, seen to fail on both. A moved gate keeps its own part and takes
       its new net's part. The table keeps each corner's figure, and the
       section names the FF scale (1.417). Drawn again from x4-tree-4 the
       table moves by 1.6 ps RMS, not under 1 ps, and was not applied again.
     - Balancing step
   * - DR-51
     - low
     - The insertion estimate did not add up (the stages gave 129 ps, the
       text 134 ps), and the first trunk's last wire row was scaled linearly
       where the method is the square law (63 ps, not 40 ps).
     - The section gives the estimate stage by stage against the measured
       stages, and says how the first trunk's row was scaled and what was
       measured on it (37 ps).
     - None
   * - DR-52
     - low
     - The matched trunk has no equal leg for a strip tap, and the plan gave
       no sink count for the strip.
     - The trunk script stops on a tap count that is not a power of two. The
       strip held no ``clk_core`` sink directly in x4-tree-4.
     - Flow (trunk script)
   * - DR-53
     - low
     - The plan said an SLVT gated branch balanced at SS came out early at
       FF, but by its own ratios (1.63 against 1.72) it arrives late.
     - Corrected: it arrives late at FF, where hold is judged, as the
       capture registers of release 1.1's worst path did.
     - None
   * - DR-54
     - low
     - The SRAM bound on a leaf's delay had no rule for a leaf that it keeps
       early.
     - The leaf stays early, and the clock check judges the window, 29.9 ps
       in x4-tree-4. The step does not log the leaves that the bound held.
     - Clock check
   * - DR-55
     - low
     - The leg table put the pin buffer at x = 1.1 um, outside the rows,
       which start at 2.16 um.
     - The table gives the cells' positions after legalisation, the pin
       buffer at (2.3, 287.0) um.
     - None


Sticky events ECO
=================

The EVENTS register, the new ID and the ECO plan of release 2.1 were reviewed
from the requirements, the specification and the plan before the patch was
written, by a reader who had no part in them. Layout figures in the cases are
release 2.0's, from its release sign-off. Every case was fixed in the plan or
the documents before the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-56
     - high
     - The plan clocked each new flip-flop from its ``tx_event`` flip-flop's
       leaf but placed it at the centre of its pins, 40 to 60 um away. Slice
       1's ``tx_event[1]`` and ``[5]`` share a four-sink leaf and are the
       block's latest sinks, 14.3 ps after the mean at SS. Two such branches
       add about 15 fF and 17 ps there, which gives about 31 ps of port skew
       and a 47 ps window.
     - Each EVENTS flip-flop is placed on its ``tx_event`` flip-flop and
       legalized beside it, with its set logic, and is stitched into the
       scan chain right after it on the same leaf. The long wires are data.
     - ECO run, sign-off ``clocks``, own clock check
   * - DR-57
     - medium
     - The AND-OR gate on a read-data bit's D input, placed at the centre of
       its pins, costs its 24 to 31 ps plus about 10 um of wire on the old
       path. Slice 0 bit 2 had +52.3 ps at SS and would keep about +18 ps,
       under the +20 ps target.
     - The gate is placed on the read-data flip-flop, in SLVT, with the old
       D on its single input, so the long wire is on the new term alone.
     - ECO run, sign-off ``slack``
   * - DR-58
     - medium
     - The interface said that no event is lost. A pulse on a bit that
       already reads 1, between the poll's read and its write-back (at least
       about 35 core cycles later), is cleared with it and never seen.
     - The interface says so: such a pulse merges into the bit that was read
       and is cleared with it. Only a pulse on a bit read as 0, or in the
       write's own cycle, survives. The counters give every occurrence.
     - Bench ``counters`` (its EVENTS sequence polls and writes back as
       software would)
   * - DR-59
     - medium
     - The cycle in which a read samples EVENTS, or a write clears it, is not
       visible at any port, so a testbench could not check a pulse near an
       access.
     - The interface gives the bounds at the ports: a pulse in a core cycle
       that ends before the ``clk_reg`` edge that samples ``reg_req`` high is
       read and cleared, one that starts after ``reg_ack`` rises is not, and
       between them the order is free.
     - Bench ``disable`` (its EVENTS race sequence, with writes aimed at a
       pulse's cycle)
   * - DR-60
     - low
     - A write of 1 to EVENTS cut by a register reset and then repeated, as
       the interface advises for a cut access, can clear an event raised
       after the first write.
     - The interface says to read EVENTS again after a cut write and write
       back what was read, rather than repeat the write.
     - None (software rule)
   * - DR-61
     - low
     - The plan's patch inputs left out the bus root's registers, so ID would
       still have read 0x444D_5001, and the bench, the X-check bench and the
       model also held the old value.
     - The patch takes the root's ``launch``, ``req_addr``, ``req_write`` and
       the D inputs of ``local_rdata[1:0]``. The ECO's patches change the
       bench and the model.
     - Equivalence of the ECO netlist, bench ID reads
   * - DR-62
     - low
     - The estimate's decode and ID lines were below the least count that two-
       and three-input gates allow: at least 10 cells a slice for the offset
       decode and 11 for ID, 219 in all, not 200.
     - The estimate is 219 cells, and the bound on cells added is 328.
     - Sign-off ``frozen`` and ``goals``
   * - DR-63
     - low
     - The plan repaired hold only on a miss, while the goal is +5 ps, so a
       new scan hop at +3 ps would have stayed.
     - Hold on every new or changed path is measured at FF in both modes
       after routing, and a path under +10 ps gets a hold buffer.
     - ECO run, sign-off ``slack``
   * - DR-64
     - low
     - The documents gave no new chain lengths, so a tester program written
       from them would shift too few cycles.
     - The specification gives each chain's length after the ECO and the
       longest shift.
     - Own scan shift check


Spare cells
===========

The spare plan of release 2.2 was reviewed from the requirements, the
specification and the plan by a reader who had no part in them, against the
first spare layout (42 modules of 13 cells) and release 2.1's layout. Each
case below was fixed in the plan, the scripts or the documents before the
release was built, or is listed as open with its reason.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-65
     - high
     - Repair buffers with flat names voted their change cells into the core,
       so the core's anchors reached y = 192 um and ten modules counted for
       it. The identifier decode (x 68 to 75 um, y 21 to 25 um) needs nine
       NAND2 terms and had two modules within 40 um. Counted one new cell to
       one spare near its own anchors, only 218 of the 319 needs were met.
     - Only named start cells vote, and the plan adds modules where a
       region reaches too few for its most demanding kind (seven for the
       core, one for slice 2, 50 modules). The one-to-one case is not met and
       is listed as open, because the sizing case counts each region's
       spares together.
     - Own spare check (sizing), plan log
   * - DR-66
     - high
     - A spare flip-flop's clock tied low leaves an unclocked register pin,
       which the timer reports on a six-cell netlist, and sign-off's
       ``constrained`` check asks for a clean setup check.
     - The clock stays tied, as the plan asks. Sign-off's ``constrained``
       and ``clocks`` checks passed on the spare layout (x4-spares), and the
       own floorplan, scan shift and clock checks leave a flip-flop whose
       clock stands on a tie cell out of their counts.
     - Sign-off ``constrained``, ``clocks``, own clock check
   * - DR-67
     - high
     - The flow's own report gives release 2.1 a setup slack of +16.8 ps at
       SS, under the +20 ps goal, and the spare stage may not resize a start
       cell.
     - None needed. Sign-off's extraction gave release 2.1 +25.2 ps
       (x4-eco1), and the spare stage changes no start path.
     - Sign-off ``slack`` and goals
   * - DR-68
     - medium
     - A later fix of a read-data bit rebuilt from LVT spares up to 36.6 um
       from the register adds about 70 ps to a path with +16.8 ps in the
       flow's report, where release 2.1 used an SLVT gate on the register.
     - None in the plan, which sizes by count and distance. A fix is timed
       when it is made, and the integration notes say to take the nearest
       module on such a path.
     - Listed as open
   * - DR-69
     - medium
     - Every spare flip-flop stands within 1.1 um of a gated-clock sink, and
       the nearest ungated ``clk_core`` leaf lies up to 58.2 um away, which a
       register-type fix on the free clock would have to reach.
     - None in the plan. The integration notes say that a fix takes a leaf
       of the clock that it needs and checks the window again.
     - Listed as open
   * - DR-70
     - low
     - Modules were set in one row 5.4 um wide and spread over up to 10 rows,
       and one flip-flop ended 7.2 um from its centre, against the 2 um
       allowance.
     - Modules are set in two rows. The specification says that crowded
       rows spread a module, and the spare check measures every distance on
       the routed layout.
     - Own spare check (distance)
   * - DR-71
     - low
     - The specification measured 36 um to a bin's far corner, the code to
       its centre.
     - The specification gives the code's rule, 36 um to the bin's centre
       and 38 um to every cell.
     - None
   * - DR-72
     - low
     - A start cell moved onto a spare's tie net passed the spare check, and
       the frozen table's exception matches the tie nets' names.
     - The spare check fails on a spare's net that reaches beyond its
       module, as its wiring case shows.
     - Own spare check (modules)
   * - DR-73
     - low
     - Nothing bounds the claim that only the tie nets are routed, while the
       router's first pass met 104 violations on M2 and moved neighbours.
     - The run record gives sign-off's count of rerouted nets. It has no
       bound, because the router repairs neighbours' segments.
     - Sign-off ``frozen`` figures

RTL repairs and scan enable timing
==================================

Four faults were found in the RTL of every release and in the shift-mode
constraints after release 2.2. They were fixed in the RTL and constraints of
both configurations, which were laid out again as releases 1.2 and 3.0. Each
row names the bench test that fails on the RTL before the fix and the planted
fault that shows the test catching it again.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 34 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-74
     - high
     - Every data block left with ``tx_data[1:0]`` = ``2'b01`` and every
       control block with ``2'b10``, the reverse of the Ethernet standard's
       sync header sent bit 0 first, so a standard receiver read data as
       control and control as data. The checker decoded the same reversed
       values, so no count showed it.
     - The transcoder, the checker and the model use ``2'b10`` for data and
       ``2'b01`` for control, and the specification states the bit order.
     - ``+test=workload`` (three blocks worked by hand), fault
       ``sync_header_reversed``
   * - DR-75
     - medium
     - A disable lost the class E blocks of the last ``tx_valid`` cycle from
       TYPE_ERR and the frames whose terminate left in about the last four
       cycles from FRAMES_OK and FRAMES_FCS_ERR, because the data-path reset
       cleared the checker's event registers and FCS pipeline.
     - The checker's reset follows the data path's by four cycles, while the
       clock gate is still open, so every block and frame that left is
       counted.
     - ``+test=disable`` (case ``disable_counts``), fault
       ``checker_reset_short``
   * - DR-76
     - medium
     - After a one-period register reset that cut a read, the next access in
       the first cycle after the reset was acknowledged with the cut read's
       answer, because the acknowledge synchronizer has no reset and still
       held the core's acknowledge.
     - The register side starts no access in the two ``clk_reg`` cycles
       after its reset.
     - ``+test=reg_reset`` (reset swept in half periods across far reads),
       fault ``reg_start_after_reset``
   * - DR-77
     - medium
     - Shift mode held ``scan_en`` at 1 by case analysis, so no mode timed it
       to the SE and TE pins, and the timing models had no arc for it, while
       the integration notes gave it a 0 to 1 ns budget.
     - Shift mode times ``scan_en`` with that budget, the flow buffers it at
       its pin and mends its hold and slew, and the models carry its arcs.
     - Sign-off ``slack``, ``electrical`` and ``crossings`` in shift mode
