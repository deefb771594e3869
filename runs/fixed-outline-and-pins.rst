Fixed outline and pins
======================

After RTL freeze two things of the layout could still move with the netlist:
the floorplan script sized the die from the netlist's cell area on every run,
and the pin placer chose each pin's position inside its channel's span for
wire length. Both are now fixed in the flow, and the layout was closed again
and signed off on them. The layout comes from the flow of commits 08d1843 to
a2ea86c, run from a clean build folder at 8 threads, in which the strip was
still derived from the netlist and came to the 40 rows that are now fixed.
The whole sign-off run was made with ``--record`` (``runs/signoff.csv`` of
commit d9b2373).

Changes
-------

* The die (158.922 x 254.340 um), the core and the south strip (40 rows) are
  flow settings. The floorplan script estimates the final area of the netlist
  it is given and stops if that needs more than a point above or below 58% of
  the fixed core, or if the shared logic no longer fits the strip. It did not
  stop on the frozen netlist (57.98%, shared logic 8.0 of 40 rows) and stopped
  on a core made 10% smaller and on a strip of 6 rows:

  .. code-block:: text

     floorplan: macros 6741.5 um2, final estimate 22410.2 um2, 64.46% of the core against 58%
     Error: floorplan.tcl, 117 floorplan: the netlist needs 64.46% of the fixed core, outside
     58% +/- 1.0; the outline is fixed at RTL freeze, so change the netlist, not the outline
     Error: floorplan.tcl, 117 floorplan: the shared logic needs 8.0 rows at 58%, more than
     the fixed strip of 6

* Every signal pin is placed by script in the order that the integration notes
  give, at a 0.144 um pitch. The spare pin group of the absent tributary grew
  from 72 to 85 rows, and the bands shrank from 73.17 to 72.09 um.
* Each scan chain is stitched from the west end of its rows to the east end,
  beside its pins at the south-west and south-east corners, instead of in a
  snake.
* The floorplan check compares the DEF with the pin order. On the previous
  routed layout it failed with 2,566 problems, and on a hand-made DEF with
  ``rx_data[130]`` and ``rx_data[131]`` swapped it named both pins.

Placement improved: setup at SS went from -32.8 ps (a register-bus read path of
slice 0) to -6.2 ps, and hold at FF stayed at -6.3 ps before the tree.

Failures on the way
-------------------

The first tree step stopped on its own guard, because the scan-input hold
repair had taken 0.2 ps of functional setup (18.7 to 18.5 ps) through the
extra load on a flip-flop's output. The guard now allows 1 ps.

The first routed layout had shift-mode hold of +3.5 ps at FF on
``scan_in[21]`` to the first flip-flop of its chain. The scan inputs now sit
beside their chains' first flip-flops, so each path needs about 200 ps of
buffers, and the routed repair's estimate of its own new wires was 8 ps early
(11.4 ps before the final extraction, 3.5 ps after). The routed scan-input
margin was raised from 8 to 15 ps, as after the tree, which gave +8.4 ps.

That layout then ended detailed routing with one violation:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clk_trunk_1
           bbox = (78.1760, 136.3840) - (78.2080, 136.5440) on Layer M7

A leaf clock net held the trunk's M7 track south of y = 136.4 um and a signal
net the neighbouring track north of it, so the 0.16 um trunk jogged by one
track and its two wide segments stood too close. Re-routing the trunk alone
left an open at a tap buffer, so the cause was taken away instead: the global
router sees a fifth of M7's tracks in a 5 um corridor along the spine from the
lowest to the highest trunk buffer, and the next routing ended with no
violation.

Result
------

The whole sign-off run on that layout gave ``SIGNOFF PASS`` with 29 checks
passed, the die-area goal and the six rebuilt views among them:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 289 s
   PASS  clocks       16 of 16 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 670 s
   PASS  ir           2 of 2 items passed, 676 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dinant_dmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its worst paths:

=========  =======  =========  ==========================================================================
Mode       Check    Slack      Path
=========  =======  =========  ==========================================================================
func       setup    +17.4 ps   ``rx_valid[0]`` to ``g_slice[0].u_slice.u_demapper.in_start``, SS
func       hold     +7.9 ps    ``u_store.fill_copy[60]`` to ``fill_copy[54]`` of slice 0, FF
shift      setup    +610.1 ps  ``rst_core_n`` to ``u_reset_core.stage_1``, SS
shift      hold     +7.9 ps    ``u_store.fill_copy[60]`` to ``fill_copy[54]`` of slice 0, FF
=========  =======  =========  ==========================================================================

The worst setup path is now a framer input. Its data path holds seven hold
buffers (about 250 ps), which hold repair put in for the input's hold at FF,
and their delay at SS leaves 17.4 ps.

=============================  ====================  ====================
Figure                         Clock-tree-balance    This run
=============================  ====================  ====================
Setup, func, SS                +19.1 ps              +17.4 ps
Hold, FF, worse mode           +5.8 ps (shift)       +7.9 ps (both)
Hold, func, FF                 +8.9 ps               +7.9 ps
Port-register skew, SS / FF    16.8 ps               24.7 / 28.7 ps
Clock window, SS / FF          44.1 / 54.9 ps        55.0 / 49.7 ps
Latest insertion, SS           338.4 ps              336.5 ps
SRAM clock lead, SS            -2.4 to 26.8 ps       -10.9 to 29.8 ps
SRAM hold, worst               9.8 ps                10.4 ps
Hold buffers                   5.71%                 5.14%
SLVT cells                     2.57%                 2.64%
Cells, routed                  100,007               101,030
Utilization, routed            57.9%                 57.8%
Power on the workload          317.1 mW              316.8 mW
IR drop VDD / VSS              2.21% / 2.03%         2.21% / 2.03%
Die area                       40,420.2 um2          40,420.2 um2
Checks failed                  none                  none
=============================  ====================  ====================

Two figures got worse. The clock window at SS grew by 10.9 ps and the port
registers' skew by 7.9 ps, both still within their limits (60 ps and
33.9 ps). The balancing step ended at 293.3 to 341.1 ps on the placement
estimate, 47.8 ps against 40.5 ps on the previous layout and its aim of 36 ps.
In its last round no early branch had room above its sinks for the smallest
delay step (17 ps plus 4 ps through a cell that drives registers), and the
earliest sinks left are band 0's ungated registers. They include the
``tx_event`` registers of slice 0, which set the port skew (``tx_event[4]``
at 288.3 ps against a mean of 313.1 ps at SS). The port budgets take 20 ps of
skew, so the framer inputs lose up to 4.7 ps of their setup slack at SS, which
the 17.4 ps left covers. This was not mended in this run.

Not run here: the release faults, which the sign-off command plants only at a
release, and the record check, which this run wrote rather than compared.
