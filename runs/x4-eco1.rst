Sticky events ECO (release 2.1)
===============================

Release 2.1 adds the EVENTS register to every channel of the four-channel
derivative and moves ID to 0x444D_5002, as an all-layer ECO on release 2.0's
routed database. The layout has no spare cells, so every new cell is placed in
free sites between the start cells and every layer may carry new wires. The
RTL, model, bench and reset-check changes are patches in ``eco/eco1/`` that
``make VARIANT=x4_eco1 sources`` applies to a copy in
``build/x4_eco1/source``. Release 2.0 itself is unchanged: ``make
x4-eco1-ci-flow`` rebuilds it first and compares its routed DEF and netlist
with the checksums in ``eco/eco1/release20.md5`` (17b2de00... and
9d7b3a74...), and the ECO starts from its routed database before fill.

The ECO stage (``make VARIANT=x4_eco1 eco``) reads that database, adds the
cells of the layout patch (``eco/eco1/layout_patch.v``, synthesized one module
at a time), connects them to the start registers by name, places, stitches and
routes them, checks hold on every changed flip-flop pin, and puts the fill
back. The flow's own final stage then writes the GDS, DEF and netlist.

Estimate and cells added
------------------------

The estimate was made before the patch and raised by the review (DR-62) to
219 cells. The ECO added 256, 1.17 times the estimate, against sign-off's
bound of 328:

==================================  ========  =====  =========================
Part                                Estimate  Added  Cells
==================================  ========  =====  =========================
EVENTS flip-flops                   32        32     SDFHx1
Set, clear and reset logic, offset  136       171    32 OA331, 32 AO21 (SLVT),
decode, read path                                    79 inverters, 28 AND, NOR
                                                     and OR gates
ID bits 1:0                         11        9      decode and one gate a bit
Buffers on start and patch nets     40        34     BUFx4
Hold buffers                                  10     HB1xp67
Total                               219       256
==================================  ========  =====  =========================

Most of the excess is inverters. Every register of the layout has only an
inverted output, so the patch reads the inverse of ``tx_event``, the request
and the events and inverts where its gates need the true value.

Placement, chains and nets
--------------------------

Each EVENTS flip-flop stands on its ``tx_event`` flip-flop and takes that
flip-flop's clock leaf and scan enable, found by query. The gate that joins a
read-data bit stands on that bit's flip-flop, in SLVT, and the set gate on its
new flip-flop. The other cells stand at the centre of their pins. Legalization
moved the new cells alone, up to 4.9 um, and no start cell. The picture marks
the EVENTS flip-flops red, the hold buffers cyan and the other new cells
yellow: the set logic lies along each band beside the ``tx_event``
flip-flops, and the decode and read gates in the register node at the west
end of each band.

.. image:: x4_eco1_cells.png
   :width: 320
   :alt: Routed four-channel layout with the ECO's new cells marked

Each new flip-flop follows its ``tx_event`` flip-flop in that flip-flop's
chain, which puts eight flip-flops into chain 17, five into chain 10, four
into chains 24 and 25, three into 7 and 9 and one into 1, 2, 3, 4 and 6. The
32 chains stay, the longest has 843 flip-flops, and the scan shift check
shifts all 32 end to end on the ECO's netlist.

The stage routed 472 nets, 65 of them anew (nets that lost a pin: the old D
inputs of the 32 read-data bits and two ID bits, and the scan inputs of the
flip-flops that now follow a new one). The other start nets kept their wires,
which the router extended to the new pins. Sign-off's frozen check counts 523
nets with other wires, because the router also moved some neighbours'
segments. Router violations: 0.

Attempts
--------

Five layouts were built and read before the one signed off, each from the
same start at 8 threads. Sign-off figures are from ``signoff run
signoff/dinant_dmp_x4_eco1.toml -j 8 --only parasitics,slack,...`` runs with
their own ``--out``, own figures from the layout tool's extraction in the final
stage's report, which reads a few ps below sign-off's:

=============================  ==========  =======  =========================
Layout                         Setup SS    Hold FF  Cause found, and the fix
                               (ps)        (ps)     in the next layout
=============================  ==========  =======  =========================
Centre placement, one chain    -162.1      +6.4     the core reset's inverted
a slice, every touched net     (own)       (own)    output took 8 loads
routed anew                                         across the slice, and the
                                                    new flip-flops stood 40 to
                                                    60 um from their leaf
                                                    (window 52.0 ps own)
Flip-flops on their event      -127.8      +8.1     the read gates stood
flip-flops, reset buffered     (own)       (own)    midway, so the old D nets
                                                    grew a long wire
Read gates on their flip-flop  +30.5       +6.6     new scan hops at +6.6 ps.
in SLVT, each flip-flop after                       With the hold step hold
its event flip-flop                                 was +9.4 ps, but a set
                                                    gate drove a long wire
                                                    (slew 0.321 ns, limit
                                                    0.32)
Set gates on their flip-flops  -54.9       +10.0    the write data's inverted
                               (own)       (own)    outputs now drove set
                                                    gates up to 185 um away
                                                    (slew up to 0.44 ns)
Start nets read far away       +25.2       +9.9     signed off
buffered, far-driving patch
gates strengthened
=============================  ==========  =======  =========================

A variant that also buffered every start net on a path under 60 ps of setup
slack added 44 buffers for 3.8 ps of own setup and was not kept. The failing
paths were the read-data bits of each slice (``rst_local``, ``req_write`` and
``req_addr`` to ``rsp_rdata_south``), which release 2.0 held at +20 to +50 ps,
and the scan hops from a new flip-flop into the next one in its chain, which
the hold step buffers below +10 ps (ten pins, the worst at +1.2 ps before).

Sign-off
--------

A clean checkout of commit ed18dab with an empty build folder ran ``make
x4-eco1-signoff SIGNOFF_RECORD=--record`` in 3,567 s, with exit 0. It rebuilt
release 2.0 (routed DEF and netlist equal to the committed checksums),
applied the patches and the ECO, and gave a layout byte for byte equal to the
one built while the ECO was developed (DEF c9292728..., netlist 885333fa...).
The sign-off command gave ``SIGNOFF PASS`` with 30 checks passed, and each own
check passed after it. CI ran beside it for part of the time, and the
machine's memory in use peaked at 37.1 GB.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 539 s
   PASS  slack        36 of 36 items passed, 674 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  rtl          7 of 7 items passed, 1047 s
   PASS  mutants      2 of 2 items passed, 1927 s
   PASS  clocks       16 of 16 items passed, 2605 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS dinant_dmp_x4_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found 0 changes of pins, pin order, outline and placement
against release 2.0's routed database, with 256 cells added, 0 removed, 0
resized and 0 moved, and 548 nets with other wires.

====================================  ==================  ===================
Figure (SS unless named)              Release 2.0         Release 2.1
====================================  ==================  ===================
Setup, both modes                     +31.0 ps            +25.2 ps
Hold at FF, both modes                +10.0 ps            +9.9 ps
Port-register skew                    14.3 ps             16.7 ps
Clock window, SS / FF (own)           29.9 / 21.6 ps      32.8 / 22.9 ps
Insertion, latest sink (own)          334.5 ps            337.6 ps
SRAM clock leads, SRAM hold (own)     -4.4 to +18.5 ps,   -4.2 to +18.7 ps,
                                      10.8 ps             11.2 ps
Cells, synthesized / routed           108,982 / 128,259   108,826 / 128,515
Hold buffers, SLVT cells (own)        3.67%, 3.85%        3.66%, 3.86%
Power on the workload                 214.0 mW            212.7 mW
Power over the steady traffic         281.8 mW (first     284.0 mW
                                      x4 layout)
IR drop VDD / VSS                     1.37% / 1.23%       1.37% / 1.23%
Router violations, DRC, LVS           0, pass, pass       0, pass, pass
====================================  ==================  ===================

The goals were met: at most 328 cells added, none moved or removed, setup
at least +20 ps, hold at FF at least +5 ps in both modes, port skew at most
20 ps. The own clock check gave a window within 36 ps at SS and FF and an
insertion within 380 ps.

Worst paths after the ECO: setup at SS runs from slice 2's ``req_write`` to
``rsp_rdata_south[7]`` through the new read gate (+25.2 ps). Hold at FF, the
same in both modes, is release 2.0's path inside slice 0's fill delay line,
``history[16][10]`` to ``history[16][5]`` (+9.9 ps), and at SS the
demapper's ``prefix_mask[9]`` to ``shift_value`` (+25.8 ps). Shift-mode setup
starts at ``rst_core_n`` (+609.4 ps). Before the ECO the worst setup path ran
from slice 3's ``event_flag_err`` to ``g_counter[5].low[30]`` (+31.0 ps).

Checks on the ECO netlist: the equivalence checker proved it equal to the
patched RTL (exit 0, 18 s), and the same job with release 2.0's RTL as the
reference did not pass (exit 2, no proof, after 648 s). The scan shift check
shifted all 32 chains end to end with their new lengths and parities. The
reset check ran on the patched RTL's synthesized netlist in the sign-off
target, and on the ECO's final netlist by hand, and passed both times. The
timing models passed the model check against the netlist at SS and FF. The
steady-traffic probe (``signoff/steady_power_x4_eco1.toml``) was run on the
same layout in the development build.

What failed or went unchecked
-----------------------------

* The bench's first EVENTS checks were rejected by sign-off's design check:
  they reached inside the design (a checker bound to the register node) and
  made 15 runs against the allowed 12. They now use the ports alone and run
  inside three of the twelve entries. Two faults (clear over set, a read one
  cycle late) are caught there by aiming accesses at the node's cycle, which
  the bench measures at the ports for its fixed clock phases.
* The mutants drawn over the patched RTL left four survivors, all in release
  2.0's logic (No. 8 and 27 of all modules, No. 92 and 111 of control logic),
  while the one mutant drawn in the EVENTS logic was caught. They got no
  better test in this release and stay listed.
* A core reset in the same cycle as an event is checked by the reads after
  it but is not aimed at one cycle, and the aimed accesses use the GMP bit on
  channels 0 and 3 only.
* Power over the steady traffic is 284.0 mW, above the 230 mW goal, which is
  judged on the whole workload.
