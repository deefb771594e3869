Release 2.3: EVENTS clear from the spares (x4-eco2)
===================================================

Release 2.3 makes a write of CTRL.CLEAR clear EVENTS with the counters and
reads ID 0x444D_5003, with metal and vias alone, from release 2.2's spare
cells (specification, section "EVENTS cleared with the counters (release
2.3)"). This record covers the development build at commit 1898aeb and the
working changes that followed it. The sign-off command, the equivalence
check, the spare check on the routed layout, the views and the release run
have not been run on any of the layouts below.

Each EVENTS flip-flop takes a spare OA331 between its next-state gate and its
D pin, with the inverted ``reset | clear`` of its slice on B2. The plan finds
the taps of that signal by simulating the start layout against the patched
RTL (33 to 39 nets of the inverse in each slice), and every stage run made
the change with no cell added, removed, moved or resized and no router
violation.

Attempts
--------

The table gives the worst setup slack at SS in the functional mode, from the
flow's final report on its own parasitics (release 2.2 reads +16.8 ps there
and +25.2 ps at sign-off). Hold at FF stayed at 10.0 ps and the clock windows
at 33.1 ps (SS) and 22.8 ps (FF) in every attempt.

=======  =====================================  ==========  ==============================
Attempt  Change                                 Setup SS    Worst path and cause
=======  =====================================  ==========  ==============================
1        Each bit takes the nearest tap,        -362.6 ps   A tap driven by an INVxp33
         0.6 ps per um estimate, M2 to M4                   took 29 fF of new wire
                                                            (445 ps); long branches on
                                                            drive-2 tree nets gave -43 ps
2        Taps of drive 2 or more; spare         -66.7 ps    One source buffer fed three
         BUFx4 beside a tap drives each group               groups, 36 fF, 164 ps to the
                                                            next buffer
3        A repeater every 70 um                 -73.5 ps    Three stages of 60 to 90 ps
                                                            each on M3 and M4 from a tap
                                                            arriving at 702 ps
4        Routing on M2 to M6; groups start      +1.8 ps     The next-state path of slice 0
         from the clear tree's root (630 ps)                bits 2 and 4 through a spare
         through spare inverters                            OA331 31 um from the flip-flop
=======  =====================================  ==========  ==============================

Attempt 4 uses 55 spares in 28 modules (32 OA331, 13 buffers, 10 inverters),
routes 147 nets, 61 of them anew, and gives this worst path::

   eco1_slice0__071_/Y (OR2x4)      737.8   EVENTS write decode of release 2.1
   eco1_slice0__076_/Y (OA331x1)    836.2   next state, now 35 um of wire
   spare_m44_oa331_1/Y (OA331x1)    931.9   the fix, 31 um from the flip-flop
   events[2]/D                      936.0   required 937.8, slack +1.8 ps

The nearest free OA331 to the east group of slice 0 stands 31 um away, so the
next-state path gains about 95 ps of gate and wire. This is a finding about the
spare plan of release 2.2, which placed no OA331 within 10 um of these
flip-flops.

Left open
---------

* Setup at SS is below the +20 ps target on the flow's parasitics, and
  sign-off's figure is not known.
* Equivalence of the final netlist with the patched RTL has not run (the
  patched RTL's synthesis was not run in this build).
* The mask list of attempt 4 against release 2.2 finds 13 of 37 layers
  changed (M1 to M7, V1 to V6) and no placement changed. V6 and M7 lie above
  the fix's routing layers and are held by the sign-off configuration, so
  the nets that changed there must be found before sign-off.
* The spare check on the routed layout, the views,
  the scan shift and reset checks, CI's release 2.3 steps and the release run
  have not run.
* The review of the plan (findings on the layers of nets that gain pins, the
  thin margin, the event branch, the 40 um rule, the tie-high nets, slice 3's
  remaining OA331 spares and the interface text) is not yet in the review
  table. The interface text was corrected.
