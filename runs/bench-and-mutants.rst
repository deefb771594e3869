Bench, mutants and the project's own checks
===========================================

The sign-off command's design, bench and mutant checks were run on the RTL
with the twelve testbench runs (``signoff run signoff/dinant_dmp.toml --only
lock,design,bench,mutants``). All twelve runs pass, in about 6 s of
simulation plus a 35 s build in the sign-off command's simulator. The
workload run prints ``FIGURE gblocks_per_s 2.7556`` against the goal of
1.5625, and every emitted block in every run leaves 11 cycles plus the fill
after the payload word that completes it.

The first mutant run stopped before drawing: with no mutant on, the workload
run failed on the RTL as the mutant build reads it (``reg_ack still high
after an edge that sampled reg_req low``). The register driver changed its
outputs at the clock edge, and that build took them one edge early. The
driver now changes them 100 ps after the edge.

The second run passed its bars with eight survivors. Six were answered with
stricter runs, and a third run caught them:

====  ==================================================  ===========================
No.   Mutant                                              Answer
====  ==================================================  ===========================
5     fill delay tap, depth bit 2 stuck at 1              latency floor of 11 edges
                                                          plus the fill, fills 17, 20
11    OCC_LIMIT bit 4 stuck at 0                          OCC_LIMIT 16 above the
                                                          occupancy on every channel
102   aligner restart feedback inverted                   overflow and underflow on
                                                          every channel
106   block read allowed before the held word             restart while the write
                                                          pointer's wrap bit is set
107   counter high half held at 0                         write and read back both
                                                          halves of every counter
110   counter high-word write decode                      write one half, check the
                                                          other unchanged
====  ==================================================  ===========================

==============================  ==========  ==========
Mutant check                    All (30)    Control (20)
==============================  ==========  ==========
Second run                      90%         75%
Third run, stricter runs        29 of 30    19 of 20
==============================  ==========  ==========

Two survivors remain, and no zero-delay simulation can show either:

* No. 15 inverts the clock pin of the gate on the aligner's coarse shift
  register. The register then takes the same value half a cycle early, and its
  only reader loads it a full cycle later, because block reads are at least
  four cycles apart. Only timing analysis would see the half-cycle path.
* No. 92 holds the second write word's enable on while its byte mask is zero.
  A write with an empty mask changes no bit, and the row it names can only be
  read through the ring's alias, at an occupancy of 511 words, against at most
  about 70 in any traffic. This rests on that argument and on four runs with
  the mutant on every channel, not on a proof.

Each of the project's own checks was seen to fail on a bad input: the
floorplan check on a DEF with a framer pin moved east and one with the
absent channel's pin group removed, the placed report on an SDC with a pin
that does not exist, the scan shift check on a chain file with a flop removed
and on netlists with a scan input rewired, the reset check on a netlist whose
``tx_valid`` and ``reg_ack`` registers hold their power-up state, the model's
self-test and case check under ``--bad``, and the channel-count test on an
absent channel that raises an event.
