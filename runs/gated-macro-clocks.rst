Gated macro clocks
==================

Release 1.0 drew 316.8 mW at SS on the workload, and the 24 register-file
macros took 265.8 mW of it. Their view charges 1.345 pJ on each edge of both
clock pins, and both pins ran on the free-running core clock, although a bank
is written in 23.6% and read in 13.6% of the cycles. Each bank now has a write
gate and a read gate in front of its macros' clock pins, and the layout was
closed again and signed off with them. The layout comes from the flow of
commit 56a33bb at 8 threads. The whole sign-off run was made with
``--record`` (``runs/signoff.csv``).

Changes
-------

* RTL (commit c97ea47): the write gate of a bank is enabled by its write
  enable, which is exactly ``wen_in``. The read gate is enabled by the
  aligner's read decision for the bank, taken ahead of the row-conflict
  compare, so it is a superset of ``ren_in`` that keeps the compare off the
  gate's enable path. An assertion at every data-path edge stops a simulation
  in which a macro is written or read while its gate's enable is low. A
  release fault that opens the read gate only for block reads made the bench
  fail in every run on that assertion:

  .. code-block:: text

     [771000] %Error: elastic_store.v:99: Assertion failed in
     dinant_dmp_tb.dut.g_slice[1].u_slice.u_store.g_bank[0]: 'assert' failed.

* Clock tree: the gates sit between the clock pins that they drive, stay out
  of the tree builder's gated trees, and are ``ICGx5_ASAP7_75t_L``. The
  balancing step moves them like other gates, aims the SRAM pins 8 ps ahead of
  their registers, and sets its window from the flip-flops alone. The per-macro
  SRAM clock buffers of release 1.0 are gone.
* Framer inputs: the constraints are read again after a first global route,
  and again on the extracted wires before the routed repair, so that the port
  budgets' reference register is picked on the estimate that each repair uses.

The bench passed its 12 runs on the RTL, and coverage and mutants passed in
the whole run. The mutant draw changed with the RTL text. Its one survivor,
No. 91 (``write_b`` of slice 2's store stuck at 1), is release 1.0's No. 92
under a new number: the word after the one being filled is written with an
empty mask, which no port shows, and the write gate of that bank now also
opens in those cycles, which only the power shows.

Failures on the way
-------------------

The first layout gated the macros with ``ICGx2_ASAP7_75t_L`` cells on the
ungated clock. It passed setup (+20.7 ps) and hold (+5.9 ps) and drew
163.9 mW, but the clock report failed 31 leads at FF, up to 44.9 ps against
the specification's 30 ps, and the window at FF was 62.8 ps. The gate drives
the two macros' clock pins, about 50 fF, and its delay was 136.1 ps at SS and
63.1 ps at FF, so the SRAM branches shrank 25 ps more than their registers'
from SS to FF:

.. code-block:: text

   50.7  136.1  964.3 ^ g_slice[0].u_slice.u_store.g_bank[1].u_write_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)   SS
   50.7   63.1  837.9 ^ g_slice[0].u_slice.u_store.g_bank[1].u_write_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)   FF

Two tries with the gates on the slice's data-path clock, so that they could
hang on the same tree as the registers, were stopped at the tree stage. Hung
two levels above the leaf nets, the gates' branches came out at 420 ps on the
placement estimate, and the balancing step moved its window after them and
inserted 1,079 delay buffers. Left on their leaf nets, four of 24 gates found
an earlier net within reach, and the SRAM pins stayed up to 418 ps, 24 ps past
the window. The gates went back to the ungated clock.

With ``ICGx5_ASAP7_75t_L`` and an aim of 15 ps, the leads still ran 6 to 15 ps
higher at FF than at SS, and four reached 31.7 to 34.2 ps at FF. The aim of
8 ps brought every lead inside the range at both corners.

Framer input hold
-----------------

The worst setup path of release 1.0 ran from ``rx_valid[0]`` to slice 0's
demapper, with seven hold cells, and the framer inputs kept 60 to 93 ps of
hold slack at FF in sign-off. Their input cones held 2,511 hold cells, 5.8 an
input. The tree database of release 1.0 was timed again at FF: on the placement
estimate the reference register that the constraints picked (a read-data
capture register of slice 0) left ``rx_data[300]`` at -25.0 ps of hold, and on
the global-routing estimate the same reference left -44.6 ps. Picked again on
the global-routing estimate, the reference moved the slack to -15.2 ps, and
``rx_valid[0]`` from -9.5 to +19.9 ps. The repair after global routing had
thus judged every framer input against a reference 29 ps early at FF and added
that much hold delay, about 70 ps at SS. Neither the margin (5 ps), the
capture registers' placement nor the hold cells' own delay caused it.

The constraints are now read on the estimate that each repair uses. The
framer inputs' hold before the repair after global routing was -12.3 ps at
worst and 11.0 ps on the median, their input cones hold 1,020 hold cells (2.4
an input, at most 5), and the worst setup path is now
``tx_data[29]`` to ``chunk_bytes[70]`` inside slice 0. Hold is met at
+7.9 ps at FF.

Enable paths
------------

At placement, with ideal clocks, the read gates' enables had 166.4 ps of setup
slack at SS and ``ren_in`` 47.2 ps, the write gates' 199.6 ps and ``wen_in``
210.3 ps. On the routed layout in sign-off the gate's clock input is earlier
than the macro pins, and the read gates keep 58.9 ps, ``ren_in`` 46.1 ps (36.8
ps in release 1.0), the write gates 106.4 ps and ``wen_in`` 177.1 ps. The read
gate's worst path runs from the pointer's ``word[0]`` through the block-due
compare to the gate:

.. code-block:: text

   75.8  401.4 v g_slice[1].u_slice.u_aligner.u_pointer.word[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   ...
    7.9  770.6 ^ g_slice[1].u_slice.u_store.g_bank[0].u_read_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)
    1.9  887.8 ^ g_slice[1].u_slice.u_store.g_bank[0].u_read_gate.u_icg/CLK (ICGx5_ASAP7_75t_L)
  -56.1  829.5   library setup time
         58.9   slack (MET)

Power and activity
------------------

The workload's activity gives each bank's share of cycles with a write or a
read, and of cycles with a pulse on the macro clock pins. The shares are alike
within 0.01 in every slice, and the read clock pulses 0.01 to 0.02 of the
cycles more than ``ren_in`` is high, for the reads that the row copy serves:

=======  ======  ======  ======  ======  ======  =====
Slice    Bank    writes  reads   wclk    rclk    1.0
=======  ======  ======  ======  ======  ======  =====
0 to 2   0       0.236   0.136   0.236   0.151   1.000
0 to 2   1       0.236   0.136   0.236   0.151   1.000
0 to 2   2       0.236   0.136   0.236   0.150   1.000
0 to 2   3       0.236   0.132   0.236   0.144   1.000
=======  ======  ======  ======  ======  ======  =====

The power by part (``scripts/power_parts.py`` on the sign-off runs):

==============  ===============  =============
Part            Release 1.0 mW   Gated mW
==============  ===============  =============
Macros          265.8            112.1
Flip-flops      24.7             24.6
Clock tree      13.4             14.5
Clock gates     0.1              0.2
Hold buffers    2.1              1.5
Other logic     10.6             10.7
Total           316.8            163.6
==============  ===============  =============

The macros' clock pins now draw 1.345 pJ x 2 x (0.236 + 0.150) x 1.475 GHz =
1.5 mW a macro, against 7.9 mW, as the specification predicted. The power
check sees the gating through the workload's activity on the final netlist,
which includes the macros' clock pins.

The shares above average the whole workload run, about half of which carries
traffic. A probe of the same layout (``signoff/steady_power.toml``, the power
check alone, counting from channel 0's first valid output at 959 ns to its
last at 3,512 ns) measures the steady traffic: a bank is written in 0.462 to
0.464 of the cycles and its ``rclk`` pulses in 0.284 to 0.302, and the block
draws 211.4 mW, above the 200 mW target, of which the macros take 147.9 mW,
the flip-flops 28.5 mW, the tree 15.7 mW and the other logic 16.9 mW. The
write clock limits it: each payload word fills parts of two store words, so
every bank is written in almost half of the traffic's cycles. A gate for each
macro, opened only when its half of the word has bytes to write, would save
part of that. It was not tried.

Worst paths
-----------

Functional mode at SS, setup +18.9 ps, from the transcoder's output register to
the checker's byte count in slice 0, with one hold buffer on the way:

.. code-block:: text

   Startpoint: g_slice[0].u_slice.u_transcoder.tx_data[29]$_SDFF_PP0_
   Endpoint: g_slice[0].u_slice.u_checker.chunk_bytes[70]$_SDFF_PP0_
     3    2.2144    0.0319    0.0779    0.3881 ^ g_slice[0].u_slice.u_transcoder.tx_data[29]$_SDFF_PP0_/QN
     1    0.6466    0.0119    0.0321    0.4203 ^ hold16529/Y (BUFx4_ASAP7_75t_L)
     ...                                          0.0189   slack (MET)

Hold at FF, +7.9 ps in both modes, between two bits of the lock counter in
slice 1's aligner (``bad_count[0]`` to ``bad_count[1]``). In shift mode the
worst setup is the core reset pin's bound to its first synchronizer stage,
+610.8 ps.

Before and after
----------------

=============================  ====================  ====================
Figure                         fixed-outline-and-    gated-macro-clocks
                               pins (release 1.0)
=============================  ====================  ====================
Setup, SS                      +17.4 ps              +18.9 ps
Hold, FF                       +7.9 ps               +7.9 ps
Clock window, SS / FF          55.0 / 49.7 ps        49.1 / 43.6 ps
Insertion, SS                  336.5 ps              331.9 ps
SRAM leads, SS                 -10.9 to +29.8 ps     -6.1 to +11.6 ps
SRAM leads, FF                 within the range      +8.8 to +26.3 ps
SRAM hold, worst               10.4 ps               12.6 ps
Read gate enable setup, SS     (no gate)             +58.9 ps
``ren_in`` setup, SS           +36.8 ps              +46.1 ps
Port-register skew             24.7 ps               23.0 ps
Hold buffers                   5.14%                 4.58%
SLVT                           2.64%                 4.18%
Utilization, routed            57.8%                 57.5%
Power on the workload          316.8 mW              163.6 mW
Power, steady traffic alone    not measured          211.4 mW
IR drop VDD / VSS              2.21% / 2.03%         0.97% / 1.14%
Die area                       40,420.2 um2          40,420.2 um2
=============================  ====================  ====================

One figure got worse. The SLVT share rose from 2.64% to 4.18%, well inside
25%: the placement of this netlist came out at -40.2 ps (a fill-register path
of slice 1's store, 6.2 ps short in release 1.0), and the repairs after the
tree and after global routing swapped more cells to SLVT to close it.

Targets and results
-------------------

These are the figures of release 1.1, the three-channel block, against every
target. Where the run is not this one, the last column names it. Figures that
rest on the macros' typical-only view (macro paths, macro power and the IR
drop) are estimates.

=================================  ======================  ========================  ====================
Target (the specification's)       Limit                   Measured                  Run
=================================  ======================  ========================  ====================
Core clock setup, SS               678 ps, 20 ps           +18.9 ps worst slack      this run,
                                   uncertainty                                       sign-off slack
Hold, SS to FF, both modes         8 ps uncertainty        +7.9 ps worst slack       this run,
                                                           (FF, both modes)          sign-off slack
Scan shift at 200 MHz, 32 chains   5 ns                    +609.4 ps setup, all 32   this run,
                                                           chains shift end to end   sign-off slack, scan
                                                                                     shift check
Port budgets                       250 / 340 / 2200 ps     met, port-register        this run,
                                                           skew 23.0 ps (33.9)       sign-off sdc, clocks
Clock skew over flip-flops and     60 ps                   49.1 ps at SS,            this run,
SRAM clock pins                                            43.6 ps at FF             clock check
Insertion delay                    at most 380 ps          331.9 ps at SS            this run,
                                                                                     clock check
Hold buffers                       under 7% of cell area   4.58%                     this run,
                                                                                     cell-share check
SLVT share                         at most 25% of cells    4.18%                     this run,
                                                                                     cell-share check
Outline, fixed at RTL freeze       1.6 : 1 at 58%,         1.600 : 1 at 57.5%,       this run,
                                   40,419 to 40,421 um2    40,420.2 um2              floorplan check,
                                                                                     sign-off goals
Pin sides and order                framer west, analyzer   fixed order, pin table    this run,
                                   east, register port     in ``views/``             floorplan check
                                   and scan south, clock
                                   north-west
Routing layers                     signals M1 to M7,       as required               this run,
                                   power M8 and M9                                   floorplan check
Static IR drop, 3 mW per SRAM      3% per rail             0.97% VDD, 1.14% VSS      this run,
                                                                                     sign-off ir
Power at SS on the workload        200 mW (estimate        163.6 mW, and 211.4 mW    this run,
                                   123 mW)                 over its steady traffic   sign-off power,
                                                                                     steady-power probe
Output rate per channel            1.5625 G blocks/s       2.7556 G blocks/s         bench, workload
Latency                            12 cycles plus fill     11 cycles plus fill       bench, latency
SRAM clock report, SS and FF       hold closed, lead       worst hold 12.6 ps, lead  this run,
                                   -15 to +30 ps           -6.1 to +11.6 ps at SS,   clock report
                                                           +8.8 to +26.3 ps at FF
Timing model against the netlist   within the derived      all 24 groups, worst      this run,
                                   tolerance               0.75 ps (3.99 ps)         model check
Slices and SRAMs                   4 slices, 32 SRAMs      3 slices, 24 SRAMs        first-synthesis
                                   planned
Cells                              about 82,000            82,463 synthesized,       sign-off size and
                                                           99,239 routed             placement
DRC, LVS, routing                  clean                   clean, 0 router           this run,
                                                           violations                sign-off
=================================  ======================  ========================  ====================

The power target is judged on the whole workload run, about half of which
carries traffic.

Notes of the run
----------------

The whole run covered the functional and shift modes at SS, TT and FF, and
every own check passed on the routed layout: the scan shift through all 32
chains of the placed and the routed netlist, the four-state reset check, the
clock window and insertion, the cell shares, the floorplan check with the pin
order, the clock report with the SRAM lead range, and the timing model check.
``tb/pending`` was empty. The bench ran its twelve runs on the RTL and on
both netlists. Coverage was 99.7% of lines and 99.1% of branches, and the
mutants caught were 30 of 30 drawn over all modules and 19 of 20 in control
logic.

The DRC deck ran on 84 of the die's 416 windows, which the command draws, and
80,809 markers lie in the 13 rules that stock blocks break too. The RTL
comparison rests 113 of 62,766 compare points (CRC registers) on 20,000
random cycles, while the equivalence check proved the final netlist in full.
The macros are black boxes taken as their LEF pins in DRC and LVS. The
antenna check does not apply, because the kit has no antenna rules, and the
router's own antenna check found none.

Not run here: the release faults, which the sign-off command plants only at a
release, and the record check, which this run wrote rather than compared. The
power goal was added to the configuration after this run, and the release run
judged it. The steady-traffic power comes from the probe, not from this run.
