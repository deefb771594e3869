Release 1.1
===========

Release 1.1 was built from a clean checkout of commit ee47073 into an empty
build folder with ``make signoff``, and then judged in the same checkout with
``signoff run signoff/dinant_dmp.toml --release``. The release run is
therefore of commit ee47073. Both runs were on the build machine at 8 threads
for the flow. The checkout was moved from ``/var/cache`` to ``/work`` between
the two runs, with its build folder left in place under a link, so that the
release run could compare the locked files.

make signoff
------------

It took 2,232 s and ended with exit 0:

===================================  ========  ==========================================
Stage                                Time (s)  Result
===================================  ========  ==========================================
Synthesis                            13        82,487 cells, 19,547 registers
Floorplan                            14        57.95% of the fixed core, strip 8 of 40 rows
Placement                            27
Placed report                        6
Early sign-off                       143       ``SIGNOFF PARTIAL``, 4 passed, none failed
Floorplan check, placed              5         passed, pin order included
Equivalence, placed                  13        proved
Clock tree                           58
Routing                              67        0 router violations
Final layout                         54
Final slack and router check         9         passed
Floorplan check, routed              (same)    passed
Equivalence, final                   12        proved
Hand-off views                       28        all views, pin table and hand-off copies
Whole sign-off run                   about     ``SIGNOFF PASS``, 29 passed
                                     1,500
Own checks                           about     scan shift, reset, clock, cell share,
                                     280       clock report, model check, floorplan
===================================  ========  ==========================================

The largest single process held 17.1 GB, and the machine's memory in use,
sampled every 10 s from a few minutes into the run, peaked at 29.4 GB during
the whole sign-off run. Its record check passed (18 of 18 figures within 2%
of ``runs/signoff.csv``), so this clean build gave the layout that was signed
off in the gated-macro-clocks run. Its lock check did not apply, because the
locked files are not beside a checkout under ``/var/cache``, and the release
run below compared them.

Release run
-----------

It took 28 min 20 s of wall time. Its largest single process held 16.4 GB,
and the machine's memory in use peaked at 31.8 GB, with a CI run of the same
commit alongside it for 16 minutes (that run passed in 975 s). Its verdict
lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  macros       7 of 7 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  crossings    7 of 7 items passed, 224 s
   PASS  parasitics   3 of 3 items passed, 339 s
   PASS  electrical   13 of 13 items passed, 340 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  corners      11 of 11 items passed, 354 s
   PASS  mutants      2 of 2 items passed, 451 s
   PASS  lvs          7 of 7 items passed, 517 s
   PASS  gatesim      24 of 24 items passed, 560 s
   PASS  power        4 of 4 items passed, 621 s
   PASS  ir           2 of 2 items passed, 812 s
   PASS  rtl          7 of 7 items passed, 824 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  routing      6 of 6 items passed, 880 s
   PASS  exceptions   3 of 3 items passed, 1569 s
   PASS  constrained  19 of 19 items passed, 1570 s
   PASS  clocks       16 of 16 items passed, 1570 s
   PASS  sdc          21 of 21 items passed, 1571 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 108 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dinant_dmp: 31 passed; not applicable: frozen, antenna, levels

The goals held the bench rate (2.7556 G blocks/s), the die area (40,420 um2)
and the power on the workload (163.63 mW, at most 200). Each of the seven
planted faults failed the bench run named for it. The fault that cuts the read
gate's enable to block reads failed the workload run on the store's
assertion:

.. code-block:: text

   faults read_gate_block_only pass caught by bench:run/test=workload:
   %Error: elastic_store.v:99: Assertion failed in dinant_dmp_tb.dut...

Not run in the release: the steady-traffic power, which the probe
``signoff/steady_power.toml`` measured on the layout of the gated-macro-clocks
run (211.4 mW), and the design fault tried for review case DR-6, which no
bench run catches and which is not among the release faults.
