Four-channel sign-off
=====================

The four-channel derivative (``dinant_dmp_x4``) builds the same RTL with
``DINANT_DMP_CHANNELS`` = 4, on its own outline, and was closed with the
shared flow scripts and the four-channel settings of ``flow/config_x4.mk``.
This record covers the trial layouts that set the outline and the tree, and
the whole sign-off run of the final layout (x4-signoff), which was made from a
clean checkout of commit 54adf3a with an empty build folder by
``make x4-signoff SIGNOFF_RECORD=--record`` and recorded in
``runs/signoff.csv`` under ``dinant_dmp_x4``.

Netlist and outline
-------------------

Synthesis gave 109,014 cells (16,347.9 um2 of cells and 25,979 flip-flops)
and 32 macros. The first trial layout, on the outline from the
specification's formula (182.520 x 292.140 um), routed with 57.1% of its core
in cells and macros, because the scan netlist grew 11.3% and not 13.7%. The
outline was sized again from that layout at 58%:

============  =====================  =====================
Item          First trial            Fixed
============  =====================  =====================
Die           182.520 x 292.140 um   181.170 x 289.980 um
Core          178.200 x 287.820 um   176.850 x 285.660 um
Die area      53,321.4 um2           52,535.7 um2
Routed        57.1% (flow report)    58.3% (floorplan check)
============  =====================  =====================

Four bands of 254 rows (68.58 um) lie above a 42-row strip, and the macro row
of each band starts at x = 55.19 um. The floorplan check of the routed layout
passes (pin sides and order, 32 macros, bank pairs, chains of 835 or 836
flip-flops, layers).

Clock tree
----------

The trunk has six buffers: one beside the pin, the split at (90.6, 219.3) um
just north of band 1's macro row, and one tap for each band. No leg is longer
than 200 um, so no repeater is needed, and the strip, which placement leaves
without core registers, has no tap. The estimate made before the tree was
built gave about 357 ps of insertion (the specification's Four-channel
derivative section).

The first tree, balanced to the three-channel window of 36 ps on the placed
estimate, came out at 62.8 ps at SS and 63.3 ps at FF with sign-off's
extraction. The spread is between the bands: the estimate saw band 0, next to
the pin, and band 3, at the far end of the trunk, within the window, while
the extraction put band 0's registers about 33 ps earlier than band 3's on
average at SS. The trunk taps themselves agree with the extraction within
10 ps, so the difference lies in the leaf trees' estimate. Three settings were
tried on the same placement, each judged with sign-off's parasitics (``signoff
run --only parasitics,slack``) and the project's clock check:

==================================  =========  ========  ========  =========  ===========
Tree setting                        Setup SS   Hold FF   Window    Window     Port skew
                                    (ps)       (ps)      SS (ps)   FF (ps)    FF (ps)
==================================  =========  ========  ========  =========  ===========
Window 36 ps                        +31.7      +7.4      62.8      63.3       34.0
Window 24 ps                        +26.5      +7.8      55.9      60.3       36.5
Window 16 ps (kept)                 +26.9      +5.4      55.0      59.3       36.9
Window 16 ps, port registers moved  +26.8      +6.0      58.9      66.7       37.6
==================================  =========  ========  ========  =========  ===========

Port skew is the largest distance of a port register's clock arrival from the
mean arrival of all registers, against sign-off's bound of 33.9 ps (5% of the
period). The first figure is sign-off's own. The others were computed from
the clock check's arrivals in the same way, which gave sign-off's 34.0 ps
exactly on the first layout. The worst port register is in every case an
event output register of slice 0 (``tx_event[5]``), on band 0's ungated tree.
The last try moved each port register to the latest leaf of its own gating
domain within 20 um that the estimate put no later than 10 ps after the mean.
It moved 184 of 1,140 registers, made the window wider and left
``tx_event[5]`` where it was, so it was not kept.

Sign-off
--------

The run took 43 minutes on 8 cores (``-j 8``), with nothing beside it (CI ended
as it began), and used at most
33.5 GB of the machine's memory (sampled every 5 s). It gave ``SIGNOFF FAIL``
with 28 checks passed and one failed, ``clocks``, on two items of port-register
skew:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 2582 s
     fail port_skew/func/TT/clk_core: 0.034311 ns (at most 0.0339),
       g_slice[0].u_slice.u_regs.tx_event[5]$_SDFF_PP0_/CLK at 0.2222, mean 0.2565; 1 of 1140 port registers over
     fail port_skew/func/FF/clk_core: 0.036916 ns (at most 0.0339),
       g_slice[0].u_slice.u_regs.tx_event[5]$_SDFF_PP0_/CLK at 0.1791, mean 0.216; 1 of 1140 port registers over
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL dinant_dmp_x4 (not signed off): 28 passed; failed: clocks

Both items are listed in ``tb/pending`` with their figures, so later runs give
``SIGNOFF OPEN``. The layout is therefore not signed off, and release 2.0 was
not made. The other figures of the run and of the own checks that
``make x4-signoff`` ran after it (all passed):

==================================  ====================  ==========================
Figure                              Target                x4-signoff
==================================  ====================  ==========================
Setup, SS                           0 or more             +26.9 ps
Hold, FF                            0 or more             +5.4 ps
Port-register skew                  33.9 ps               36.9 ps at FF, 34.3 at TT
                                                          (one register), miss
Window, flip-flops and 64 SRAM      under 60 ps           55.0 ps at SS, 59.3 ps at FF
clock pins
Insertion                           at most 380 ps        353.3 ps at SS
SRAM clock report                   leads -15 to +30 ps,  leads -12.1 to +22.0 ps,
                                    hold closed           worst SRAM hold 9.5 ps
Hold buffers                        under 7% of cells     3.49% (9,755 of 697.1 um2)
SLVT                                at most 25%           3.21% (4,165 of 129,809)
Power on the workload               at most 230 mW        211.9 mW (macros 144.2)
Static IR drop                      3% per rail           1.02% VDD, 1.09% VSS
Die area                            52,535 to 52,536 um2  52,535.7 um2
Cells                               at most 164,000       108,982 synthesized,
                                                          129,809 routed
Bench, 12 runs, RTL and netlists    pass                  pass, 2.7556 G blocks/s
                                                          on each channel
DRC, LVS, routing                   clean                 pass, 0 router violations
Scan shift, X check, floorplan      pass                  pass
check, timing model check
==================================  ====================  ==========================

Power by part: macros 144.2 mW, flip-flops 32.3, tree 19.7, clock gates 0.3,
hold buffers 1.9 and logic 13.6 mW. Each bank's write clock pulses in 21.0%
to 21.1% of the workload's cycles and its read clock in 12.8% to 13.5%. The
whole workload run, about half of which carries traffic, is what the 230 mW
goal is judged on. Over the steady traffic alone the steady-traffic probe
(``signoff/steady_power_x4.toml``, run after the sign-off on the same build)
gives 281.8 mW, above the 230 mW of the goal, as 211.4 mW was above 200 mW
for three channels.

The cause of the miss is the band-to-band spread described above: band 0's
ungated tree, which holds slice 0's event output registers, arrives early at
TT and FF against the mean of all registers, and the placed estimate that the
balancing step uses does not show it. Untried: balancing on extracted wires
after routing, or moving the single register to a later leaf as a routed
change.

The layout picture is ``runs/x4_routed.png`` and the SRAM clock report
``runs/x4_clock_report.txt``.

Hold buffers on the worst path of release 1.1
---------------------------------------------

The worst functional setup path of release 1.1 (+18.9 ps) runs inside slice 0
from the transcoder's ``tx_data[29]`` to the checker's ``chunk_bytes[70]`` and
carries three cells that hold repair added (``hold16529``, ``hold15834`` and
``hold15835``, buffers of 89.7 ps at SS in all). They serve shorter paths that
share the nets: ``tx_data[82]`` to ``chunk_bytes[70]`` through two gates and
``tx_data[29]`` to ``chunk_bytes[19]``, ``[27]``, ``[83]`` and ``[91]``. On
release 1.1's sign-off parasitics (an sta session a corner):

==============================  ==========  ==========
Figure                          FF          SS
==============================  ==========  ==========
Launch clock, early / late      170.2 /     267.9 /
(``tx_data[29]``)               195.9 ps    310.2 ps
Capture clock, early / late     195.7 /     286.6 /
(``chunk_bytes[70]``)           226.0 ps    332.3 ps
Capture later than launch,      26.8 ps     19.7 ps
without derates
Hold required, path             61.3 ps
Short paths' hold slack, with   +40.5 and
and without the cells           +42.8 ps,
                                +14.9 and
                                +16.5 ps
==============================  ==========  ==========

The cause is in the tree. The launch register is on band 0's ungated tree,
behind two balancing delay buffers in front of band 0's tap, and the capture
register is in slice 0's gated tree, which the balancing step had hung on
band 1's tap behind the slice's clock gate. The two branches part at the
split. The gate's own delay (21 ps at FF) and 4.6 ps more on band 1's leg put
the capture clock 26.8 ps after the launch clock at FF, and the 5% derates on
about 140 ps of unshared clock on each side add 21 ps, so 48.4 ps of the
61.3 ps that the data must take is skew, against a shortest path of about
76 ps. The gated tree is built from SLVT buffers and the ungated tree from
LVT ones, so the gate's delay shows less at SS (12 ps of the gated tree's
delay is made up there) than at FF, where hold is judged, while the balancing
step measures at SS only. With the extracted wires the short paths pass
without the cells by 14.9 and 16.5 ps, so the cells were needed only on the
repair's own estimate after the tree and at global route, which was not
reproduced here.

In the four-channel layout the worst setup path (slice 0's ``event_overflow`` to the counter register ``g_counter[12].low[30]``, +26.9 ps, both on band 0's ungated tree) carries no
hold cell. The transcoder-to-checker paths of the four-channel layout were not traced for hold cells, so whether the cause is gone from that tree is not shown. The balancing step still measures at SS only.
