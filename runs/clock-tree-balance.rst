Balanced clock tree and third whole sign-off run
================================================

The run on the resized outline failed the skew window (98.9 ps against 60 ps
at SS), the insertion delay (391.6 ps against 380 ps), the hold-buffer share
(8.10% against 7%) and sign-off's port-register skew (58.0 ps against
33.9 ps at SS). The tap trees, each built alone, ended from 293 ps (slice 2's
aligner registers on the south strip's tap) to 392 ps (slice 1's transcoder
registers behind their clock gate). The early registers then needed hold
buffers wherever they launched towards late ones.

Four changes were made to the clock tree, one after another, each judged on
the flow's final report before the next:

* The trunk splits once, halfway along the route from the pin to the farthest
  tap, and drives every tap along a north-south spine with repeaters up to
  160 um apart. The farthest tap is three buffers from the pin.
* The trunk's rule is 0.16 um wide with double spacing. The old rule of double
  width (0.064 um) is not in the width table of M6 and M7, and the router had
  drawn the trunk at the least width.
* A balancing step after the SRAMs are hung on the register tree measures every
  sink, moves late clock gates and SRAM clock buffers to earlier nets of their
  own gating domain, and puts delay buffers in front of early branches, into a
  window of 36 ps on the placement estimate.
* Hold repair after the tree may use the kit's hold buffers
  (``HB1xp67_ASAP7_75t_L`` to ``HB4xp67_ASAP7_75t_L``), which the platform's
  bar on weak cells had excluded. Each gives about twice the delay of a
  ``BUFx2`` for less area.

With the first three the window fell to 49.5 ps, but ``tx_data`` outputs of
slice 1 missed setup by 13.2 ps. The inverter after each output register
feeds both the output buffer and the checker, and hold repair towards the
checker had put six buffers, about 150 ps at SS, in front of that shared
inverter. Each output buffer now gets a copy of the inverter of its own
(390 outputs), and the port paths met with +0.9 ps. A trial with a hold margin
of 3 ps in place of 5 ps saved only 0.2 points of hold buffers and was not
kept. The hold buffers then fell from 7.45% to 5.77% of cell area with the
kit's hold buffers freed.

The first whole sign-off run of that layout stopped on two faults of the new
steps:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 29 s
         error run: yosys exited with 1: ... ERROR: Cannot add cell `\port_drive_0'
         because a signal with the same name was already created ...
   FAIL  parasitics   0 of 3 items passed, 296 s
         fail SS: 381 of 101673 loaded nets have no or partial parasitics
         (unrouted or open?): port_drive_0, port_drive_1, ...
   FAIL  electrical   11 of 13 items passed, 296 s
         fail slew/func/SS: 2 pins over; worst
         g_slice[1].u_slice.u_demapper.wr_word_a[0]$_SDFF_PP0_/SE 0.3234 ns (at most 0.32)

The inverter copies had the names of their own nets, which a Verilog netlist
cannot hold, so the netlist did not read in the equivalence, gate-level, power
and IR checks. The copies were renamed. With that and a slew margin of 10% at
global route, the next partial run (parasitics, electrical, slack and equiv)
failed on one scan input:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 275 s
         fail slew/func/SS: 1 pins over; worst
         g_slice[1].u_slice.u_transcoder.tx_data[49]$_SDFF_PP0_/SI 0.3495 ns (at most 0.32)

Chain 17 starts at that flip-flop, at the east end of band 1, 255 um from its
``BUFx2`` input buffer at the south edge. Functional mode holds ``scan_in`` and
``scan_en`` constant, and a constant net has no slew, so no repair had seen
these nets. The post-tree step now reads the shift constraints, frees
``scan_en`` and repairs slew with the 10% margin (22 nets, 27 buffers) before
the functional repair. The partial run then passed, and the whole run below
was made on that layout (commit dc07b12, ``make final`` after a clean
``make ci-flow``, 8 threads).

=============================  ====================  ====================
Figure                         Resized outline       This run
=============================  ====================  ====================
Setup, func, SS                +12.5 ps              +19.1 ps
Hold, FF, worse mode           +5.2 ps               +5.8 ps (shift)
Hold, func, FF                 n/a                   +8.9 ps
Port-register skew, SS         58.0 ps (limit 33.9)  16.8 ps
Clock window, SS / FF          98.9 / 65.8 ps        44.1 / 54.9 ps
Latest insertion, SS           391.6 ps              338.4 ps
Hold buffers                   8.10%                 5.71%
SLVT cells                     2.36%                 2.57%
Cells, routed                  102,869               100,007
Utilization, routed            58.8%                 57.9%
Power on the workload          318.4 mW              317.1 mW
IR drop VDD / VSS              2.21% / 2.03%         2.21% / 2.03%
Checks failed                  clocks, record        none
=============================  ====================  ====================

The run passed every check that applies (lines from its log and timing
reports):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 290 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  clocks       16 of 16 items passed, 1535 s
   PASS  sdc          21 of 21 items passed, 1536 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dinant_dmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   func SS setup   g_slice[1].u_slice.u_transcoder.tx_data[9]$_SDFF_PP0_
                   to g_slice[1].u_slice.u_checker.chunk_bytes[74]$_SDFF_PP0_   0.0191 slack (MET)
   shift FF hold   scan_in[22] (input port clocked by clk_core)
                   to g_slice[2].u_slice.u_demapper.in_data[115]$_DFF_P_   0.0058 slack (MET)
   func FF hold    g_slice[1].u_slice.u_demapper.wraps_next[14]$_DFFE_PP_
                   to g_slice[1].u_slice.u_demapper.threshold_next[125]$_DFFE_PP_  0.0089 slack (MET)

The record was written with ``--record``. The window, insertion, cell shares and the SRAM clock report are
the project's own checks (``make layout-checks``) on sign-off's parasitics,
and the utilization is the floorplan check of the routed DEF. The global
router ended with 48 gcell edges over their adjusted capacity, each with free
tracks, and detailed routing with no violation.

The SRAM clock pins arrive from 2.4 ps behind to 26.8 ps ahead of the mean of
the registers that write them at SS, not 20 to 30 ps ahead as planned. The
balancing step aims each SRAM 25 ps ahead of its writers but keeps it inside
the 36 ps window, and most writers sit near the middle of the window. A trial
that let an SRAM stand up to 10 ps before the window was not kept: the leads
moved only to -4.5 to 27.1 ps, the window grew to 57.2 ps at SS, and hold at
FF failed by 2.7 ps on seven framer inputs (``rx_cm[36]`` to
``g_slice[2].u_slice.u_demapper.in_cm[8]``), although hold buffers fell to
5.13%. Hold between every SRAM and its registers is closed, at 9.8 ps worst,
so the shortfall costs no margin that the specification asks for.
