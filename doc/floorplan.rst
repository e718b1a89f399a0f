Floorplan
=========

The block is an L. Its die is the L's bounding rectangle, 3258.72 x 2411.64 um,
and the downstream demapper stands in a notch of 696.00 x 1239.84 um at the
north-east corner. The four engines' SRAMs form four east-west strips, two
engines share each logic band between two strips, and the two merge buffers
continue the lower strips east of a channel. A column on the west side holds
the prefilter, the distributor, the register ring and the reset logic.

.. code-block:: text

    y (um)
   2411.64 +----+--------------------------------------------+--------------------+
           |    | E3  IBe IBo SV0 SV1            pins south  |c                   |
           |    | upper band, E2 and E3, 822.98              |h   notch           |
           | W  | E2  IBe IBo SV0 SV1            pins north  |a   696.00 x 1239.84|
   1171.80 | e  |                                            |n +-----------------+  output pins on
           | s  | E1  IBe IBo SV0 SV1            pins south  |n | MB1  pins south |  both inner edges
           | t  | lower band, E0, E1 and merge, 683.65       |e |  merge logic    |
           |    |                                            |l |                 |
           |    | E0  IBe IBo SV0 SV1            pins north  |  | MB0  pins north |
      0.00 +----+--------------------------------------------+--+-----------------+
           0  240.48                                   2431.73  2562.72          3258.72  x (um)

The outline is the largest that the requirements allow, an L of 7.00 mm2,
because the design needs more than that at the target utilization (see
Sizing). It is frozen at RTL freeze together with the pins, whose order
stands in ``flow/pin_order.txt``, and revision B is built in it unchanged.

Outline
-------

The die and core are set in ``flow/config.mk`` (``DIE_AREA``, ``CORE_AREA``).
``flow/floorplan.tcl`` derives everything else from them, from the SRAMs'
sizes and from the settings named ``FLOORPLAN_*``.

======================================== ===================== ============
Item                                     Size (um)             Area (mm2)
======================================== ===================== ============
Die, the L's bounding rectangle          3258.72 x 2411.64     7.8589
Notch, north-east corner                 696.00 x 1239.84      0.8629
L                                                              6.9959
Core, 10.08 um in from the sides,        3238.56 x 2396.52     7.7613
7.56 um from the top and bottom
Core within the notch                    685.92 x 1232.28      0.8453
L's core                                                       6.9160
SRAMs, 8 of 402.61 x 219.77 and                                2.2144
10 of 685.49 x 219.77
L's core less the SRAMs                                        4.7017
======================================== ===================== ============

Because the tools take a rectangular die, the notch is kept free by a hard
placement blockage, by rows that end at its west edge, and by routing
obstructions on every layer from Metal1 to TopMetal2. The obstructions stand
0.24 um inside the notch, so that the output pins on its edges keep the
router's spacing to them, and no wire fits into that sliver. The abstract
gives the L as its OVERLAP outline and cuts its obstructions back to the L
(see Views).

Strips and bands
----------------

Each strip holds, from west to east, the even and odd input buffers (512x16)
and survivor memories 0 and 1 (512x32) of one engine, 4.8 um apart or a
little more where the site grid rounds up. The input buffers sit next to the
west column, where the distributor writes them. Every pin edge faces its
engine's logic band, and every SRAM is placed R0 or MX, so that the east-west
Metal5 straps cross its Metal4 supply stripes.

====== =========== ======== ============ =====================================
Strip  y (um)      Facing   Orientation  Placed
====== =========== ======== ============ =====================================
E0     7.56        north    MX           on the core's south edge
E1     910.98      south    R0           one lower band above E0
E2     1141.56     north    MX           back to back on E1, 10.81 um above it
E3     2184.31     south    R0           under the core's north edge
MB0    7.56        north    MX           east of the channel, on E0's row
MB1    910.98      south    R0           east of the channel, on E1's row
====== =========== ======== ============ =====================================

========================== =========== ============================================
Space                      Size (um)   Rule
========================== =========== ============================================
West column                230.40      prefilter, distributor, ring, resets
Lower band                 683.65      ``FLOORPLAN_LOWER_BAND``, row grid
Upper band                 822.98      whatever the core leaves
Channel                    130.99      at least ``FLOORPLAN_CHANNEL`` (130), plan 60
Output pin strip above MB1 41.05       at least 40
Keep-out before a pin edge 683.65 min  at least 40 to any macro or the core's edge
========================== =========== ============================================

The upper band is taller than the lower one, because the lower engines can
also use the room that the merge leaves east of the channel. The SRAMs find
their places by query, by master and by the engine index in their instance
path. Within an engine the input buffers sort even before odd and the survivor
memories 0 before 1, and the two 512x32 outside the engines are the merge
buffers. The script stops when it finds anything other than four engines of
two plus two SRAMs and two merge buffers.

No signal crosses a strip from north to south, since Metal1 to Metal4 are
blocked over the SRAMs and Metal5 runs east-west. The upper engines therefore
reach the merge through the channel, and the outputs reach the notch through
the channel and the strip above MB1. The channel is over twice the plan's 60 um,
because at 100 um the global router still overflowed by 1314 tracks there
(Run records, channel and notch pins).

Each SRAM read register is fixed in front of its DOUT pin, two rows from the
macro, while global placement runs, and released for legalization. A read takes
6.6 to 6.9 ns at the slow corner and leaves no room for wire before that
register. The placer keeps cells 2.4 um from the sides of a macro and 7.56 um
from its pin and back edges (``MACRO_PLACE_HALO``).

Pins
----

The pin order is ``flow/pins.tcl``, which places every pin at a fixed spot.
It is the pin order that the block hands over, and it fails on a port that is
in none of its lists.

========================== ========= ======= ======== ==============================================
Edge                       Layer     Pitch   Pins     Order and place
========================== ========= ======= ======== ==============================================
West                       Metal3    4.20    36       ``rst_n``, ``in_valid``, ``in_i0``, ``in_q0``,
                                                      ``clk``, ``in_i1``, ``in_q1``, ``in_ready``,
                                                      from south to north, centred on the edge
South, west column         Metal2    4.80    42       ring ports, then ``test_mode``, ``scan_en``,
                                                      ``scan_in``, ``scan_out``, from x = 20.16
Notch, south edge          Metal2    4.80    21       ``out_valid``, ``out_point0``, ``out_i0``,
                                                      ``out_q0``, from 10 um east of the inner corner
Notch, west edge           Metal3    4.20    21       ``out_ready``, ``out_point1``, ``out_i1``,
                                                      ``out_q1``, from 10 um north of the inner corner
========================== ========= ======= ======== ==============================================

Bits run from bit 0 upwards. The south-edge pins stay within the west column,
because the E0 strip covers the rest of that edge on Metal1 to Metal4. The
notch's pins lie inside the die. Their outer ends touch the notch's edges, so
they lie on the L's boundary.

Sizing
------

Utilization is the standard-cell area after global placement of the scan
netlist, before the clock tree and any repair, without fill or decap, over
the L's core less the SRAMs. Global placement leaves the netlist alone
(``GPL_KEEP_OVERFLOW = 0``), so that this area is the scan netlist's own.
Revision B is taken as revision A times 1.08 until it exists, so revision A
aims at 62% / 1.08 = 57.4%.

The strips fix the width. Each term adds its own share:

=================================================== ============
Width term                                          um
=================================================== ============
Core margin, west                                   10.08
West column                                         230.40
Strip, 2 x 402.61 + 2 x 685.49 and three gaps       2191.25
Channel                                             130.99
Merge buffer                                        685.49
Core margin, east, after rounding                   10.51
Die                                                 3258.72
=================================================== ============

The bands' height takes the correction. With the free area F needed for the
target, a band that grows by dh adds 3238.56 dh (lower band, full core
width) or 2552.64 dh (upper band, west of the notch) to the L's core. To
resize, you measure the cell area A with ``make check-floorplan``, take
F = A / 0.574 for revision A, and share the difference between the two bands
in the ratio of their present heights, in whole rows of 3.78 um. Then you set
``FLOORPLAN_LOWER_BAND`` and the die's and core's height, and run again until
the check passes.

================================= ========== ================== ============ ===========
Netlist                           Cell area  Outline (um)       L (mm2)      Utilization
================================= ========== ================== ============ ===========
Planned size of revision A        1.967      3258.72 x 1965.60  5.72         57.3%
The same, revision B (x 1.08)     2.124      3258.72 x 1965.60  5.72         61.9%
Revision A at RTL freeze          3.366      3258.72 x 2411.64  7.00         71.6%
Revision B, first patch           3.886      3258.72 x 2411.64  7.00         82.7%
Revision A at 57.4%               3.366      about 3259 x 2840  about 8.2    57.4%
Revision B at 62%                 3.886      about 3259 x 2960  about 8.5    62.0%
================================= ========== ================== ============ ===========

The first two rows rest on the first estimate of about 110,000 cells. The
planned size is now the trial synthesis at four engines, about 241,000 cells
for revision A and 274,000 for revision B in the sign-off's count (Run
records, trial synthesis), and the limits give 240,000 cells. Cell areas are
in mm2, measured by the floorplan check on layout run 14
(revision A, 253,195 cells after scan replacement) and on the first
placement of revision B (286,544 cells). Revision B's cell area is 1.155
times revision A's, not 1.08. At 62% for revision B the L would need about
8.5 mm2, over the 7 mm2 that the requirements allow, so the frozen outline
stays at 7.00 mm2 and the floorplan check fails on utilization alone, at
71.6% for revision A and 82.7% for revision B. Both revisions place, route
without a router violation and come close to timing in it (Run records,
runs 14 and B1).

Power grid
----------

========================= =========== ============= ===============================================
Layer                     Direction   Width, pitch  Use
========================= =========== ============= ===============================================
Metal1                    east-west   0.44, rows    cell rails, fed by stacked vias from TopMetal1
Metal5 over each SRAM     east-west   4.0, 40       meet the SRAM's Metal4 VDD!, VDDARRAY! and VSS!
TopMetal1                 north-south 4.0, 75.6     the block's supply pins, over everything but the notch
TopMetal2                 none                      the chip's
========================= =========== ============= ===============================================

The pitch is that of each net, VDD and VSS alternating. VDD straps on
TopMetal1 have their west edges at x = 64.78 + 75.6 k um and VSS straps at
x = 26.98 + 75.6 k um. An SRAM's periphery supply VDD! lies within 47 um of its
pin edge, and its array supply VDDARRAY! covers the rest. Over each macro the
VSS straps start 8 um and the VDD straps 28 um above its lower edge and repeat
every 40 um, so a VDD strap crosses the periphery stripes 28 to 32 um from
the pin edge in either orientation. The straps take 8.8 um in every 40,
counting their spacing, so over three quarters of the Metal5 tracks over a
strip remain for signals.

For static IR drop, sign-off feeds each rail where an assumed chip grid on
TopMetal2 crosses the block's TopMetal1 straps of the same net. The chip grid
assumed here has east-west TopMetal2 straps 10 um wide, VDD centred at
y = 50 + 100 k um and VSS at y = 100 k um, over the whole block, so that
every TopMetal1 strap is fed every 100 um. The 3% of the supply is shared as
2% for the block, from these feed points, and 1% for the chip's grid above
them.

Clock and scan
--------------

``clk`` enters on the west edge. The tree keeps the cells' fanout limit of 8
(clusters of 8 sinks at most, 60 um across) and a skew of at most 0.15 ns.
The port budgets count from the mean arrival at the registers, and each
trellis stage has its own gated subtree, whose skew against the next
stage's falls on the stage-to-stage paths (*Specification*, Clocking). The
constraints are read again after the tree (``flow/post_cts.tcl``), and setup
and hold are repaired at the slow and fast corners with a hold margin of
0.1 ns for the SRAMs. The flow reads the functional constraints with
``scan_en`` left free, so that the chains' shift paths get their hold repair
too. Sign-off holds ``scan_en`` in each mode by case analysis.

Every flop is swapped for its scan twin after the floorplan
(``flow/scan_swap.tcl``), with its enable on ``scan_en``. After the first
global placement, ``flow/scan_stitch.tcl`` orders the scan flops along a
serpentine of 40 um slices that run east-west, every other one backwards, and
cuts it into eight chains that differ by one flop at most. Within a chain the
``ring_clk`` flops come first, and a lockup latch (``sg13g2_dllrq_1``, open
while ``ring_clk`` is low) stands where the chain passes to ``clk``. No chain
ends on a synchronizer's first stage. A tied scan output takes the chain's
last flop behind an output buffer. The stitching lists every chain in order
in ``build/layout/reports/ihp-sg13g2/rsse/base/scan_chains.txt``.

Running the layout
------------------

The layout runs from the top-level ``Makefile``. Each stage saves its
database, and reruns only when the content of its inputs changes: the
previous stage, its own scripts and its own section of ``flow/config.mk``.
The tools behind the stages are named in ``tools/``.

=================== =========================================================
Target              Result
=================== =========================================================
``floorplan``       outline, SRAMs, pins, scan flops, power grid
``place``           placement with stitched chains, ``build/layout/placed.def``
                    and ``global_placed.def``
``cts``             clock tree and its repair
``route``           global and detailed routing with fill cells
``final``, ``gds``  metal fill, extraction, ``build/layout/final/rsse.def``
                    and ``rsse.gds``
``views``           ``build/layout/views/``: abstract, Liberty at the slow,
                    typical and fast corners, netlist, SPEF, constraints
``picture``         ``build/layout/rsse.png`` from the placed DEF
``check-floorplan`` the checks below
=================== =========================================================

``NETLIST`` (default ``build/synth/rsse.v``), ``SDC`` and ``REVISION``
(``A`` or ``B``) can be given on the command line. ``LAYOUT_VARIANT=NAME``
builds beside the base layout, in ``build/layout/NAME/``, with any setting of
``flow/config.mk`` given on the same command line.

``make check-floorplan`` reads the placed DEF, the DEF after global placement
and the flow's settings, prints every item, and exits with 1 on any failure:

================== ==========================================================
Item               Passes when
================== ==========================================================
notch_routing      the notch is obstructed on every routing layer
notch_placement    no row or instance lies in the notch
outline_area       the L is 7 mm2 or less
macro_count        there are 18 SRAMs
utilization        within 1.5 points of 57.4% (revision A) or 62% (B)
macro              each SRAM is R0 or MX, inside the core, clear of the notch
                   and of other SRAMs, with 40 um free before its pin edge
channel            60 um or more between the engine strips and merge buffers
output_pin_strip   40 um or more between an SRAM and the notch above it
pin_sides          sample pins west, output pins on the notch's inner edges,
                   ring and test pins south, none above Metal5
scan_chains        eight chains from ``scan_in`` to ``scan_out`` hold every
                   scan flop once, with a lockup latch at each change of
                   clock and no synchronizer first stage at an end
scan_balance       the chains' lengths differ by 5% or less
routing_layers     the flow routes signals on Metal1 to Metal5 at most
grid_layers        Metal5 straps of both nets cross every SRAM over no more
                   than half its height, and nothing is on TopMetal2
================== ==========================================================

Views
-----

``make views`` writes one timing model per corner, each in a session of its
own and from constraints without the input drivers, and the abstract. The
abstract's OVERLAP is two boxes, (0, 0) to (3258.72, 1171.80) and
(0, 1171.80) to (2562.72, 2411.64), and its obstructions are cut back to the
same boxes.
TopMetal2 carries neither grid nor fill, so it stays free for the chip.
