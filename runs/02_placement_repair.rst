Runs 2 and 3: where placement repairs timing
============================================

Utilization is defined on the scan netlist after global placement, before
any repair. Timing-driven global placement keeps its own buffering and
sizing by default, 4.5% of the area in run 1, so the area after it was no
longer the scan netlist's. Run 2 set ``GPL_KEEP_OVERFLOW = 0``, which leaves
the netlist alone, and then only the design-rule repair ran before detailed
placement. Setup fell to -1.464 ns::

    worst slack max -1.464
    tns max -23.582

Run 3 added a setup repair on the legal placement, followed by another
detailed placement (``flow/post_place.tcl``). It found 53 failing ends, resized
4312 cells and ended at +0.031 ns::

    worst slack max 0.031
    tns max 0.000

============================== ======= ======= =======
Figure                         Run 1   Run 2   Run 3
============================== ======= ======= =======
Area added by global placement +4.5%   0       0
WNS after placement (ns)       -0.277  -1.464  +0.031
TNS after placement (ns)       -1.404  -23.582 0.000
============================== ======= ======= =======

The repair also rebuilds some logic cones (267 here), which makes the
equivalence check of the layout's netlist slower, though no harder to pass.
