Four-channel clock tree balance
===============================

The first four-channel sign-off (x4-signoff) failed on port-register skew,
36.9 ps at FF and 34.3 ps at TT against sign-off's 33.9 ps, and its window of
59.3 ps at FF left 0.7 ps under the specification's 60 ps. This record traces
the miss to the structure of the tree, gives the three fixes and the four
layouts (x4-tree-1 to x4-tree-4) that were built and measured, and ends with
the layout that went to the whole sign-off.

Every layout was built by ``make x4-final`` from the same placement at
8 threads, extracted by sign-off's parasitics check (``signoff run
signoff/dinant_dmp_x4.toml -j 8 --only parasitics``, with ``slack`` for
x4-tree-2 and x4-tree-4, each with its own ``--out``), and judged with the
project's clock check and clock report on those parasitics (``make
x4-clock-check x4-clock-report LAYOUT_CHECKS_PARASITICS=...``). Port skew was
computed from the clock check's arrivals in the way sign-off computes it: the
midpoint of the early and late arrival of each of the 1,140 port registers
against the mean midpoint of all flip-flops. On the x4-signoff layout this gave
sign-off's 36.9 ps at FF exactly. TT is not in the clock check, so port skew
at TT rests on the whole sign-off run.

Cause
-----

Legs matched by delay against wire. The split stood at (90.6, 219.3) um, 16 um
of wire from band 0's tap and 192 um from band 3's. On sign-off's extraction
at SS the tap inputs arrived at 88.3, 103.8, 117.0 and 121.7 ps (bands 0 to 3,
late arrivals), while the placement estimate that the balancing step reads put
them at 112.2, 132.7, 149.9 and 156.2 ps. The estimate takes every clock wire
as M5 at its least width, and the trunk is 0.16 um wide on M6 and M7, so the
estimate ran 24 to 34 ps slow and more so on the longer legs. The balancing
step then matched the bands with delay buffers in front of the near bands'
branches on that estimate, and the extraction moved gate delay and wire delay
by different amounts, so the bands' mean sink arrivals came out at 332.3,
346.5, 361.5 and 369.5 ps at SS and 208.6, 227.2, 239.8 and 247.3 ps at FF.
That 37 ps gradient across the bands was most of the window, and slice 0's
event registers sat at its early end.

Mixed threshold classes. Of the layout's 1,809 clock buffers, the 1,318 in the
40 gated trees were SLVT and the other 491 (tap trees, delay chains, trunk and
the register clock's tree) LVT. The trunk hook
builds the gated trees from LVT buffers. The tree builder's later call for the
tap trees then swapped them for SLVT while it balanced them against the tap
trees: a session that repeats the hook on the placed database had 1,212 LVT
and 112 SLVT clock buffers after the hook and 281 LVT and 1,318 SLVT after
that call. By the kit's Liberty (20 ps input slew, 30 fF load) a BUFx12f takes
32.6 ps at SS and 19.0 ps at FF in LVT and 27.3 and 16.7 ps in SLVT, ratios
of 1.72 and 1.63, so an SLVT gated branch balanced at SS against LVT trees
arrives late at FF.

Balance on one estimate at one corner. The balancing step measures the
placement estimate at SS only, and no step measured the tree on extracted
wires before sign-off did.

Fixes
-----

Matched trunk. Below the first split the trunk now has legs equal in length
and layer to all four taps (``CLOCK_TRUNK = matched`` in the four-channel
settings). The split stands on a spine west of the macro rows, at the middle
of bands 0 and 3, and drives two sub-splits, each at the middle of its two
taps, which drive one tap each. The spine's x position is as far east as the
macro rows allow while the 199 um leg from the pin still needs no repeater.
The taps stay in the middle of each band's logic area, so the leaf trees do
not change. As built (cell positions after legalisation):

==================  ====================  ==========================
Buffer              Position (um)         Drives
==================  ====================  ==========================
Pin buffer          (2.3, 287.0)          199 um to the split
Split               (44.7, 131.8)         two legs of 69 um
Sub-split, north    (44.6, 200.9)         taps of bands 0 and 1, 80 um each
Sub-split, south    (44.2, 63.5)          taps of bands 2 and 3, 80 um each
Taps                (90.1, 235.2 / 166.1  the band's leaf trees
                    / 97.2 / 27.8)
==================  ====================  ==========================

Every tap is four buffers from the pin. The insertion was estimated before the
first build with the method of the specification's Clock trunk table: about
132 ps to a tap input against 130 ps estimated for the old farthest tap, and
so about the old insertion, near 355 ps, with margin on 380 ps. The
specification gives the estimate stage by stage against x4-tree-4's measured
stages.
Along the spine the global router sees a fifth of M7's tracks, so that other
nets leave them to the trunk.

One threshold class. Every clock buffer, delay buffer and clock gate of the
derivative is SLVT (``TREE_CLASS = SL``), and the tree builder may take no LVT
buffer or inverter while the trees are built (``TREE_DONT_USE``). That bar is
lifted after the balancing step, so that repair may still use LVT cells on data
paths. All-LVT was built first (x4-tree-1) and missed the insertion limit by
16 ps, because every branch then waited for the LVT gated trees.

SRAM aims bound a branch's delay. With the matched trunk, slice 1's bank 2
SRAM pins came out 17 ps behind their registers at SS (x4-tree-2, outside the
-15 ps bound). The balancing step had sized the gates' own delay chains and
then put a delay in front of the leaf above them for its registers, which
carried the SRAM pins 12 ps past their aim on the estimate. Such a delay is now
sized for the leaf's registers alone and bounded by the aims of the SRAM clock
gates below it (``BALANCE_SRAM_BOUND = 1``).

Corrections from the extraction. The balancing step writes each sink's
estimate and the taps and gates above it (``clock_branches.tsv`` in the flow's
reports). ``make x4-clock-offsets`` (``scripts/clock_offsets.py``) takes that
record and the clock check's extracted arrivals at SS and FF, puts FF on the
scale of SS by the ratio of the mean arrivals (1.417), and writes, for every
tap and gate, how much later its registers arrive on the extraction than on
the estimate against the tree as a whole, the average of the two corners. The
table ``flow/clock_offsets_x4.tsv`` was generated from the x4-tree-3 layout and
its sign-off parasitics: 80 corrections, 3.0 ps RMS, the largest -7.1 ps (slice
2's bank 0 write gate). The balancing step moves every estimated arrival by
the correction of the nearest tap or gate above it, and stops on a table that
names a cell the netlist lacks or lacks a tap or gate (seen to fail on a
table with an extra line and on one with a gate's line removed). The script
stops on records of another corner or layout, and was seen to do so with the
SS and FF records swapped and with a record cut short. Regenerated from x4-tree-4, the table differs from the
committed one by 1.6 ps RMS, so the corrections are a stable property of the
estimate and not of one layout.

Hold on the routed wires. x4-tree-2 left the framer inputs 2.1 ps of hold at FF
on sign-off's extraction after the routed repair's margin of 3 ps on the
layout tool's own extraction. The four-channel settings set that margin to
8 ps (``ROUTED_HOLD_MARGIN``).

Results
-------

All figures are on sign-off's extraction of each layout. Port skew is the
largest distance of a port register from the mean, the leads are the SRAM
clock report's.

===================  ============  ============  ============  ============  ============
Figure               x4-signoff    x4-tree-1     x4-tree-2     x4-tree-3     x4-tree-4
===================  ============  ============  ============  ============  ============
Change               (before)      matched       SLVT tree     SRAM aims     corrections,
                                   trunk, LVT    and gates     bound delays  hold margin 8
Window SS / FF (ps)  55.0 / 59.3   37.6 / 31.0   36.0 / 29.3   31.6 / 27.1   29.9 / 21.6
Insertion SS (ps)    353.3         396.0 (miss)  336.8         332.9         334.5
Port skew SS / FF    30.0 / 36.9   14.5 / 12.7   18.9 / 11.8   16.6 / 10.0   14.3 / 8.3
(ps)
SRAM leads (ps)      -12.1..+22.0  not run       -17.2..+21.4  -5.3..+20.4   -4.4..+18.5
                                                 (4 outside)
SRAM hold (ps)       9.5           not run       4.0           4.1           10.8
Setup SS / hold FF   +26.9 / +5.4  not run       +30.0 / +2.1  not run       +31.0 / +10.0
(ps)
Router violations    0             0             0             0             0
Design area (um2)    28,981        28,351        28,760        28,868        28,958
===================  ============  ============  ============  ============  ============

On x4-tree-4 the tap inputs arrive within 2.9 ps of each other at SS (134.7 to
137.6 ps) and the bands' mean sink arrivals within 3.8 ps of each other at SS
and 1.8 ps at FF. The
trunk's stages at SS are 21.1 ps in the pin buffer, 30.7 ps on the 199 um leg,
32.6 ps in the split, 8.2 ps to the sub-splits, 24.4 ps in them, 13.6 ps to
the taps and 26 to 27 ps in the taps. Every one of the 1,949 clock buffers and
72 clock gates is SLVT. The worst port register is slice 1's ``tx_event[5]``
at both corners, 14.3 ps late at SS.

The three-channel block shares the changed scripts. Its settings name none of
the new ones, and its routed DEF and netlist were rebuilt and are
byte-identical to release 1.1 (MD5 9e4b51eb563c9fe05f97d15c44c9c82c and
e1e4e959187289ad2582cec7882866cf), so its sign-off was not run again.

Transcoder-to-checker paths
---------------------------

Hold cells on paths from the transcoder's output registers to the checker were
counted on each layout's sign-off parasitics at FF (an sta session that
follows each hold cell to its start and end points): 34 in x4-signoff and 37
in x4-tree-4. In x4-tree-4 the capture registers sit in the slice's gated tree
on the same band's tap as the launch registers, every clock cell is SLVT, and
the worst such hold path (slice 3, ``tx_data[126]`` to ``chunk_bytes[122]``)
keeps +17.8 ps with no hold cell. Its capture clock arrives 10.1 ps after the
launch clock at FF without derates, against 26.8 ps in release 1.1. The paths
through the 37 cells keep +25 to +33 ps with them, about 10 ps without. The
cells were put in by the hold repair after the tree, on the placement
estimate, and are not needed on the extraction. The cause found in release 1.1
(a capture gate on another band's tap, and mixed classes) is gone.

Not done
--------

The correction table comes from x4-tree-3, and x4-tree-4 was not followed by
another build with a table from itself. The tree was not rebalanced on routed
wires inside the flow. The 37 hold cells above were left in place.
