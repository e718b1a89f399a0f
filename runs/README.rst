Layout runs
===========

Each row is one layout run. Runs 1 to 8 used a placeholder netlist of the
planned size: the top's ports, the 18 SRAMs under the RTL's instance paths,
and pipelined logic in the plan's units, 120,863 cells and 1.97 mm2 after scan
replacement. Runs T1, T2 and 9 used the first trial synthesis of the RTL,
243,450 cells, and run 10 the second, 247,673 cells. The
records beside this table give the cause and fix of each run that decided
something.

Slack is at the slow corner (setup) and the fast corner (hold), in ns, from
the flow's own timing: after placement on ideal clocks, after the tree with
placement parasitics, and after routing with extracted parasitics. Overflow is
the global router's total. DRC is the detailed router's count at the end.
Area is the utilization as the floorplan check measures it.

===== ========================== ============ ======== ======== ====== ========= ===== ========= ==================================
Run   Outline (um)               Stage        WNS      TNS      Hold   Overflow  DRC   Area      Record
===== ========================== ============ ======== ======== ====== ========= ===== ========= ==================================
1     3228.48 x 1946.70          placement    -0.277   -1.404                          59.4%     `01_macro_halo.rst`_
2     3228.48 x 1946.70          placement    -1.464   -23.582                         59.4%     `02_placement_repair.rst`_
3     3228.48 x 1946.70          placement    +0.031   0.000                           59.4%     `02_placement_repair.rst`_
4     3228.48 x 1988.28          routing      +0.134   0.000    +0.100 1314      42    57.4%     `03_channel_and_notch_pins.rst`_
5     3258.72 x 1965.60          routing      +0.046   0.000    +0.100 168       0     57.3%     `03_channel_and_notch_pins.rst`_
6     3258.72 x 1965.60          routing      +0.502   0.000    +0.100 42        0     57.3%     `04_sram_read_registers.rst`_
7     3258.72 x 1965.60          GDS, views   +0.428   0.000    +0.054 31        0     57.3%     `05_clock_skew.rst`_
8     3258.72 x 1965.60          GDS, views   +0.458   0.000    +0.021 100       0     57.3%     `08_shift_hold.rst`_
9     3258.72 x 2411.64          GDS, views   -0.527   -15.344  -0.015 234       0     72.6%     `09_committed_outline.rst`_
10    3258.72 x 2411.64          GDS, views   -0.237   -43.973  +0.051 1795      0     72.0%     `09_committed_outline.rst`_
11    3258.72 x 2411.64          GDS, views   +0.045   0.000    +0.040 1114      0     71.6%     `10_phase_margin.rst`_
12    3258.72 x 2411.64          GDS, views   -0.346   -6.029   -0.046 2004      0     71.6%     `10_phase_margin.rst`_
13    3258.72 x 2411.64          GDS, views   +0.045   0.000    +0.040 1114      0     71.6%     `10_phase_margin.rst`_
14    3258.72 x 2411.64          GDS, views   +0.008   0.000    +0.082           0     71.6%     `12_eco_stage.rst`_
15    3258.72 x 2411.64          GDS, views   +0.186   0.000    +0.078           0     71.6%     `12_eco_stage.rst`_
16    3258.72 x 2411.64          GDS, views   +0.186   0.000    +0.078 1298      0     71.6%     `12_eco_stage.rst`_
17    3258.72 x 2411.64          GDS, views   +0.192   0.000    +0.078 1298      0     71.6%     `12_eco_stage.rst`_
18    3258.72 x 2411.64          GDS, views   +0.103   0.000    +0.095 460       0     71.3%     `14_phase_bound.rst`_
19    3258.72 x 2411.64          routing      -0.036   -0.100   +0.099 1291      0     71.8%     `17_cell_area.rst`_
20    3258.72 x 2411.64          routing      +0.016   0.000    +0.091           0     70.4%     `17_cell_area.rst`_
21    3258.72 x 2411.64          routing      -0.096   -1.103   +0.061           0     70.4%     `17_cell_area.rst`_
22    3258.72 x 2411.64          routing      -0.042            +0.094                 70.7%     `17_cell_area.rst`_
23    3258.72 x 2411.64          GDS, views   -0.025   -0.041   +0.090 1651      0     72.0%     `19_release.rst`_
24    3258.72 x 2411.64          routing      +0.135   0.000    +0.078 2163      0     72.0%     `24_register_clock_gating.rst`_
25    3258.72 x 2411.64          GDS          -0.261   -58.399  +0.087           0               `24_register_clock_gating.rst`_
26    3258.72 x 2411.64          GDS          +0.117   0.000    +0.089 797       0     71.1%     `24_register_clock_gating.rst`_
27    3258.72 x 2411.64          GDS, views   +0.062   0.000    +0.107 996       0     73.0%     `26_false_lock_and_liberty.rst`_
T1    3258.72 x 2411.64          routing      -0.032   -0.059   +0.100 1366      0     73.1%     `06_trial_synthesis.rst`_
T2    3258.72 x 2411.64          placement    +0.202   0.000                           73.1%     `06_trial_synthesis.rst`_
T3    none                       synthesis                                                       `11_two_engines.rst`_
B1    3258.72 x 2411.64          GDS          -0.125   -11.4    +0.029           0     82.7%     `13_revision_b.rst`_
B2    3258.72 x 2411.64          GDS, views   +0.082   0.000    +0.022 2601      0     82.7%     `13_revision_b.rst`_
B3    3258.72 x 2411.64          GDS, views   +0.076   0.000    +0.019 2601      0     82.7%     `13_revision_b.rst`_
B4    3258.72 x 2411.64          GDS, views   -0.061   -0.154   +0.075 1599      0     83.3%     `13_revision_b.rst`_
B5    3258.72 x 2411.64          GDS, views   +0.001   0.000    +0.078 1599      0     83.3%     `13_revision_b.rst`_
B6    3258.72 x 2411.64          GDS, views   +0.115   0.000    +0.092 2523      0     83.3%     `13_revision_b.rst`_
B7    3258.72 x 2411.64          routing      -0.052   -0.052   +0.078           0     83.3%     `18_corner_scaling.rst`_
B8    3258.72 x 2411.64          routing      -0.285            +0.076                           `17_cell_area.rst`_
B9    3258.72 x 2411.64          routing      -0.249            +0.056                           `17_cell_area.rst`_
B10   3258.72 x 2411.64          GDS, views   +0.040   0.000    +0.077 1722      0     83.5%     `19_release.rst`_
B11   3258.72 x 2411.64          routing      -0.258            +0.078                 82.1%     `17_cell_area.rst`_
B12   3258.72 x 2411.64          GDS          -0.167            +0.049                           `24_register_clock_gating.rst`_
B13   3258.72 x 2411.64          routing      -0.147   -0.213   +0.029                           `24_register_clock_gating.rst`_
B14   3258.72 x 2411.64          GDS          +0.050   0.000    +0.038 1575      0     82.8%     `24_register_clock_gating.rst`_
B15   3258.72 x 2411.64          GDS, views   +0.180   0.000    +0.104 811       0     85.2%     `26_false_lock_and_liberty.rst`_
B16   3258.72 x 2411.64          tree         -0.626            +0.046                           `27_phase_step_frequency.rst`_
B17   3258.72 x 2411.64          routing      -0.503   -39.371  -0.029 1040                      `27_phase_step_frequency.rst`_
B18   3258.72 x 2411.64          global route -0.567                   1902                      `27_phase_step_frequency.rst`_
B19   3258.72 x 2411.64          routing      -0.554   -65.174  -0.068 1933                      `27_phase_step_frequency.rst`_
B20   3258.72 x 2411.64          GDS, views   +0.373   0.000    +0.108 1291      0     86.4%     `27_phase_step_frequency.rst`_
B21   3258.72 x 2411.64          GDS, views   -0.077            +0.089 1124      0               `28_startup_b.rst`_
B22   3258.72 x 2411.64          GDS, views   +0.174   0.000    +0.062 1124      0     87.0%     `28_startup_b.rst`_
B23   3258.72 x 2411.64          GDS, views   +0.174   0.000    +0.062 1124      0     87.0%     `29_routed_limits.rst`_
B24   3258.72 x 2411.64          GDS, views   +0.285   0.000    +0.062 527       0     86.4%     `30_noise_pass_b.rst`_
===== ========================== ============ ======== ======== ====== ========= ===== ========= ==================================

In runs 4 to 6 and T1 the WNS is the placement's, in runs 7 to 18 and B1 to
B6 the routed one; from run 14 on it is the flow's final report, after
the timing ECO stage. Hold is after the tree, and from run 7 on after
routing. Overflow was not kept for runs 14, 15 and B1. T3 is a synthesis and
bench trial at two engines, with no layout. B1 to B3 are revision B in the
frozen outline, built from ``eco/revision_b.patch``. Runs 19 to 23 and B8 to
B11 are built from the RTL with the sine table filled (RTL change after
freeze, below), and from run B7 on the flow times the slow and fast corners
at sign-off's capacitance scaling, so their slack reads up to 0.24 ns below
sign-off's. The WNS and hold in this table are the router's own final report,
which times with the kit folder's cell Liberty and the router's extraction;
the cause of its distance from sign-off, and the final report that now
agrees with sign-off within 0.003 ns on runs 23 and B10, are in
`20_final_timing.rst`_. Release 1.0.1's GDS step, revision B's extra DRC
rules and the README's picture are in `21_release_1_0_1.rst`_, and the CI's
final checks in `22_ci_final_checks.rst`_. The first estimate for release
1.1's register clock gating, with no layout yet, is in
`23_clock_gating_estimate.rst`_, and the flow change, the gated RTL and its
layouts (runs 24 to 26 and B12 to B14) in `24_register_clock_gating.rst`_.
From run 24 on the ECO stage extracts as sign-off does and the WNS and
hold are the final timing report's, and in runs 24 to 26 and B12 to B14
the flow times with sign-off's cell Liberty. Run 24 is release 1.0.1's netlist through that flow; runs 25, 26
and B12 to B14 are the gated RTL. The logs of runs 25, B12 and B13 were
overwritten by the next run, so their overflow is not given. Runs 23 and
B10 are the release layouts; their overflow is the global router's last
count. The logs of runs 22, B8, B9 and B11 were not
kept, so their DRC count is not given, and utilization was not measured on
B8 and B9. The
floorplan check on a damaged DEF is recorded in `07_check_on_bad_input.rst`_,
and its utilization item judged apart from the others, with the four-state
check's longer traffic, in `25_own_check_repairs.rst`_. Runs 27 and B15
carry the false-lock test and the merge's assertions out of reset, and are
repaired against the kit folder's cell Liberty (revision 0.1.4) while their
WNS and hold here are the final timing report's with sign-off's 0.1.3
(`26_false_lock_and_liberty.rst`_). Runs B16 to B20 carry revision B's
restart after a false lock (`27_phase_step_frequency.rst`_). B16 to B19 were
stopped, and their WNS and hold are the flow's where they stopped: after the
tree (B16), after the repair at global routing (B18), and on the routed
layout before the ECO stage (B17 and B19). ``make signoff`` from a fresh
clone of commit ``971393d`` rebuilt B20 byte for byte, together with run 27.
Runs B21 and B22 carry revision B's start frequency after a cold start
(`28_startup_b.rst`_): B21 is the first layout of that RTL, with its final
report's WNS and hold, and B22 is B21's routed database through the ECO
stage that hands far loads of failing nets to a buffer; it failed sign-off's
electrical check on one net. B23 is B22's routed database through the ECO
stage that upsizes the drivers of nets still near a limit and fails while a
limit is broken (`29_routed_limits.rst`_). B24 carries revision B's start
frequency after a block of noise, laid out again from synthesis with B23's
flow (`30_noise_pass_b.rst`_), and is revision B's current layout.

RTL freeze
----------

RTL freeze is declared at commit ``e651d09`` ("Add the whole RTL of revision
A at four engines"). Runs 13 to 18 and B1 to B6 were built from it (B1 to B6
with ``eco/revision_b.patch`` applied). The sign-off's reports on those
layouts called for changes in the flow, the scan stitching and the
constraints only, and run 18 changed a synthesis bound. The outline and the
pin placement were frozen with run 15, and ``flow/pin_order.txt`` holds the
pin order. Every later RTL change kept that outline and those pins.

RTL changes after freeze, each in revision A and in the patch:

- Release 1.0, for the design review's finding on reads past the end of
  arrays: the sine table names every entry and its peak is selected from
  the phase index (``rtl/rsse_engine_pkg.sv``, with every output unchanged).
  Runs 19 to 23 and B8 to B11 are built from it.
- Release 1.1, register clock gates on the trellis stages and on the
  registers with a load enable (commit ``04ed5f3``; every case's expected
  output unchanged). Runs 25, 26 and B12 to B14 are built from it.
- Release 1.1, recovery from false lock (commit ``e9a73db``, which changes
  the output after a slip) and the merge's assertions out of reset (commit
  ``148a5ee``, which changes no output). Runs 27 and B15 are built from
  them.
- Release 1.1, revision B only: the restart after a false lock keeps a
  frequency, and the engine registers its start choice a cycle ahead
  (``eco/revision_b.patch``; the output changes after a slip in revision B
  alone). Runs B16 to B20 are built from it.
- Release 1.1, revision B only: a block whose chain's previous block started
  cold starts with no frequency (commit ``4af96a1``; the output changes in
  the second pass after every core reset and after a restart after noise,
  in revision B alone). Runs B21 and B22 are built from it.

.. _01_macro_halo.rst: 01_macro_halo.rst
.. _02_placement_repair.rst: 02_placement_repair.rst
.. _03_channel_and_notch_pins.rst: 03_channel_and_notch_pins.rst
.. _04_sram_read_registers.rst: 04_sram_read_registers.rst
.. _05_clock_skew.rst: 05_clock_skew.rst
.. _06_trial_synthesis.rst: 06_trial_synthesis.rst
.. _07_check_on_bad_input.rst: 07_check_on_bad_input.rst
.. _08_shift_hold.rst: 08_shift_hold.rst
.. _09_committed_outline.rst: 09_committed_outline.rst
.. _10_phase_margin.rst: 10_phase_margin.rst
.. _11_two_engines.rst: 11_two_engines.rst
.. _12_eco_stage.rst: 12_eco_stage.rst
.. _13_revision_b.rst: 13_revision_b.rst
.. _17_cell_area.rst: 17_cell_area.rst
.. _18_corner_scaling.rst: 18_corner_scaling.rst
.. _19_release.rst: 19_release.rst
.. _20_final_timing.rst: 20_final_timing.rst
.. _21_release_1_0_1.rst: 21_release_1_0_1.rst
.. _22_ci_final_checks.rst: 22_ci_final_checks.rst
.. _23_clock_gating_estimate.rst: 23_clock_gating_estimate.rst
.. _24_register_clock_gating.rst: 24_register_clock_gating.rst
.. _25_own_check_repairs.rst: 25_own_check_repairs.rst
.. _26_false_lock_and_liberty.rst: 26_false_lock_and_liberty.rst
.. _27_phase_step_frequency.rst: 27_phase_step_frequency.rst
.. _28_startup_b.rst: 28_startup_b.rst
.. _29_routed_limits.rst: 29_routed_limits.rst
.. _30_noise_pass_b.rst: 30_noise_pass_b.rst
.. _14_phase_bound.rst: 14_phase_bound.rst
