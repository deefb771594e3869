Resized outline and denser M5 straps
====================================

The second whole sign-off run failed only on the static IR drop, 3.39% on
VDD and 3.16% on VSS, both at a register file of slice 1. The power run's
instance table showed where the current goes:

=========================  ==========
Part                       Power (mW)
=========================  ==========
Register files (24)        265.8
Flip-flops                 24.6
Clock tree buffers         12.6
Other logic                10.6
Hold buffers               3.0
Total                      316.7
=========================  ==========

Each register file takes 8.1 mW from its view's clock-pin energy (1.345 pJ
on each edge of both clock pins) and the 3 mW of the specification's estimate
on top, about 11 mW in all, so the macros draw 84% of the block's current in
281 um2 each. The current trace of the sign-off run showed that every macro
was fed through a single M5 strap of each net, with all of its current
through the V4 cuts onto its M4 pins and the V5 cuts at four M6 crossings.
The M5 pitch was halved to 2.7 um, which puts two or three straps of each net
over every macro. A grid analysis of the routed layout with the new straps, at
the sign-off run's instance powers, gave 2.14% on VDD and 1.83% on VSS.

In the same run the outline was resized. The routed utilization had been
60.4%, because the allowance over the scan netlist (7%) was below what routing
added: 11.5% of cell area for the tree, repair and hold buffers and 2.1% for
taps. With those allowances the die is 158.922 x 254.340 um (1.600 : 1), and
the routed layout measured 58.8% with taps (58.1% without) in the floorplan
check of the routed DEF.

The layout was rebuilt from a clean folder (``make ci-flow``, 442 s) and the
sign-off command was run whole (27 minutes).

=======================  ====================  ====================
Figure                   Second run            This run
=======================  ====================  ====================
Die (um)                 155.682 x 249.210     158.922 x 254.340
Utilization, routed      60.4%                 58.8%
IR drop VDD / VSS        3.39% / 3.16%         2.21% / 2.03%
Power on the workload    316.7 mW              318.4 mW
Setup, func, SS          +27.4 ps              +12.5 ps
Hold, FF                 +5.6 ps               +5.2 ps
Clock window, SS         63.0 ps               98.9 ps
Latest insertion, SS     378.8 ps              391.6 ps
Hold buffers             6.51%                 8.10%
Cells, routed            98,937                102,869
Checks failed            ir                    clocks, record
=======================  ====================  ====================

The IR items passed and failed only because their pending rows were still
listed, which were then removed. The run failed on two other checks:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1590 s
         fail port_skew/func/SS/clk_core: 0.057984 ns (at most 0.0339),
         g_slice[2].u_slice.u_transcoder.tx_data[70]$_SDFF_PP0_/CLK at 0.2951, mean 0.3531;
         74 of 855 port registers over
   FAIL  record       14 of 18 items passed, 0 s
         fail die_area_um2: 40420, recorded as 38798 (within 776)

The record check compares with ``runs/signoff.csv`` and fails on any change of
outline, so it is rerun with ``--record`` once the layout settles. The clock
tree came out far less balanced on the new outline. The tap trees, each built
alone, ended from 293 ps (slice 2's aligner registers, hung on the south
strip's tap) to 392 ps (slice 1's transcoder registers behind their clock
gate), so the window, the insertion delay and the port-register skew all
failed, and hold repair needed 1.6 points more of the cell area. The tree was
reworked next (see the clock tree record).

The router also wrote the trunk at the least width, because the clock trunk's
rule of double width is not in the width table of M6 and M7 (0.032, 0.16,
0.288, 0.416 and 0.544 um). A trial with 0.16 um and double spacing routed
with the rule kept on all but 4 um of the trunk near its pins.
