Runs B1 to B3: revision B in the frozen outline
===============================================

Revision B adds the frequency integrator of the specification (Revision B) to
every survivor's phase loop. ``eco/revision_b.patch`` holds the change to the
RTL, the reference model, the case generator, the testbench and the
sign-off's revision variable; ``make revb-source`` copies the tree into
``build/revb/src`` and applies it without fuzz, and the copy is built by the
same Makefile, flow and scripts as revision A, in the same outline and with
the same pins.

Function
--------

``make revb-cases`` regenerates every case with the patched generator:
revision A's cases, which have a frequency gain of 0, must come out
unchanged, and the reference model checks them all and the two revision B
cases, ``frequency`` and ``frequency_limit``. ``make revb-bench`` runs every
testbench run of revision A and those two on the patched RTL in Verilator.
On this commit's patch, ``make revb-cases`` passed (every revision A case
unchanged, the model matching all cases), and ``make revb-bench`` passed all
twelve runs in Verilator with these figures:

.. code-block:: text

   frequency.log:FIGURE frequency_label_errors 3
   outstall.log:FIGURE symbols_per_kcycle_after_stall 2000
   startup.log:FIGURE startup_label_errors 4
   workload.log:FIGURE zero_gain_differing_symbols 0
   workload.log:FIGURE symbols_per_kcycle 2000

The two revision B cases fail on revision A's RTL, so they measure the new
loop (seen on an earlier state of the same patch, when the cases were
written). The plan's acquisition case still fails on revision B's model, with
the same 4035 label errors as revision A, because its frequency gain is 0.

Layout
------

B1 to B3 used revision B's synthesis with the 6.8 ns phase-update bound:
265,376 logic cells (271,510 cells in all, 22,492 flip-flops), against
235,949 logic cells (241,128 in all, 18,556 flip-flops) for revision A in run
16, 12.5% more. B1 was built with an earlier, uncommitted state of the flow, B2 with the
ECO stage of layout run 16, and B3 with this commit's flow, whose ECO stage
also repairs slew and capacitance on the extracted wires (run 17). B3
repeated B2 up to the routed database and reran only the ECO stage and
finishing; its ECO resized 18 cells and added 8 buffers for 13 capacitance
and 1 slew violation, then repaired setup at 110 endpoints and added 325 hold
buffers, and routed 1020 nets again with no violation left. Slack is the flow's, in ns, at the slow
corner (setup) and fast corner (hold) on extracted wires.

=============================== ============ ============ ============ ============ ============ ============ ============
Figure                          Run 17 (A)   B1           B2           B3           B4           B5           B6
=============================== ============ ============ ============ ============ ============ ============ ============
Cells placed                    253,195      286,544      286,544      286,544      289,096      289,096      289,096
Utilization over the L          71.58%       82.65%       82.65%       82.65%       83.32%       83.32%       83.32%
Placed cell area (mm2)          3.3657       3.8860       3.8860       3.8860       3.9173       3.9173       3.9173
Global route overflow           1298         not kept     2601         2601         1599         1599         2523
Routed setup, before the ECO    +0.208       -0.170       -0.439       -0.439       -0.032       -0.032       +0.089
Routed setup, after the ECO     +0.208       -0.106       +0.140       +0.134       -0.025       +0.027       +0.153
Final setup                     +0.192       -0.125       +0.082       +0.076       -0.061       +0.001       +0.115
Final hold                      +0.078       +0.029       +0.022       +0.019       +0.075       +0.078       +0.092
Router DRC                      0            0            0            0            0            0            0
Scan chains                     8, 2319-2320 8            8, 2811-2812 8, 2811-2812 8, 2811-2812 8, 2811-2812 8, 2811-2812
Pin order against the frozen    same         same         same         same         same         same         same
=============================== ============ ============ ============ ============ ============ ============ ============

In B2 and B3 the misses before the ECO were all on the ``out_ready`` input,
whose budget of 3.6 ns leaves 4.4 ns for the path into the output register,
and the ECO cleared them. After the ECO the worst paths are the slice stage's SRAM
read into the rotated sample (+0.14 ns). B1's misses stood in the slice stage
(``s_rotated`` to ``a_error``) and the ACS.

B4 is revision B with the 5.8 ns bound of run 18 and the ECO stage of run
18, built at 6 threads as B3 was: 267,926 logic cells (274,055 in all). Its
frequency term keeps 0.660 ns of placed slack in the trellis's update
stage and 0.738 ns in re-tracking (``make phase-slack`` in the copy). B4
misses the flow's final setup by 0.061 ns at four endpoints. Two paths
stand out in the reports:

- ``in_valid`` into the prefilter's ``sample_i[0][0]`` spends 3.2 ns in the
  port budget and 1.3 ns in two hold delay cells ahead of the register;
- the distributor's ``zeroing`` register into ``buf_addr`` starts behind a
  0.77 ns hold delay cell on its output and is clocked 0.28 ns later than
  its capture register.

The ECO's setup repair made no change on either. It judged every step
dearer in area than the slack it gained and took each one back. A scratch
trial that repeated the repair with area weighted far more lightly (a
tool option, 17.9% of area for 1% of the period) took every step back
too. The misses come from delay cells that the flow's hold repair put on
shared segments, together with clock skew.

B5 repeats B4 up to the routed database with this commit's ECO stage. Where
setup repair leaves a miss, the stage removes every delay cell on the
failing paths (four in B5), repairs hold again, which buffers the
hold-critical loads alone, and repairs setup once more if hold repair broke
it. B5 meets the flow's timing by 0.001 ns (setup) and 0.078 ns (hold), with
no router violation. The worst paths now run from the trellis's rotated
sample into the projection (+0.00 ns) and from ``zeroing`` into
``buf_addr`` (+0.01 ns). Revision A's run 18 skips the new step, since its
setup repair closes, and a scratch rebuild with this ECO stage gave a final DEF
identical to run 18's.

B6 is B5 with the scan stitching that keeps a synchronizer's first stage off
the lockup latch (see the sign-off below). The new chain order changes the
placement from the first stitch on, so B6 is a new layout from global
placement. Its setup repair closed without the ECO's new step, and it keeps
0.958 ns of placed slack at the trellis's phase update and 1.097 ns in
re-tracking.

The outline
-----------

The utilization is measured by the floorplan check
(``make check-floorplan``, ``REVISION=B`` in the copy) as placed cell area
over the L's core less the SRAMs: 4.7017 mm2 = 6.9160 mm2 of core less
2.2144 mm2 of SRAMs. The specification asks for 62% in revision B and about
57% in revision A. The outline is already the largest L that the
requirements allow (6.996 mm2), so neither target can be met in it:

- at 62%, revision B's 3.8860 mm2 of cells need 6.268 mm2 beside the SRAMs,
  a core of about 8.48 mm2 and an L of about 8.56 mm2;
- in that outline revision A would stand at 53.7%.

The outline and the pins were frozen as they are, with both utilizations
listed as open (``floorplan`` in ``signoff/pending``). B3 shows that revision
B routes and meets the flow's timing at 82.65% in it, with no change to the
die, the core or the pins (``make check-pins`` in the copy passes).

Sign-off of revision B
----------------------

The copy's ``signoff/rsse.toml`` names revision ``b`` and holds
revision A's final DEF as ``[frozen] start`` with ``keep = ["pins",
"pin_order", "outline"]``. Its ``lock`` check reads the reference limits
from a folder beside the checkout, which the copy under ``build/`` does not
have, so it reports not applicable there. Revision A's whole run compares
the same limit files.

A whole run on B3 was stopped early once the frozen and placement checks had
passed. A whole run on B5, ``signoff run signoff/rsse.toml -j 4`` in the
copy, failed its crossings check:

.. code-block:: text

   signoff 1.6d: rsse-b (block, ihp-sg13g2); logs in /var/cache/rsse-build/revb/so_b5
   PASS  bench        16 of 16 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 436 s
   PASS  equiv        6 of 6 items passed, 514 s
   PASS  frozen       3 of 3 items passed, 1039 s
   PASS  gatesim      24 of 24 items passed, 1176 s
   FAIL  crossings    4 of 5 items passed, 1442 s
           fail reset/rst_n: ring_rst_n to u_ring_reset_sync.u_sync.meta: stage 1 of 2 (u_ring_reset_sync.u_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_ring_reset_sync.u_sync.q

Design, size, placement, antenna and structure had passed as well. The run
was stopped after 26 minutes, because the failure called for a new stitch
and the run and the rebuild together would not fit in memory. The stitching
now keeps a first stage off the lockup latch, and B6 was built with it.

A whole run on B6 passed crossings and frozen, and the slack check over
every mode and corner, but failed its electrical check on one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 1289 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew152855/A 2.697 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst load_slew152855/A 2.697 ns (at most 2.507)

The pin is the end of a net between two slew buffers of the flow's repair,
placed 0.14 mm apart in x and 0.74 mm in y on either side of the middle SRAM
rows. The router took the net west along the top of those rows to the west
column, down past them and back east, about 3.4 mm of wire. The flow's own
extraction after the ECO reports no slew violation on it, and the ECO's slew
margin of 20% did not cover the difference. A fix must either keep such a
net off the detour or repair slew with a margin that covers the sign-off's
extraction. Both change the ECO stage for revision A too and call for its
sign-off again, so neither was tried here. Revision B is therefore not
signed off, and the miss is listed in ``signoff/pending``.

Every other check of that run that had ended when this record was written
passed: design, size, bench (16 of 16), placement, structure, antenna,
coverage, grid, crossings, equiv, frozen, parasitics, slack (39 of 39),
corners, gatesim (24 of 24), macros, drc (main rules), mutants (the same two
survivors as revision A's), lvs, constrained, exceptions, clocks, sdc,
power, rtl and ir. The lock check is not applicable in the copy, as said
above, and the routing check had not ended.
