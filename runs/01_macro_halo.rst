Run 1: halos of the macro placer
================================

The first placement of the 3228.48 x 1946.70 um outline ran with the
platform's macro halo of 40 um. The SRAMs were already fixed by the floorplan
script, but the macro placer still set its halo round each of them, and the
row cutter then removed every row within 40 um of a macro. That took 0.44 mm2
of rows out of the bands, right in front of the pin edges, where the SRAM read
registers must stand, and the placer reported a free area of 2.721 mm2
against 3.161 mm2 without the halos.

The halo is now 2.4 um beside a macro and 7.56 um (two rows) before its pin
and back edges (``MACRO_PLACE_HALO``), enough for the router to fan out of the
pins.

==================================== ============ ===========
Figure                               40 um halo   2.4/7.56 um
==================================== ============ ===========
Rows free for cells (mm2)            2.721        3.161
Density of those rows                72.3%        62.2%
==================================== ============ ===========

The same run showed the outline 2 points too small for revision A. The scan
netlist measured 1.967 mm2, which gives 59.4%::

    PASS utilization: 57.37% (131098 cells, 1.9671 mm2 over 3.4291 mm2 =
    L core 5.6434 less SRAMs 2.2144), target 57.4% +- 1.5

That is the check after run 4, which grew the lower band by 18.90 um and the
upper band by 22.68 um.
