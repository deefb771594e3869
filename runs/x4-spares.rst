Spare modules (release 2.2)
===========================

Release 2.2 adds 650 spare cells in 50 modules to release 2.1's routed
database, so that a fix found after tape-out can be made with metal and via
masks alone. No start cell moved, was removed or was resized. ``make
x4-spares-ci-flow`` rebuilds releases 2.0 and 2.1, compares their routed DEF
and netlist with ``eco/eco1/release20.md5`` and ``eco/spares/release21.md5``
(release 2.1: c9292728... and 885333fa...), takes the fill out of release
2.1's database and runs the plan and the spare stage. The specification's
Spare cells section gives the plan, and the review cases DR-65 to DR-73 its
faults.

Plan
----

The module holds the kinds that release 2.1's change needed: one scan
flip-flop, three inverters, one NAND2, one NOR2, one AO21, two OA331, one
XOR2, one BUFx4 and its own tie-high and tie-low cells. The cover of every
standard cell within 38 um of a module centre took 42 modules. The sizing
case then added seven modules at the identifier decode, whose nine NAND2
terms need nine modules in reach, and one in slice 2 for its fourteen
buffers:

.. code-block:: text

   spare plan: 42 modules cover every cell within 38.0 um
   spare plan: core needs {'inverter': 6, 'nand2': 9, 'nor2': 6, 'oa331': 2}, 9 modules in reach of 77 anchors, 7 added
   spare plan: slice2 needs {'ao21': 8, 'buffer': 14, 'flop': 8, 'inverter': 24, 'nand2': 4, 'nor2': 6, 'oa331': 12}, 14 modules in reach of 143 anchors, 1 added
   spare plan: 50 modules of 13 cells, 650 in all

The first plan let repair buffers with flat names vote a new cell's region,
which put the core's anchors up to y = 192 um and counted ten modules for it
(42 modules, 546 cells). The review (DR-65) showed that the identifier decode
had two modules within 40 um, and the vote now takes named cells only. A
plan that matched each new cell to its own spare near its own anchors was
tried and stopped after 44 minutes without a result, so the sizing case stays
a count of each region's spares.

The picture marks the spares yellow and their flip-flops red. The modules
spread over the bands and the south strip, and the seven added for the core
stand in a row along the south edge below the register node.

.. image:: x4_spares_cells.png
   :width: 320
   :alt: Routed four-channel layout with the spare modules marked

Stage and checks
----------------

The stage added 650 cells and 100 tie nets, legalized them with every start
cell fixed, routed the tie nets with no router violation and put the fill
back, in about 7 s. The farthest spare stands 7.2 um from its planned centre,
where the rows of the macro channels were full. Sign-off's frozen check
counts 166 nets with other wires, the tie nets and the neighbours whose
segments the router moved.

.. code-block:: text

   spares: 650 cells and 100 tie nets added
   spares: spares legalized, no start cell moved
   spares: farthest spare 7.17 um from its planned centre
   spares: 0 router violations

The spare check reads the routed DEF:

.. code-block:: text

   modules 50, spare cells 650, spare inputs tied 1550
   largest 38.00 um at hold21025 (module m30), 0 cells over 40 um
   core:   nand2 9/10, nor2 6/10, inverter 6/30, oa331 2/19
   slice0: flop 8/12, inverter 25/33, ao21 8/11, oa331 11/22, buffer 11/11
   slice2: flop 8/16, inverter 24/45, oa331 12/30, buffer 14/14
   spare check: PASS

The equivalence checker proved the final netlist equal to the patched RTL
(exit 0). The scan shift check shifted all 32 chains of release 2.1, with
their lengths and order, and leaves the 50 spare flip-flops out because
their clock, scan enable and scan input stand on tie cells. The reset check
ran on the final netlist, ``build/x4_spares/route/final/dinant_dmp.v``.
Release 2.1's reset check, which its own target had run on the patched RTL's
synthesized netlist, was run again with ``make VARIANT=x4_eco1 x-check`` on
its final netlist (``build/x4_eco1/route/final/dinant_dmp.v``, the one whose
checksum ``eco/spares/release21.md5`` holds) and passed.

Sign-off
--------

A clean checkout of commit 46f8c49 with an empty build folder ran ``make
x4-spares-signoff SIGNOFF_RECORD=--record``, which took 7,358 s and ended
with exit 2 because of the own checks below. It rebuilt releases 2.0 and 2.1
with their checksums matched, and gave a layout byte for byte equal to the
one built while the stage was developed (DEF 12a8602e..., netlist
a8fad824...). The sign-off command gave ``SIGNOFF PASS`` with 30 checks
passed. CI ran beside it, and the memory in use peaked at about 35 GB.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 1435 s
         note: netlist: frozen.except allows 650 changes
   PASS  slack        36 of 36 items passed, 1563 s
   PASS  constrained  19 of 19 items passed, 5378 s
   PASS  clocks       16 of 16 items passed, 5378 s
   PASS  mutants      2 of 2 items passed, 3916 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS dinant_dmp_x4_spares: 30 passed; not applicable: antenna, levels, faults, record

Three own checks failed after it on the spares: the clock check and the clock
report found no clock at a spare flip-flop, and the timing model check counted
the 550 open spare outputs, beside 1,316 unused carry outputs, as
unannotated drivers. Commit 283ea1e leaves flip-flops with a tied clock and
outputs without a net out of those counts, and fd2927a mends the model
check's test for a missing net. The model check now leaves out 552 such
outputs, the spares' among them, and counts 1,314 unannotated drivers
against its bound of 1,329 (1% of the nets). The unused carries, whose names
are escaped, are still counted, as in release 2.1. The three checks were then run again on the
same build with those scripts and passed, while the scan shift, reset, cell
share and routed floorplan checks had passed in the first run.

================================  ==================  ==================
Figure (SS unless named)          Release 2.1         Release 2.2
================================  ==================  ==================
Cells routed                      128,515             129,165 (650 added)
Setup, both modes                 +25.2 ps            +25.2 ps
Hold at FF, both modes            +9.9 ps             +9.9 ps
Port-register skew                16.7 ps             16.7 ps
Clock window, SS / FF             32.8 / 22.9 ps      32.8 / 22.9 ps
Insertion, latest sink            337.6 ps            337.6 ps
SRAM clock leads                  -4.2 to +18.7 ps    -4.2 to +18.7 ps
SRAM hold, worst                  11.2 ps             11.3 ps
Power on the workload             212.7 mW            212.8 mW
Power of the spares               none                6.8 uW, leakage only
IR drop, VDD                      1.37%               1.37%
Mutants caught, all / control     28/30, 18/20        29/30, 18/20
================================  ==================  ==================

The worst setup path is the same as release 2.1's, from slice 2's
``req_write`` to ``rsp_rdata_south[7]`` (+25.2 ps). Shift mode's worst setup
is the core reset's input to its synchronizer (+609.3 ps), and the worst hold
in both modes at FF is a fill-delay history bit of slice 0 (+9.9 ps). The
spares switch nothing on the workload, so they add only their leakage, which
sign-off's power check gives per instance.

Not met or not checked
----------------------

* The sizing case counts a region's spares together. Counted one new cell to
  one spare within 40 um of its own anchors, release 2.1's change is not
  covered (218 of 319 needs in the review's count of the first plan).
* A later fix on a read-data bit from a spare 30 um away or more adds tens
  of picoseconds to a path with about +17 ps in the flow's report (DR-68),
  and a spare flip-flop may stand up to 58 um from a free ``clk_core`` leaf
  (DR-69). Neither is checked.
* Mutants No. 8, 90 and 92 survive. ``runs/x4-spares-mutants.rst`` argues why
  no port shows them.
* CI's time with the spare stage was measured only beside a sign-off run.
