Cell area: where it goes, and two attempts to reduce it
=======================================================

At the planned size of the trial synthesis the 7 mm2 cap on the outline
binds: revision A places at about 71% and revision B at about 83% of the L's
free area, against the specification's 57% and 62%. Before trying to reduce
the area, the placed cell area of layout runs 18 and B6 was measured by class
with ``scripts/cell_area.py`` on the final DEFs (fill, taps and SRAMs apart).

========================== ================= ========= ================= =========
Class                      Run 18, um2       Share     Run B6, um2       Share
========================== ================= ========= ================= =========
Flip-flops and latches     1,179,881         32.9%     1,430,123         35.4%
Clock gates                2,159             0.1%      2,159             0.1%
Clock tree buffers         63,386            1.8%      65,514            1.6%
Tie cells                  45,186            1.3%      48,350            1.2%
Hold delay cells           28,943            0.8%      24,335            0.6%
Port buffers               991               0.0%      777               0.0%
Repair buffers             187,469           5.2%      191,994           4.7%
Logic remapped by repair   255,649           7.1%      154,115           3.8%
Logic from synthesis       1,826,257         50.9%     2,127,803         52.6%
All standard cells         3,589,921                   4,045,170
========================== ================= ========= ================= =========

Scan flip-flops and the logic of synthesis are 84% to 88% of the area. The
buffering that the layout adds (tree, repair and hold cells) is 7% to 8%, and
the hold cells alone under 1%. The floorplan check's utilization is measured
after global placement, before the tree and repair, so only synthesis and
the tie cells move it. The ties (one per tied pin, 1.3%) are placed by the
flow's own tie repair and were not changed.

Attempt 1: synthesis at high effort
-----------------------------------

Synthesis was run at ``-effort high`` in place of the default, with the same
bounds on the phase-update stages. ``-goal area`` was tried first and saved
only 0.13% of cell area in synthesis, so it went no further. Runs 19 and 20
are revision A on the RTL with the sine table filled (Run records, reads past
the end of arrays), at the default and at high effort.

=================================== ============ ============
Figure (revision A)                 Run 19       Run 20
=================================== ============ ============
Synthesis effort                    default      high
Standard-cell area after synthesis  3,023,711    2,959,618
Utilization after global placement  71.77%       70.39%
Setup after the tree (flow)         +0.183       +0.218
Setup after the ECO (flow, final)   -0.036       +0.016
Final standard-cell area            3,552,134    3,511,265
Logic from synthesis                1,924,786    1,853,616
Logic remapped by repair            105,255      167,012
Repair buffers                      190,942      168,289
Hold delay cells                    40,113       37,112
=================================== ============ ============

Revision A gains 1.4 points of utilization and 1.2% of final area. Revision B
did not hold timing at high effort. Its runs in the same outline gave these
sign-off results (``signoff run ... --only slack,electrical``):

===== ================ ===================== ============ ==================
Run   Synthesis        Sine peak select      Utilization  Sign-off setup
===== ================ ===================== ============ ==================
B8    high             from the folded index              -0.272
B10   default          from the phase index  83.47%       +0.036
B11   high             from the phase index  82.08%       -0.059
===== ================ ===================== ============ ==================

B8 failed on one SRAM read port whose clock gate hangs on a long leaf net of
the tree (0.55 pF of wire, 0.66 ns of slew at the gate), and B11 on a
traceback path. High effort is therefore not kept, and synthesis stays at the
default effort. The flow's own final report read up to 0.24 ns below
sign-off in these runs, and the cause of that difference was not found.

Attempt 2: smaller hold margin
------------------------------

The ECO stage now reads the fast corner at sign-off's minimum capacitance, so
the flow's hold repair no longer rests on nominal wires. Run 21 repeats run 20
with ``HOLD_SLACK_MARGIN`` at 0.05 ns in place of 0.1 ns.

=================================== ============ ============
Figure (revision A)                 Run 20       Run 21
=================================== ============ ============
Hold delay cells                    3,003        2,467
Their area                          37,112       29,782
Final standard-cell area            3,511,265    3,508,035
Setup (flow, final)                 +0.016       -0.096
Hold (flow, final)                  +0.091       +0.061
=================================== ============ ============

The margin took 0.1% of cell area off and cost 0.11 ns of setup and 0.03 ns
of hold, so it is not kept.

Result
------

Neither attempt is kept, and the release layouts (runs 23 and B10) are built
at the default effort with a hold margin of 0.1 ns. Their utilization is
72.01% for revision A and 83.47% for revision B. The cap of 7 mm2 on the
outline is the cause: at these sizes the specification's 57% and 62% would
need an L of about 8.6 mm2 for revision B. The ``floorplan`` row of
``signoff/pending`` gives these figures.

Not run: a tie cell shared by several tied pins, and a useful-skew or
tree-balancing change against the hold cells, which are under 1% of the area.
