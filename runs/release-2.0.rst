Release 2.0
===========

Release 2.0 is the four-channel derivative (``dinant_dmp_x4``) at commit
6acdd84. It was built from a clean checkout of that commit into an empty build
folder with ``make x4-signoff``, and then judged in the same checkout with
``signoff run signoff/dinant_dmp_x4.toml -j 8 --release``. The checkout stood
under ``/work`` beside the locked files, with its build folder a link to
``/var/cache``, and the flow ran at 8 threads.

make x4-signoff
---------------

It took 2,709 s and ended with exit 0. The flow with the early sign-off took
500 s, the whole sign-off run gave ``SIGNOFF PASS`` with 30 checks passed,
its record check among them (18 of 18 figures within 2% of
``runs/signoff.csv``), so this clean build gave the layout of the
x4-signoff-2 run. Every own check after it passed: the scan shift, the X
check, the clock check, the cell shares, the SRAM clock report, the timing
model check and the routed floorplan check. The machine's memory in use,
sampled every 5 s, peaked at 31.8 GB.

First release run
-----------------

The first release run took 2,014 s and gave ``SIGNOFF FAIL``: 30 checks
passed, and ``faults`` failed with 3 of its 7 planted faults caught. The other
four fault runs never simulated, because their bench did not compile:

.. code-block:: text

   FAIL  faults       3 of 7 items passed, 99 s
     fail reset_stretch_short: no item of bench:run/test=core_reset went from pass to fail
       (error run: make exited with 2: make: *** [.../verilated.mk:295: Vbench__pch.h.fast.gch] Error 1 ...)

The same error stopped ``counter_read_tear``, ``gmp_byte_from_zero`` and
``store_no_row_bypass``. The machine's disk was then 98% full, with 3.4 GB
free, and each fault run copies the project, so the precompiled header most
likely could not be written; the compile log names no other cause. Older
build folders of this project (59 GB) were removed, which left 66 GB free, and
the release run was made again in the same checkout, with nothing else
changed.

Second release run
------------------

The second release run took 2,063 s of wall time, and the machine's memory in
use peaked at 32.2 GB. Its verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  clocks       16 of 16 items passed, 1938 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 118 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dinant_dmp_x4: 31 passed; not applicable: frozen, antenna, levels

Every other check (size, placement, structure, design, grid, bench, crossings,
coverage, equiv, macros, lvs, parasitics, electrical, slack, corners, rtl,
gatesim, power, ir, routing, drc, mutants, exceptions, constrained, sdc)
passed as in the first run. Each of the seven planted faults failed the bench
run named for it. ``tb/pending`` is empty, so nothing is open. Its figures
equal those of x4-signoff-2: setup +31.0 ps, hold +10.0 ps, 214.0 mW on the
workload, 108,982 synthesized cells and a die of 52,535.7 um2.

The run copies the project for each fault without its built files of over
1 MB, since the project with its build folder is over 3 GB. The release is
commit 6acdd84, and the README names it.
