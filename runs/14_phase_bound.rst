Run 18: phase-update bound of 5.8 ns
=====================================

Run 17 left the trellis's phase-update stage 0.747 ns of placed slack, short
of the 1.0 ns that revision B's frequency term needs there. Synthesis bounds
the paths into the trellis's and re-tracking's phase registers below the
clock, and run 12 had shown that 6.4 ns gains too little. That run also lost
routed slack elsewhere, but it had no ECO stage to take the loss back.

Two trial builds in scratch copies, at 4 layout threads, bounded the stage
by 6.2 and 5.8 ns. The 6.2 ns build gave 0.918 ns at the trellis and missed
the flow's final setup by 0.017 ns. The 5.8 ns build gave 1.216 ns and met
timing, with 542 fewer logic cells than the 6.8 ns bound. Why the tighter
bound gives fewer cells was not examined. Run 18 is the 5.8 ns bound at the pinned 8
threads, and it repeated the 4-thread trial's figures exactly.

The phase-update slack is read by ``make phase-slack`` in OpenSTA from the
placed DEF at the slow corner, with placement parasitics and ideal clocks.
The other figures are the flow's, at the slow corner (setup) and the fast
corner (hold).

=============================== ============ ============
Figure                          Run 17       Run 18
=============================== ============ ============
Synthesis bound at the phase    6.8 ns       5.8 ns
Logic cells (cells in all)      235,949      235,407
                                (241,128)    (241,704)
Trellis phase update, placed    0.747        1.216
Re-tracking phase update        1.115        1.376
Utilization over the L          71.58%       71.29%
Global route overflow           1298         460
Routed setup, before the ECO    +0.208       +0.016
Routed setup, after the ECO     +0.208       +0.125
Final setup                     +0.192       +0.103
Final hold                      +0.078       +0.095
Router DRC                      0            0
Scan chains                     8, 2319-2320 8, 2319-2320
Pin order against the frozen    same         same
=============================== ============ ============

On run 18 the floorplan check fails only on utilization, which is listed,
and the pin order check, the scan shift through all eight chains and both
equivalence proofs pass.

Revision B was built with the same bound as run B4 (see the revision B
record). Its frequency term sits in the stage that the bound protects, and
B4 keeps 0.660 ns there after placement. B3 was not measured there.

The whole sign-off on run 18 ended in ``SIGNOFF PASS`` with +0.117 ns of
setup slack and +0.091 ns of hold slack over every mode and corner, against
+0.401 and +0.076 ns on run 17, and 285.3 mW against 277.9 mW (see the
sign-off excerpts).
