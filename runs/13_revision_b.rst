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

Both runs used revision B's synthesis of this commit's patch: 265,376 logic
cells (271,510 cells in all, 22,492 flip-flops), against 235,949 logic cells
(241,128 in all, 18,556 flip-flops) for revision A in run 16, 12.5% more.
B1 was built with an earlier, uncommitted state of the flow, B2 with the
ECO stage of layout run 16, and B3 with this commit's flow, whose ECO stage
also repairs slew and capacitance on the extracted wires (run 17). B3
repeated B2 up to the routed database and reran only the ECO stage and
finishing; its ECO resized 18 cells and added 8 buffers for 13 capacitance
and 1 slew violation, then repaired setup at 110 endpoints and added 325 hold
buffers, and routed 1020 nets again with no violation left. Slack is the flow's, in ns, at the slow
corner (setup) and fast corner (hold) on extracted wires.

=============================== ============ ============ ============ ============
Figure                          Run 17 (A)   B1           B2           B3
=============================== ============ ============ ============ ============
Cells placed                    253,195      286,544      286,544      286,544
Utilization over the L          71.58%       82.65%       82.65%       82.65%
Placed cell area (mm2)          3.3657       3.8860       3.8860       3.8860
Global route overflow           1298         not kept     2601         2601
Routed setup, before the ECO    +0.208       -0.170       -0.439       -0.439
Routed setup, after the ECO     +0.208       -0.106       +0.140       +0.134
Final setup                     +0.192       -0.125       +0.082       +0.076
Final hold                      +0.078       +0.029       +0.022       +0.019
Router DRC                      0            0            0            0
Scan chains                     8, 2319-2320 8            8, 2811-2812 8, 2811-2812
Pin order against the frozen    same         same         same         same
=============================== ============ ============ ============ ============

In B2 and B3 the misses before the ECO were all on the ``out_ready`` input,
whose budget of 3.6 ns leaves 4.4 ns for the path into the output register,
and the ECO cleared them. After the ECO the worst paths are the slice stage's SRAM
read into the rotated sample (+0.14 ns). B1's misses stood in the slice stage
(``s_rotated`` to ``a_error``) and the ACS.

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
"pin_order", "outline"]``. ``signoff run signoff/rsse.toml --only
frozen,placement,routing,slack,electrical -j 8`` was started on B3 in the copy.
When this record was written it had printed:

.. code-block:: text

   signoff 1.6d: rsse-b (block, ihp-sg13g2); logs in /var/cache/rsse-build/revb/so_b3
   PASS  placement    3 of 3 items passed, 156 s
   PASS  frozen       3 of 3 items passed, 929 s

So revision B keeps revision A's outline, pins and pin order, as the
sign-off judges them. Its routing, slack and electrical checks had not ended,
and no whole sign-off of revision B has been run. Revision B is therefore not
signed off.
