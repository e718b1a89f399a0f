Run 7: bounding the clock skew
==============================

The tree builder spends skew on timing unless it is bounded. In run 6 the
``clk`` tree's latency ran from 1.24 to 2.47 ns, a skew of 1.23 ns.

The port budgets count from the mean clock arrival at the registers, and
sign-off holds the registers on port paths within 0.5 ns of that mean in a
block with macros, so a skew of 1.2 ns is too wide even where it helps setup.
The tree is now built with its skew bounded to 0.3 ns, a setting of the tool
in ``tools/``. Its latency then ran from 2.10 to 2.29 ns.

=============================== ========= =========
Figure                          Run 6     Run 7
=============================== ========= =========
Skew at the registers (ps)      1235      192
WNS after the tree (ns)         +0.628    +0.484
Hold after the tree (ns)        +0.100    +0.100
WNS after routing (ns)                    +0.428
Hold after routing (ns)                   +0.054
=============================== ========= =========

Run 7 went on through metal fill, extraction, GDS and views. The register
arrivals on port paths were not measured against sign-off's limit. The flow's
own drop analysis is no sign-off figure, because it assumes its own feed
points and a default activity (1.15 W at the slow corner). It read 121 mV on
VDD, the worst of it in the output pin strip above MB1. Sign-off's drop with
the chip grid of the floorplan document has not been run.
