Run 9: the trial synthesis in the committed outline
===================================================

The first trial synthesis needs an L of about 8.3 mm2 at 57.4% (run T1), so
the committed outline is the largest that the requirements allow, 7.00 mm2,
with the lower band at 683.65 um and the upper band at 822.98 um. Run 9 took
the trial synthesis through every stage in it, with the flow's constraints
leaving ``scan_en`` free (run 8) and the clock skew bounded (run 7). The
floorplan check fails on utilization alone::

    FAIL utilization: 72.59% (256073 cells, 3.4131 mm2 over 4.7017 mm2 =
    L core 6.9160 less SRAMs 2.2144), target 57.4% +- 1.5
    check_floorplan: 1 item(s) failed

==================================== =================
Figure                               Run 9
==================================== =================
WNS, TNS after placement (ns)        +0.063, 0.000
WNS, TNS after the tree (ns)         -0.014, -0.048
Hold after the tree (ns)             +0.100
Global routing overflow              234
Detailed routing violations          0
WNS, TNS after routing (ns)          -0.527, -15.344
Hold after routing, fast corner (ns) -0.015
Clock skew after the tree (ps)       260 (clk), 45 (ring_clk)
==================================== =================

After routing, with extracted parasitics, these are the worst ends at the
slow corner:

=========================================================== ==================================================================== ==========
Start                                                       End                                                                  Slack (ns)
=========================================================== ==================================================================== ==========
``g_engine[3].u_engine.u_trellis.slot_phase[0]``            ``g_engine[3].u_engine.g_survivor[1].u_memory.u_macro/A_ADDR[8]``    -0.53
``g_engine[3].u_engine.u_trellis.r_phase[0][8]``            ``g_engine[3].u_engine.u_trellis.s_rotated_q[0][8]``                 -0.30
``g_engine[3].u_engine.u_trellis.s_rotated_q[1][3]``        ``g_engine[3].u_engine.u_trellis.a_error[1][3][6]``                  -0.18
``g_engine[3].u_engine.u_trellis.u_context[59]``            ``g_engine[3].u_engine.u_trellis.r_isi_q[1][8]``                     -0.18
``g_engine[2].u_engine.u_trellis.a_choice[1][1][0]``        ``g_engine[2].u_engine.u_trellis.u_error[1][4]``                     -0.14
=========================================================== ==================================================================== ==========

The first is a survivor memory's port A address. It is computed in the
traceback from ``slot_phase`` through about twenty gates (5.4 ns) and goes
to the SRAM unregistered. The SRAM wants 0.28 to 0.34 ns of hold on its
address at the fast corner, and the hold repair put 1.7 ns of delay cells in
front of the pin, which the slow corner then cannot afford. An address
register in front of each SRAM input, like the one behind each DOUT, would
leave only the hold padding on that path. The others are the rotate, slice
and update stages of the trellis loop, whose placed slack was 0.2 to 0.4 ns
(run T1), now lost to the routed wires.

``signoff run --early`` on the placed DEF, first of run T1 with a design
description written for the purpose and then of run 10 with the project's
own configuration, passed lock, constrained (19 of 19) and exceptions (3 of
3) both times. It failed sdc on the scan ports alone, since in the functional
mode ``scan_in`` and ``scan_out`` carry delays of 0 ns that no port budget of
the limits covers::

    FAIL  sdc          19 of 21 items passed, 159 s
        fail input_delay/func: scan_in[1], scan_in[2], scan_in[7]: no
        [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at
        slow_1p08V_125C)

Placement was not applicable, since the kit needs no taps.

Run 10 repeated this with the second trial synthesis (247,673 cells, 19,772
flip-flops). It placed at 72.0% with +0.325 ns, kept +0.194 ns after the tree
and routed with no violation, at -0.237 ns and -43.97 ns of TNS after
extraction. The address path above is gone from the worst list. What remains
is the slice stage (``s_rotated_q`` to ``a_error`` and ``a_projection``, down
to -0.24 ns), the update stage (``a_choice`` to ``u_phase``, -0.21 ns) and an
input buffer's read register into the rotate stage (``u_odd_buffer.b_read_data``
to ``s_rotated_q``, -0.23 ns). The global router's tightest spot is still the
distributor in the west column, with an overflow of 1795.

Not run: the full sign-off, and the drop analysis with the chip grid.
