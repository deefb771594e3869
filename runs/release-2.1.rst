Release 2.1
===========

Release 2.1 is the sticky events ECO of the four-channel derivative
(``dinant_dmp_x4_eco1``) at commit ed18dab. It was built from a clean checkout
of that commit into an empty build folder under ``/work`` with ``make
x4-eco1-signoff SIGNOFF_RECORD=--record``, and then judged in the same
checkout with ``signoff run signoff/dinant_dmp_x4_eco1.toml -j 8 --release``.
The flow ran at 8 threads.

make x4-eco1-signoff
--------------------

It took 3,567 s and ended with exit 0. It rebuilt release 2.0 through its
final stage in 311 s and compared the routed DEF and netlist with
``eco/eco1/release20.md5``:

.. code-block:: text

   dinant_dmp.def: OK
   dinant_dmp.v: OK

The ECO's flow (patched sources, synthesis, start DEF, ECO stage, final stage,
checks, equivalence and views) then took 172 s, and the whole sign-off run
gave ``SIGNOFF PASS`` with 30 checks passed and 16 figures recorded in
``runs/signoff.csv``. Every own check after it passed: the scan shift through
all 32 chains, the reset check, the clock check, the cell shares, the SRAM
clock report, the timing model check and the routed floorplan check. The ECO
layout's DEF and netlist (c9292728..., 885333fa...) equal those of the
development build that ``runs/x4-eco1.rst`` describes. CI ran on the same
machine during part of this, and the memory in use peaked at 37.1 GB.

Release run
-----------

The release run took 2,641 s of wall time. The steady-traffic power probe ran
beside its first minutes, and the memory in use peaked at 38.7 GB then. Its
verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       4 of 4 items passed, 494 s
   PASS  mutants      2 of 2 items passed, 1765 s
   PASS  clocks       16 of 16 items passed, 2430 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       8 of 8 items passed, 175 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dinant_dmp_x4_eco1: 32 passed; not applicable: antenna, levels

Nothing was open: ``tb/pending`` is empty, and there is no
``signoff/pending``. All
eight planted faults were caught, the seven of release 2.0 on their bench runs
of the patched copy and ``events_clear_wins`` on the ``disable`` run. The
faults check noted that the project's copies lacked 127 built files of over
1 MB, because the project is over 3 GB. Each fault rebuilds the patched
sources in its copy, which needs none of them.

What went unchecked
-------------------

The release run judges what the command checks. The limits of release 2.1
are listed in the README and in ``runs/x4-eco1.rst``: four surviving mutants
in release 2.0's logic, the steady-traffic power of 284.0 mW, and the EVENTS
cases that the bench does not aim at one cycle.
