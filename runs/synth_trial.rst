Trial synthesis of revision A
=============================

The first RTL of revision A that elaborated whole (26 files, top ``rsse``,
``ENGINES`` = 4) was synthesized with ``make synth`` against
``constraints/func.sdc`` at the slow corner (1.08 V, 125 C), with the
technology LEF for the wire estimate and every register kept under its RTL
name. The run took 24 s of wall time on 4 threads. The netlist is
``build/synth/rsse.v``, and the figures below come from the reports beside it.

Result: revision A is far over its planned size
-----------------------------------------------

At four engines the netlist holds 238,291 logic cells without buffers and
ties. That is 2.2 times the planned 110,000 cells and 1.8 times the threshold
of 130,000 cells at which the engine must become a hardened partition and the
plan be reviewed again (Design review, case R9). Revision B, at about 8% more
logic, would reach some 257,000 cells, beyond what the sign-off fits in one
level at 130 nm (about 150,000).

The area tells the same story. The standard cells take 3.08 mm2 against the
plan's estimate of about 1.9 mm2 for revision A. With the 18 SRAMs
(2.21 mm2) in the first outline of about 6.0 mm2, the cells alone would fill
81% of the free area, against 57% planned. Sized for revision B at 62%, the
outline would need about 7.6 mm2, over the 7 mm2 that the requirements allow.

=============================== ============= ============
Figure                          Plan          Trial, E = 4
=============================== ============= ============
Logic cells, no buffers or ties about 110,000 238,291
All cells                                     243,450
Buffers                                       5,099
Tie cells                                     42
Inverters (in the logic count)                33,855
Flip-flops                                    18,844
Clock gates                                   70
SRAMs                           18            18
Standard-cell area (mm2)        about 1.9     3.08
SRAM area (mm2)                 about 2.8     2.21
=============================== ============= ============

Cells by unit
-------------

The trellis accounts for 69% of the logic. It completes one trellis step of
one block in every cycle, for four survivors and 16 branches in parallel, and
its largest operators are the rotation products (9 x 8 bits) and the
phase-gain products (17 x 9 bits). The traceback with its re-tracking pass and
the prefilter's tap products come next.

=========================== ========== ========== ============== ===================
Unit                        All cells  Logic      Logic (mm2)    Per engine (logic)
=========================== ========== ========== ============== ===================
Trellis (4)                 164,300    163,760    1.881          40,940
Traceback (4)               38,576     37,429     0.531          9,233 to 9,416
Engine control, buffers (4) 15,247     13,351     0.271          3,312 to 3,354
Prefilter                   14,316     13,827     0.155
Merge                       6,209      5,775      0.110
Distributor                 1,301      1,199      0.023
Register ring               1,339      1,206      0.026
Top (resets, field copy,    2,162      1,744      0.036
output registers)
Total                       243,450    238,291    3.034
=========================== ========== ========== ============== ===================

``build/synth/synth_units.rpt`` gives every unit instance, and
``synth_cells_by_module.rpt`` the cells of each.

Timing at 8 ns
--------------

By the synthesis estimate of wires and an ideal clock, the worst setup slack
is -2.25 ns and the total -6,186 ns over 4,363 failing endpoints. All the
worst paths lie inside the trellis and the traceback's re-tracking, and the
prefilter's products follow:

=================================================== ========= ========== ==========================================
Endpoint group (all engines)                        Endpoints Worst (ns) Start of the worst path
=================================================== ========= ========== ==========================================
``u_trellis/s_rotated_q``, ``s_rotated_i``          316       -2.25      ``u_trellis/r_phase`` (phase to rotation)
``u_trellis/r_isi_i``, ``r_isi_q``                  248       -2.18      ``u_trellis/u_context`` (feedback tap)
``u_trellis/a_projection``, ``a_error``             2,176     -1.98      ``u_trellis/s_rotated_i``
``u_trellis/r_phase``                               184       -1.92      ``u_trellis/u_context``
``u_trellis/u_metric``, ``u_choice``, ``u_phase``,  816       -1.79      ``u_trellis/a_choice``
``u_error``
``u_prefilter/product_q``, ``product_i``            99        -1.54      ``u_prefilter/sample_i``
``u_traceback/rr_isi_q``, ``ru_rotated_q``          62        -1.54      ``u_traceback/ru_label``, ``rr_phase``
``u_merge/fill``                                    21        -0.62      ``u_merge/rotation``
Eleven other groups                                 441       -1.78
=================================================== ========= ========== ==========================================

The worst path runs from ``g_engine[3].u_engine/u_trellis/r_phase[0][8]`` to
``g_engine[3].u_engine/u_trellis/s_rotated_q[0][9]``: the sine and cosine
lookup and the rotation product share one stage of the four-cycle loop.
``build/synth/synth_failing.rpt`` lists every group with its worst path.

The SRAM read stage meets the clock. Timed in a static timing session on the
netlist without wires, the worst clk path is the survivor memory's read into
its wrapper register, at +0.66 ns, and the trellis paths meet, so the misses
above come from the wire load of the large arithmetic. That session also
shows the reset recovery checks failing by 3.1 ns, because the reset nets are
left unbuffered for the layout.

Equivalence and constraints
---------------------------

The equivalence check (``make equiv-synth``) proved the netlist equal to the
RTL in 4 min 42 s, with both clocks listed, the 18 SRAMs compared at their
pins, and the checks of pulses on clocks and resets left out. Two settings
were needed. The reference holds unknown values, where the RTL reads past the
end of small arrays (``rsse_traceback.sv``, ``rsse_engine.sv``,
``rsse_engine_fifo.sv``) and in the sine and cosine tables, so an unknown in
the RTL may match any value. And registers are matched by function rather than
one to one, because the arrays that the reference keeps as memories leave 376
registers without a named partner.

The early sign-off on this netlist passed its constraint checks in both modes
(``sdc``, ``constrained``, ``exceptions``, ``lock``), and a static timing
session found ``check_setup`` clean in both modes.

Not checked
-----------

Synthesis times setup at the slow corner only. Hold is left to the layout,
where the SRAM data inputs will need it (-0.80 ns at ``B_DIN`` with ideal
clocks). Scan is not inserted yet, so the shift mode was timed on functional
paths only.
