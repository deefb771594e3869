Four-channel sign-off with the matched trunk
============================================

The second whole sign-off of the four-channel derivative (x4-signoff-2) was
made from a clean checkout of commit 24dfdd0 into an empty build folder by
``make x4-signoff SIGNOFF_RECORD=--record`` at ``-j 8``, with nothing else on
the machine. Its layout is the x4-tree-4 layout of ``x4-tree-balance.rst``:
the clean build gave the same routed DEF and netlist, byte for byte, as the
build in which the tree was developed. The later commits up to the release
change no layout (the balancing step's table checks and the documents), which
the release run confirms by its record check.

The run took 50 min 44 s, of which the flow with the early sign-off took
507 s. The machine's memory in use, sampled every 5 s, peaked at 33.2 GB.

Verdict
-------

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 2114 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dinant_dmp_x4: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks that ``make x4-signoff`` runs after it all passed:
the scan shift through all 32 chains, the X check, the clock check, the cell
shares, the SRAM clock report, the timing model check and the routed
floorplan check. The figures below were written to ``runs/signoff.csv`` under
``dinant_dmp_x4``.

Figures
-------

=====================================  ======================  ===================
Figure                                 Target                  x4-signoff-2
=====================================  ======================  ===================
Setup, SS, both modes                  0 or more               +31.0 ps
Hold, FF, both modes                   0 or more               +10.0 ps
Port-register skew (sign-off)          33.9 ps (aim 20)        14.3 ps
Window, flip-flops and 64 SRAM pins    60 ps (aim 36)          29.9 ps at SS,
                                                               21.6 ps at FF
Insertion, latest sink                 380 ps (aim 360)        334.5 ps at SS
Mean clock arrival                                             320.2 ps SS,
                                                               258.5 TT, 226.3 FF
SRAM clock report                      leads -15 to +30 ps,    leads -4.4 to
                                       hold closed             +18.5 ps, worst
                                                               hold 10.8 ps
Hold buffers                           under 7% of cell area   3.67%
SLVT                                   at most 25% of cells    3.85%
Cells                                  at most 164,000         108,982
                                                               synthesized,
                                                               128,259 routed
Routed utilisation                     58%                     58.1%
Aspect ratio                           1.6 : 1                 1.601 : 1
Die area                               52,534.7 to 52,536.7    52,535.7 um2
Power on the workload                  230 mW                  214.0 mW
Static IR drop                         3% per rail             1.37% VDD,
                                                               1.23% VSS
Output rate per channel                1.5625 G blocks/s       2.7556 G blocks/s
                                                               on each of the
                                                               four channels
Bench on the RTL and netlists          pass                    pass
Router violations, DRC, LVS            clean                   0, pass, pass
=====================================  ======================  ===================

The worst setup path at SS runs in slice 3's register node, from the event
register ``event_flag_err`` to the counter bit ``g_counter[5].low[30]``
(+31.0 ps). The worst hold path at FF, the same in both modes, runs inside
slice 0's fill delay line, ``history[16][10]`` to ``history[16][5]``
(+10.0 ps). The worst shift-mode setup path starts at ``rst_core_n``
(+609.4 ps).

Power by part: macros 144.2 mW, flip-flops 32.4 mW, clock tree 21.9 mW
(19.9 mW in x4-signoff, now all SLVT), logic 15.5 mW, and 6.3 mW of it
leakage. The goal is judged on the whole workload run, about half of which
carries traffic. The steady-traffic probe (``signoff/steady_power_x4.toml``)
was not run on this layout; on the x4-signoff layout it gave 281.8 mW, above
the 230 mW of the goal. The IR drop rose from 1.02% and 1.09% with the power
and the new clock cells, and stays within the 1.5% that the integration notes
give the block.

Notes of the run: the DRC deck ran on 111 of the die's 551 windows, and
108,515 markers lie in 14 rules that stock blocks break too. The RTL
comparison rests 181 of 83,238 compare points (CRC registers) on 20,000
random cycles, while the equivalence check proved the final netlist in full.
The mutants caught are 93.3% over all modules and 85.0% in control logic.

The layout picture is ``runs/x4_routed.png`` and the SRAM clock report
``runs/x4_clock_report.txt``, both of this layout.
