Release 1.0
===========

Release 1.0 was built from a clean checkout of commit aa3da61 into an empty
build folder with ``make signoff``, and then judged with ``signoff run
signoff/dinant_dmp.toml --release``. Between the two runs the checkout was
moved forward to commit bccb152, which changes only documents, run records,
the tool notes and the two pictures (``git diff --stat aa3da61 bccb152``:
``README.rst``, ``doc/``, ``runs/``, ``tools/README.rst``), so no input of
the build changed. The release run is therefore of commit bccb152. Both runs
were on the build machine at 8 threads for the flow.

make signoff
------------

It took 2,235 s and ended with exit 0:

===================================  ========  ==========================================
Stage                                Time (s)  Result
===================================  ========  ==========================================
Synthesis                            10        82,417 cells, 19,547 registers
Floorplan                            12        57.98% of the fixed core, strip 8 of 40 rows
Placement                            24
Placed report                        6
Early sign-off                       134       ``SIGNOFF PARTIAL``, 5 passed, none failed
Floorplan check, placed              4         passed, pin order included
Equivalence, placed                  11        proved
Clock tree                           50
Routing                              58        0 router violations
Final layout                         53
Final slack and router check         1         passed
Floorplan check, routed              8         passed
Equivalence, final                   11        proved
Hand-off views                       27        all views, pin table and hand-off copies
Whole sign-off run                   1,502     ``SIGNOFF PASS``, 30 passed
Own checks                           324       scan shift, reset, clock, cell share,
                                               clock report, model check, floorplan
===================================  ========  ==========================================

The layout tool's stages each stayed under 3.0 GB (detailed routing the most,
3,005,976 KB), and the machine's memory in use, sampled every 10 s, peaked at
29.7 GB during the whole sign-off run. Its record check passed (18 of 18
figures within 2% of ``runs/signoff.csv``), so this clean build gave the
layout that was signed off in the fixed-outline-and-pins run.

Release run
-----------

It took 26 min 20 s of wall time. Its largest single process held 17.0 GB,
and the machine's memory in use peaked at 29.2 GB. Its verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  bench        16 of 16 items passed, 70 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  macros       7 of 7 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  crossings    7 of 7 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  mutants      2 of 2 items passed, 227 s
   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  electrical   13 of 13 items passed, 277 s
   PASS  slack        36 of 36 items passed, 282 s
   PASS  corners      11 of 11 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 441 s
   PASS  gatesim      24 of 24 items passed, 513 s
   PASS  power        4 of 4 items passed, 544 s
   PASS  rtl          7 of 7 items passed, 590 s
   PASS  ir           2 of 2 items passed, 692 s
   PASS  drc          3 of 3 items passed, 727 s
   PASS  routing      6 of 6 items passed, 775 s
   PASS  exceptions   3 of 3 items passed, 1480 s
   PASS  clocks       16 of 16 items passed, 1481 s
   PASS  constrained  19 of 19 items passed, 1481 s
   PASS  sdc          21 of 21 items passed, 1482 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 93 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dinant_dmp: 31 passed; not applicable: frozen, antenna, levels

Nothing was open. Each planted fault failed the bench run that its entry
names:

======================  ======================  ==============================================================
Fault                   Failed                  First error
======================  ======================  ==============================================================
aligner_data_counts     bench ``alldata``       channel 0: first ``tx_valid`` at edge 1319, before the line
                                                that completes the first expected block (202 errors)
gmp_byte_from_zero      bench ``gmp``           channel 0: stream ended at expected block 0 of 5728
                                                (15 errors)
store_no_row_bypass     bench ``row``           the macro model's assertion on a row read and written at the
                                                same edge
read_data_reset         bench ``core_reset``    read of 0x3002 cut by a core reset returned 0x00000000,
                                                expected 0x00104041 (4 errors)
reset_stretch_short     bench ``core_reset``    read of 0x3002 cut by a core reset returned 0x00104040,
                                                expected 0x00104041 (10 errors)
counter_read_tear       bench ``counters``      BLOCKS high after a FRAMES_OK low read returned 0x00001234,
                                                expected 0x00005678 (5 errors)
======================  ======================  ==============================================================

Not run in the release: the shift mode's search for crossings, which the
command leaves out because that mode only shifts chains, and 113 of the rtl
check's 62,745 compare points, which rest on 20,000 random cycles. The DRC
deck ran on 84 of the die's 416 windows, which the command draws.
