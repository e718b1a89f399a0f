Run 8: hold repair of the shift paths
=====================================

The functional constraints hold ``scan_en`` at 0 by case analysis. With that
in the flow, the hold checks on the scan flops' SCD pins are switched off,
and the stitched chains, each a flop's Q wired straight to the next flop's
SCD, got no hold repair at all. Sign-off times the shift mode at the fast
corner too, where such a path fails as soon as the clock skew between two
neighbours exceeds their clock-to-output time.

The Makefile now gives the flow a copy of the functional constraints without
that one line (``build/layout/flow.sdc``) and stops if the line ever
disappears from the source. Sign-off still reads both modes as written.

=================================================== ========= =========
Figure                                              Run 7     Run 8
=================================================== ========= =========
Hold ends repaired after the tree                   800       963
Hold ends repaired after global routing             489       729
Hold buffers in all                                 1624      1927
WNS after routing (ns)                              +0.428    +0.458
Hold after routing, fast corner (ns)                +0.054    +0.021
Global routing overflow                             31        100
=================================================== ========= =========

The 403 further repairs are on the shift paths. Shift-mode hold itself was not
measured here, since the flow times one mode.
