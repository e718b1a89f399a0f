Runs T1 and T2: the first trial synthesis
=========================================

The first trial synthesis of revision A at four engines has 243,450 cells,
18,844 of them flip-flops, and 3.079 mm2 of standard cells, against the plan's
estimate of about 110,000 cells. Each trellis has 41,075 cells. After scan
replacement and global placement the netlist measures 3.436 mm2 in 255,792
cells, 1.75 times the planned size.

At revision A's 57.4% that area needs 5.99 mm2 free, so an L's core of
8.20 mm2 and an L of about 8.3 mm2, over the 7 mm2 of the requirements. The
trial therefore used the largest L that the requirements allow: the same
width, the lower band at 683.65 um and the upper band at 822.98 um, a die of
3258.72 x 2411.64 um and an L of 6.996 mm2. Utilization is 73.1%, and the
floorplan check fails on that item alone::

    FAIL utilization: 73.08% (255792 cells, 3.4358 mm2 over 4.7017 mm2 =
    L core 6.9160 less SRAMs 2.2144), target 57.4% +- 1.5

Even so it placed, closed setup after placement (-0.032 ns in T1, +0.202 ns
in T2) and after the tree (+0.131 ns, hold +0.100 ns), and routed with no
violation and no antenna fault. The global router's overflow of 1366 tracks
sat in the west column, where the distributor fans the samples out to all
four engines, no longer in the channel.

With the read registers at their pins (T2, see run 6) every remaining path
is logic inside the engines. These are the worst ends after placement, at the
slow corner on ideal clocks:

=========================================================== ===================================================== ==========
Start                                                       End                                                   Slack (ns)
=========================================================== ===================================================== ==========
``g_engine[1].u_engine.u_trellis.s_rotated_i[0][1]``        ``g_engine[1].u_engine.u_trellis.a_error[0][3][0]``   +0.20
``g_engine[1].u_engine.u_trellis.u_error[1][16]``           ``g_engine[1].u_engine.u_trellis.r_phase[1][15]``     +0.34
``g_engine[3].u_engine.u_traceback.ru_rotated_i[2]``        ``g_engine[3].u_engine.u_traceback.rr_phase[15]``     +0.34
``g_engine[1].u_engine.u_trellis.a_choice[1][2][0]``        ``g_engine[1].u_engine.u_trellis.u_metric[2][2]``     +0.35
``g_engine[3].u_engine.u_trellis.a_choice[0][2][1]``        ``g_engine[3].u_engine.u_trellis.u_phase[2][12]``     +0.37
=========================================================== ===================================================== ==========

The stage that closes the phase update (``u_error`` to ``r_phase`` in the
trellis, ``ru_rotated_i`` to ``rr_phase`` in re-tracking) keeps 0.34 ns of
placed slack. The timing budgets ask for 1.0 ns there, for revision B's extra
adder, so these two stages need work in the RTL before revision B can close.
The placement repair had pulled all five stages from the synthesis estimate
of -2.25 ns to between +0.2 and +0.4 ns, so their slack says more about the
repair's effort than about spare time.

Not run: routing of T2, extraction and sign-off of either run.
