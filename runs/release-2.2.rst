Release 2.2
===========

Release 2.2 is the spare-cell release of the four-channel derivative
(``dinant_dmp_x4_spares``). It was built from a clean checkout of commit
46f8c49 into an empty build folder under ``/var/cache`` with ``make
x4-spares-signoff SIGNOFF_RECORD=--record``, and then judged in the same
checkout, moved on to commit 283ea1e, with ``signoff run
signoff/dinant_dmp_x4_spares.toml -j 8 --release``. The two commits differ in
the own clock and model checks and in ``runs/signoff.csv``, none of which the
layout or the sign-off command's checks read apart from the record. The
model check's fix of fd2927a was in that checkout's working copy. The flow
ran at 8 threads.

make x4-spares-signoff
----------------------

It took 7,358 s and ended with exit 2. It rebuilt release 2.0 and compared its
routed DEF and netlist with ``eco/eco1/release20.md5``, then release 2.1 with
``eco/spares/release21.md5``:

.. code-block:: text

   dinant_dmp.def: OK
   dinant_dmp.v: OK
   dinant_dmp.def: OK
   dinant_dmp.v: OK

The spare flow (patched sources, synthesis, start DEF, plan, spare stage,
final stage, checks, spare check, equivalence and views) then took 414 s,
and the whole sign-off run gave ``SIGNOFF PASS`` with 30 checks passed and 16
figures recorded in ``runs/signoff.csv``. The scan shift through all 32
chains, the reset check on the final netlist, the cell shares and the routed
floorplan check passed. The clock check, the SRAM clock report and the timing
model check failed on the spare flip-flops' tied clocks and the open outputs,
and passed on the same build after the fixes of 283ea1e and fd2927a
(``runs/x4-spares.rst``). The layout's DEF and netlist (12a8602e...,
a8fad824...) equal those of the development build. CI ran beside most of
this, and the memory in use peaked at about 35 GB.

Release run
-----------

The release run took 6,108 s of wall time, with CI beside it for most of it.
Its verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 10 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       8 of 8 items passed, 1293 s
   PASS  mutants      2 of 2 items passed, 4085 s
   PASS  clocks       16 of 16 items passed, 5747 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       8 of 8 items passed, 340 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dinant_dmp_x4_spares: 32 passed; not applicable: antenna, levels

Nothing was open: ``tb/pending`` is empty, and there is no
``signoff/pending``. All eight planted faults were caught, the seven of
release 2.0 on their bench runs of the patched copy and
``events_clear_wins_spares`` on the ``disable`` run. The record check found
the run's figures within 2% of the x4-spares row of ``runs/signoff.csv``.
The mutants check left No. 8, 90 and 92, which ``runs/x4-spares-mutants.rst``
argues no port can show.

What went unchecked
-------------------

The sizing case's stricter form (one spare for each new cell near its own
anchors), the timing of a later fix from the spares, and the steady-traffic
power of release 2.2 were not checked. CI's time alone was not measured.
