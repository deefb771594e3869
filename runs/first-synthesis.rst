First synthesis and the channel count
=====================================

The full RTL was synthesized at SS with LVT and SLVT cells, scan-capable
flip-flop mapping, instantiated clock gates kept and every register kept under
its own name (``make synth``). The run used the working tree of the RTL just
before its first commit, with ``NUM_CHANNELS`` = 4, and then again with 3.

==========================  ==============  ==============  ===========
Unit (all slices)           Four channels   Three channels  Plan, four
==========================  ==============  ==============  ===========
Block aligner               26,716          20,162          22,000
Elastic store               23,015          17,195          10,000
GMP demapper                20,217          14,908          12,000
Slice registers, counters   18,070          13,400          in checker
Reverse transcoder          10,848          8,130           14,000
Stream checker              7,752           6,742           18,000 (with counters)
Slice glue, clock gates     871             656
Register port, bus root,    1,580           1,540           6,000
resets and top
Total                       109,072         82,733          82,000
==========================  ==============  ==============  ===========

Four slices came to 27,000 cells each against the 19,000 of the estimate. About
19,000 of the cells are multiplexers that hold registers with an enable,
because the library has no enable flip-flop, and the store's 64-entry fill
delay and the fourteen 48-bit counters of each slice cost more than planned.
The specification sets ``NUM_CHANNELS`` to the value whose count is nearest
the planned 82,000, below about 110,000, so the design is built with three
channels (82,733 cells). The function of a slice was not cut, and nothing was
added to reach a size.

Timing estimated by synthesis at 678 ps, before placement: worst slack
-114 ps with four channels and -76 ps with three, both on the store's
write-row compare into the macro read enable, a high-fanout net that placement
buffers.
