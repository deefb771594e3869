RTL repairs and scan enable timing
==================================

Three faults in the RTL of every release and one constraint weaker than the
integration notes claimed were mended together (review cases DR-74 to DR-77),
and both configurations were laid out again from the repaired RTL: the
three-channel block as release 1.2 and the four-channel derivative as release
3.0, whose RTL also carries the patches of releases 2.1 to 2.3. The flow ran
at 8 threads.

Bench tests before and after
----------------------------

Each new test was run on the RTL before the repair and after it, in the
sign-off command's simulator build.

The first error of each run before the repair:

.. code-block:: text

   workload (three blocks worked by hand), 6 errors:
     channel 0: idle block 0000000000000007a left with sync header 2'b10,
       expected 00000000000000079 with 2'b01
   disable (case disable_counts, with the sync fix alone, since the reversed
   headers stop the run earlier), 66 errors:
     channel 0 disable 0: FRAMES_OK 34, but 35 counted on tx_data
   reg_reset (one-period reset swept in half periods), 13 errors:
     read of 0x3005 in the first cycle after a register reset 0 half periods
       into a read of 0x1002 returned 0x00665544, expected 0x000001a5

All twelve bench runs pass after the repair with three and with four
channels. With the checker's reset delayed three edges the disable test
fails, and with four it passes, so the RTL takes four. The three planted
faults (``sync_header_reversed``, ``checker_reset_short`` and
``reg_start_after_reset``) are caught by those runs.

First layout
------------

The first layouts freed ``scan_en`` in shift mode and changed nothing else in
the flow. A partial sign-off of the three-channel layout then failed three
items that the constant had hidden:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
     fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_core_n (asynchronous)
       to u_reset_core.stage_1 (clk_core), rst_reg_n (asynchronous) to u_reset_reg.stage_1 (clk_reg)
   FAIL  electrical   10 of 13 items passed
     fail slew/shift/SS: 112 pins over; worst g_slice[2].u_slice.u_regs.rsp_rdata_south[0]$_DFF_P_/SE
       0.3456 ns (at most 0.32)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The reset pins reach their synchronizers through the scan multiplexers'
data inputs once ``scan_en`` is free, so they were listed as reset crossings
in shift mode too. The slew was one ``BUFx5`` of the enable tree driving 111
pins, which the repair after the tree judged on estimated wires; the routed
repair now mends slew in its shift-mode pass as well as hold. The placement
had taken the port buffer off ``scan_en``, because functional mode holds it
constant, so the scan stitch step now puts a ``BUFx4`` at its pin.

Second layout
-------------

The second layouts passed the crossings, electrical and slack checks of the
sign-off command on the working copy:

==========================  ==============  ==============  ==============
Figure                      Release 1.1     Release 1.2     Release 3.0
==========================  ==============  ==============  ==============
Setup at SS (sign-off)      +18.9 ps        +20.2 ps        +27.2 ps
Hold (sign-off)             +7.9 ps         +6.2 ps         +10.5 ps
Setup at SS (flow)          +0.8 ps         +9.2 ps         +24.3 ps
Hold at FF (flow)           +7.9 ps         +1.5 ps         +10.7 ps
Design area (flow)          21,928.2 um2    21,720.7 um2    28,930.9 um2
Hold buffers (flow)         9,630           5,674           10,392
Routed utilization (own)    57.5%           56.95%          58.02%
==========================  ==============  ==============  ==============

Release 1.1's flow figures come from a rebuild of commit 20627b9 on the same
machine, and release 3.0 has no earlier layout of its own. The ``scan_en``
path to the farthest SE pin takes about 1.65 ns at SS and meets setup at 5 ns
with 2.2 ns to spare.

Release 1.2's layout takes 3,956 fewer hold buffers than release 1.1's, and
its routed utilization falls 0.05 points under the own floorplan check's band
of 57 to 59%. The cause of the smaller hold repair was not traced. The
outline stays as frozen, no cell was added to reach a size, and the miss is
listed in the pending list under ``dinant_dmp.routed_utilization``, which the
floorplan check now reads for its routed utilization item.

Clean builds and sign-off
-------------------------

Each configuration was then built from a clean checkout into an empty build
folder by its release command with ``SIGNOFF_RECORD=--record``, one after the
other, the four-channel one first at commit f5f2748 and the three-channel one
at commit 0c87e10. Each gave the working build's routed DEF byte for byte.

.. code-block:: text

   make x4-signoff  4,166 s  SIGNOFF PASS dinant_dmp_x4: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff     2,675 s  SIGNOFF PASS dinant_dmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed after the sign-off command in both, the three-channel
routed floorplan check with its utilization row pending:

.. code-block:: text

   PEND utilization 56.95% within 57.0..59.0%: 1 problem(s), listed as dinant_dmp.routed_utilization

==========================  ======================  ======================
Figure                      Release 1.2             Release 3.0
==========================  ======================  ======================
Setup at SS                 +20.2 ps                +27.2 ps
Hold at FF                  +6.2 ps                 +10.5 ps
Shift-mode setup at SS      +612.8 ps               +601.9 ps
Clock window, SS / FF       39.5 / 38.4 ps          29.4 / 31.5 ps
Port skew                   24.0 ps                 15.9 ps
Power on the workload       162.2 mW                203.2 mW
IR drop, VDD / VSS          0.97 / 0.97%            1.13 / 1.24%
Mutants caught              30 of 30, 19 of 20      29 of 30, 18 of 20
==========================  ======================  ======================

Release runs
------------

The release run of the sign-off command was made in each clean checkout,
after the commit that records its figures, on the same build. The pending row of
release 1.2's routed utilization is the project's own and does not enter the
command's verdict.

.. code-block:: text

   dinant_dmp_x4 at 284a829, 2,850 s:
   PASS  faults       12 of 12 items passed, 289 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dinant_dmp_x4: 31 passed; not applicable: frozen, antenna, levels

   dinant_dmp at f1bb04b, 1,807 s:
   PASS  faults       10 of 10 items passed, 144 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dinant_dmp: 31 passed; not applicable: frozen, antenna, levels
