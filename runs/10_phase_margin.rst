Runs 11 to 13: phase-update margin and scan port bounds
=======================================================

Revision B adds a frequency term to every phase update, inside the trellis's
four-cycle loop, so the stage that closes the update must keep 1.0 ns of
placed slack in revision A. Run 10 left 0.34 ns there. Synthesis spends every
spare picosecond of that stage on area, so the synthesis script now bounds the
paths into the trellis's and re-tracking's phase registers by 6.8 ns, a
bound that exists in synthesis only. The same runs took the early sign-off's
finding on the scan ports: func mode now bounds ``scan_in`` and ``scan_out``
by ``set_max_delay`` alone, since the specification gives them no budget in
that mode.

Run 12 tried a synthesis bound of 6.4 ns. It gained 0.15 ns at the phase
registers but lost 0.39 ns of routed setup slack elsewhere and broke hold, so
run 13 went back to 6.8 ns and repeated run 11 exactly (the flow's seed and
thread count are pinned).

The phase-update slack below is at the slow corner after placement, with
placement parasitics and ideal clocks, read in OpenSTA from the placed DEF.

=============================== ======== ======== ========
Figure                          Run 10   Run 12   Run 13
=============================== ======== ======== ========
Synthesis bound at the phase    none     6.4 ns   6.8 ns
Trellis phase update, placed    0.34     0.90     0.75
Re-tracking phase update        0.34     0.96     1.03
Placed WNS                      +0.325   +0.36    +0.36
Routed WNS (flow)               -0.237   -0.346   +0.045
Routed hold (flow)              +0.051   -0.046   +0.040
Router DRC                      0        0        0
=============================== ======== ======== ========

The trellis's update stage still misses its 1.0 ns by 0.25 ns, which is
listed as open. The routed figures are the flow's own timing; the sign-off's
extraction and corners were not run on these layouts. The global router's
overflow (1114 tracks on 897 edges in run 13) sits in the west column around
the distributor and the field copy, and detailed routing cleared it.
