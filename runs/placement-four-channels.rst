Placement of the four-channel trial netlist
===========================================

The four-channel netlist of the first synthesis was placed on the designed
floorplan (``make place report``): a portrait outline of 178.8 x 286.2 um
(1.601), four bands of 67.8 um above a 10.8 um south strip, the macro rows
along the band tops with facing bank pairs, pins by edge and channel, and
32 scan chains stitched after global placement. Utilization after placement
was 57.1%.

Placed timing at SS with scan flip-flops, clock gates, 5% derates and the
uncertainty, ideal clocks:

========================  ==========  ===========
Mode and check            WNS (ps)    TNS (ps)
========================  ==========  ===========
func, setup at SS         -28.8       -402.6
func, hold at FF          0.0         0.0
shift, setup at SS        +618.9      0.0
shift, hold at FF         0.0         0.0
========================  ==========  ===========

The five worst paths all end in the demapper's compaction register
(``shift_value`` to ``packed_data``), about 28 ps short. Global routing of the
placed design showed no overflow (143 edges one track over the 25% derated
capacity, all with free tracks).

The run decided nothing about the floorplan itself. It showed that the
four-channel design places within the 5% of the period that the trial netlist
allows, so the change to three channels was made for the cell count alone.
Not run: the clock tree, routing and any sign-off timing.
