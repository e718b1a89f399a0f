Register clock gating
=====================

Release 1.1 gates the clocks of the trellis stages and of the registers with
a load enable (*Specification*, Clocking), to bring the sustained-workload
power 8% below release 1.0's. This record covers the flow change that came
first, the gated RTL and its first layouts in both revisions.

Flow timing against sign-off first
----------------------------------

The final-timing comparison of release 1.0.1 (`20_final_timing.rst`_) showed
the flow timing up to 0.4 ns pessimistic: every stage read the kit folder's
cell Liberty (revision 0.1.4) where sign-off reads the platform's copy
(0.1.3), and the ECO stage timed the router's own extraction. Both were
changed before any gate went in. The flow and synthesis now read the
platform's Liberty, and the ECO stage writes a DEF of its database and
extracts it in the open extractor with the kit's rules, as ``make
parasitics`` and sign-off do.

Run 24 is release 1.0.1's netlist through the changed flow, in a scratch
checkout. Its ECO stage ended at the slack that the final timing then read:

::

   eco: after repair
   worst slack max 0.135
   worst slack min 0.088

   func slow setup 0.1349        (final timing, run 24)
   func fast hold 0.0781

The ECO stage now takes about 2.5 minutes for each extraction, three to four
times a run. With less over-repair the standard cells took 3.530 mm2 against
3.586 mm2 in run 23, and sign-off's power check gave 280.69 mW against
282.61 mW.

Gates in the RTL
----------------

The gated RTL adds 65 gates to the 70 of release 1.0 (*Specification*,
Clocking). Two findings shaped it:

- With one gate per array entry, sign-off's RTL reader refused the arrays
  (``write clock 1 is incompatible with other clocks``) and left them as
  memories that no Liberty file holds. Every register array therefore has one
  gate for all its entries, with the entry decode kept as the hold select. On
  the workload an array is written in 0.1 to 9% of the cycles, so the shared
  gate holds nearly as often as per-entry gates would.
- In the merge, a gate on the turn registers (17 registers, whose enable is
  a 7-bit compare behind a 4-to-1 selection) stalled the workload at 19,200 of
  19,456 output pairs in a trial. That group was left ungated and the cause
  was not examined further.

``make enable-slack`` on the release layouts put every load-enable group's
hold select at 0.745 ns of setup slack or more (the prefilter's, behind
``in_valid``, which stays ungated); no group fell under the 0.7 ns rule.

Synthesis of revision A: 239,469 cells, 135 gates and 2,997,906 um2 of
standard cells (3,035,965 um2 in release 1.0.1, whose synthesis read the kit
folder's Liberty). The equivalence check, the simulator's and Verilator's
bench runs and the four-state check passed on both revisions' RTL, and
revision B's 13 bench runs passed.

First gated layouts
-------------------

Run 25 placed and routed the gated netlist with the tree's skew bound of
0.3 ns. Its final timing missed setup by 0.261 ns at 833 endpoints:

- about 670 from trellis stage s to stage a and 130 from stage a to stage u.
  Each stage now has its own subtree behind its gate, and the skew between
  two subtrees falls on the stage-to-stage paths: the capturing stage a was
  clocked 0.25 ns before the launching stage s.
- 16 on one SRAM port's read registers, whose port gate hung on a leaf wire of
  0.469 pF shared with another engine's gate. The gate's delay rose from
  0.17 ns (run 24) to 0.71 ns, and the SRAM was clocked 0.8 ns after its
  read registers.

Sign-off's power check on this layout, timing aside, gave 219.08 mW.

Run 26 bounds the skew at 0.15 ns (``tools/layout.mk``). The tree's skew fell
from 278 to 143 ps, both kinds of miss went away, and the final timing met
in both modes at every corner:

::

   eco: before repair
   worst slack max -0.213
   eco: after repair
   worst slack max 0.117
   worst slack min 0.089

   func slow setup 0.1174        (final timing, run 26)
   func fast hold 0.0894
   shift slow setup 13.5128

A rebuild of the same inputs in the base folder gave the ECO log of the
trial folder line for line. ``make final-checks``, ``check-pins``,
``scan-shift`` (eight chains, SCAN PASS) and ``equiv-layout`` (EQUIVALENT)
passed, and the floorplan check failed on utilization alone, as listed
(71.11% against 72.01% in run 23).

Every one of the 135 gates' enable pins is timed in func mode at the slow
corner (an sta session on run 26's final netlist and SPEF). The least setup
slack of the new gates was +2.05 ns (traceback block records), of all gates
+1.46 ns (an SRAM port gate).

Whole sign-off of run 26
------------------------

``signoff run signoff/rsse.toml -j 4`` on run 26, alone on the machine, took
74 min and ended ``SIGNOFF FAIL``: 28 checks passed, among them ``slack``
(+0.1179 ns setup, +0.0895 ns hold), ``power`` (221.38 mW), the goals (power
under 260 mW, IR drop), ``equiv``, ``gatesim``, ``mutants``, ``drc``,
``lvs`` and ``routing``. Two failed:

- ``record``: cell area, power and wire length differ from the figures that
  release 1.0's run recorded in ``runs/signoff.csv`` (power 221.38 against
  282.61 mW). This is the change itself; a release run with ``--record``
  writes the new figures.
- ``rtl``: ``6290 of 10974 registers' next states differ from the RTL``,
  with 7628 RTL registers and 7612 netlist registers left without a partner.
  The unpaired names differ only in how arrays are flattened
  (``credits[5]`` in the RTL reading against ``credits[1][2]`` in the
  netlist), in unchanged units too, such as the prefilter. The check's folder
  holds two readings of the RTL: the first, in the form that earlier runs
  passed with, ran from 07:45 to 08:52, and the second, which flattens
  arrays, is the one reported. Read again by hand with the first reading's
  script, the RTL gives no memory cell and keeps the netlist's names. The
  trellis gates alone passed this check (7 of 7) in a scratch layout; the
  gates of the traceback, engine and merge were not checked alone. The
  cause is not found. ``signoff run --only rtl -j 1`` alone on the machine
  (46 min) gave the same failure with the same list of unproved points, so
  contention is not the cause. ``rtl`` is listed in ``signoff/pending``
  until it is found.

CI (``.ci/run``) from a fresh clone of commit ``fbeccae`` passed in
1252 s: 14 steps passed, none failed, and the floorplan and acquisition
steps failed as listed. The layout step took 985 s of it, against 575 s in
release 1.0.1's CI, mostly the ECO stage's extractions.

The flow's final timing and sign-off's agree within 0.0005 ns in both modes
at every corner, again with the shift-mode setup figure at the slow and
typical corners being sign-off's recovery figure (+13.5128 against +13.515
ns; sign-off's own shift setup is +15.374 ns).

Revision B
----------

Run B12, revision B's patch on the gated RTL with the 0.3 ns bound, missed by
0.167 ns. Run B13, with the 0.15 ns bound, left three endpoints short after
the ECO stage (-0.147 ns), all from an input buffer's read registers into the
rotation of stage s. Those paths had +0.145 ns at global routing and lost
0.29 ns in detailed routing, and the routed repair took back every step it
tried on them.

Run B14 keeps 0.3 ns of setup in hand in the repair after the tree and at
global routing (``SETUP_SLACK_MARGIN``, in revision B's patch only). Global
routing then ended at +0.071 ns rather than +0.145 ns, and the ECO stage
started at -0.188 ns over 262 endpoints, but repaired all of them this time:

::

   eco: after repair
   worst slack max 0.050
   worst slack min 0.038

   func slow setup 0.0505        (final timing, run B14)

The margin was chosen from the 0.29 ns lost on those paths. Why the routed
repair could mend the wider set of B14 and not the three paths of B13 was
not examined, so the margin is a working setting rather than a derived one.

On run B14 ``final-checks``, ``check-pins``, ``scan-shift`` (eight chains of
2811 and 2812) and ``equiv-layout`` passed, and the floorplan check failed on
utilization alone (82.76% against 83.47% in run B10). Sign-off's ``frozen``
check passed against run 26 (pins, pin order and outline), and
``compare-revisions`` and ``compare-revisions-netlist`` passed on the RTL and
on runs 26 and B14: 19,456 output pairs, bit-identical.

Sign-off's ``slack`` check on B14 (``--only slack,frozen``) passed with
+0.0509 ns setup and +0.0374 ns hold. Its setup and hold figures in both
modes at every corner lie within 0.0004 ns of the flow's final timing, with
one difference of reading: in shift mode at the slow and typical corners the
flow's setup figure (+14.6365 and +18.1327 ns) is sign-off's recovery figure
(+14.638 and +18.133 ns), because the final report counts the reset's
recovery checks among the setup paths and these are now the worst in shift
mode. Sign-off's own shift setup there is +16.359 and +18.212 ns.

Revision B's whole sign-off
---------------------------

``signoff run signoff/rsse.toml -j 4 --record`` in revision B's copy on run
B14 ended ``SIGNOFF PASS``: 29 checks passed, and lock, rebuilt, levels,
faults and record were not applicable (the copy's ``runs/`` starts empty).
It ran alone from 16:24 to 18:13 (about 109 min). Its figures:

=============================== ==================================================
Check                           Figure
=============================== ==================================================
slack                           setup +0.050887 ns (func, slow), hold +0.03743 ns
                                (func and shift, fast)
power                           234.46 mW on the sustained workload (goal: 282)
rtl                             7 of 7; 17,752 of 22,604 registers' next states
                                proved, 4,852 compare points on random cycles
frozen                          3 of 3 against run 26 (ports, pin order, outline)
mutants                         29 of 30 and 18 of 20 caught (bars 85% and 70%)
drc, lvs, routing               0 markers, 11 of 11, 0 violations and 0 opens
ir                              VDD 0.12%, VSS 0.58%
utilization (sign-off's own)    80.64%
=============================== ==================================================

The mutant check left three survivors: the two of revision A's runs and a
new one in the traceback's block records, listed in *Testbench*, Mutants
that survive.

A first attempt of this run, started beside revision A's ``--only rtl`` run
at patience 8, was ended by the kernel for lack of memory after 40 minutes:
its main process held 28 GB during the ``rtl`` check. Run alone, the whole
run's memory peaked at 44.5 GB of the machine's 47 GB (a sample a minute),
with 26.5 GB in its main process from the ``rtl`` check on, beside the DRC
decks. ``make signoff`` now runs the own checks before the whole runs and
nothing beside them.

Hand-off of runs 26 and B14
---------------------------

``make handoff`` built both folders from runs 26 and B14 (``handoff:
revision B: PASS`` and the same for A). ``make handoff-sta`` then timed
each folder in plain ``sta`` sessions against revision A's whole sign-off on
run 26 and revision B's on B14. All 32 figures lie within 0.0004 ns of
sign-off's. With the kit folder's cell Liberty (revision 0.1.4) in place of
the platform's 0.1.3 that the flow and sign-off read, both layouts now miss:
func setup at the slow corner by 0.323 ns (A) and 0.426 ns (B), and hold at
the fast corner by 0.011 ns (A) and 0.086 ns (B), and revision B's hold at
the slow corner by 0.047 ns. On release 1.0.1's layouts the same change
left every figure positive (revision B's func setup at +0.001 ns). The
layouts are now closed against 0.1.3 alone: the flow's timing moved to
that Liberty in this release, and the register gates' subtrees and the
repair took up what margin there was. The integration notes say so
(*Integration notes*, Timing the block).

.. include:: 24_handoff_sta.inc

Revision A's rtl check, further runs
------------------------------------

Sign-off's ``rtl`` check failed a third time on run 26, alone with
``--only rtl`` at a patience of 8 in place of 3 (85 min), with the same
items and the same unproved points. In each of the three runs the check
folder shows the same sequence:

- The check's usual reading of the RTL, the one that release 1.0's runs
  passed with, was written within two minutes, and proof rounds on it
  followed: a short one, then rounds of 17 to 31 minutes each.
- After about 40 minutes (alone, patience 3), 67 minutes (whole run) or 79
  minutes (patience 8, with revision B's first whole run beside it) the
  check left that reading without a note and made a second one, which
  flattens two-dimensional arrays (``credits[5]``). Its result is the one
  reported: 7,628 RTL registers and 7,612 netlist registers without a
  partner, and 6,290 registers whose next states count as different.
- Among the unpaired registers are 872 of the prefilter (``product_i``,
  ``product_q``, ``sample_i``, ``sample_q``), whose RTL is unchanged since
  release 1.0, whose whole sign-off passed this check.

Further facts, each from a run named here:

- **Revision B passes.** Revision B's whole sign-off on run B14, with the
  same gates, passed ``rtl`` (7 of 7) in its usual reading: 4,852 of 72,385
  compare points rest on random cycles, the rest are proved. So the gates
  as such do not stop the check, and the cause lies in revision A's RTL or
  netlist, or in how the check treats them.
- **The layout is not older than the RTL.** A new synthesis of the committed
  RTL (``make synth`` into a scratch folder, 40 s) gave a netlist equal to
  run 26's byte for byte.
- **The usual reading is sound on the workload.** The reading's script, run
  again by hand on the same RTL, took 50 s and 2.9 GB, kept the netlist's
  register names (``credits`` as one vector, no memory cell) and gave
  1,050,115 cells. Written out as Verilog, it ran the sustained workload in
  the four-state simulator to ``BENCH PASS``, with all 19,456 output pairs
  equal to the model's.
- **Patience changes only the time.** ``signoff/rsse.toml`` keeps 3.
- **The synthesized netlist passes.** An unplaced DEF of the synthesized
  netlist (run 26's, written by OpenROAD with an empty floorplan of the same
  die), checked with ``--only rtl`` and ``-D final`` pointing at it, passed
  the comparison in the usual reading in 31 minutes: 60,577 compare points,
  4,042 of them on random cycles, the same figures as release 1.0's run. A
  variant with the traceback's gates taken out passed the same way. Both
  runs failed only on the row ``rsse-a:rtl``, since nothing failed under it.
  So the check leaves its usual reading only on the routed netlist of
  revision A: something that the layout adds makes the difference, and not
  the gates in the RTL or synthesis.

Why the check leaves its usual reading on revision A is not known: it
prints nothing about it, and its own scripts and code were not read. The
workload cannot show a difference that only a state outside the workload
reaches, and the check compares next states from any matching state, so
such a difference in revision A's gated units is not ruled out. The row in
``signoff/pending`` is now keyed ``rsse-a:rtl``, revision A's check alone,
so that sign-off lists it; it is not a ``tool:`` row, since revision B shows
that the check can serve this design. The equivalence proofs ``make
equiv-synth`` (RTL to synthesized netlist) and ``make equiv-layout``
(synthesized to routed netlist) pass on both revisions, with sign-off's
``equiv`` check proving the second step too; they compare with registers
free rather than paired, so they do not stand in for the register-by-register
comparison.

A run of the check on run 26's placed DEF (after scan replacement, chain
stitching and placement, before the tree) was stopped after 31 minutes to
end the session, while it was still in proof rounds; it gave no result, and
nothing is taken from it.

The next step is to find the layout stage after which the check leaves its
reading, by running it on the DEF of each stage of run 26 (about 30 minutes
each, one at a time, since the check's main process held up to 27 GB on
revision B). The flow's databases are in the router's own format, which the
OpenROAD build that writes DEFs here does not read (schema 0.139 against
0.129), so each stage's DEF must be written by the flow.

Before and after
----------------

Revision A, whole layouts. Power is sign-off's power check on the sustained
workload, split by ``scripts/power_by_class.py``; area by
``scripts/cell_area.py``.

============================== ============ ============ ============ ============
Figure                         Run 23       Run 24       Run 25       Run 26
============================== ============ ============ ============ ============
RTL                            release      release      gated        gated
Flow                           release      sign-off lib sign-off lib sign-off lib
Tree skew bound (ns)           0.3          0.3          0.3          0.15
Final setup, func slow (ns)    +0.184 [1]_  +0.135       -0.261       +0.117
Final hold, func fast (ns)     +0.097 [1]_  +0.078       +0.087       +0.089
Power (mW)                     282.61       280.69       219.08       221.38
Flip-flops (mW)                113.58       114.17       77.91        78.04
Clock tree buffers (mW)        37.71        39.17        25.46        27.35
Clock gates (mW)               0.30         0.30         0.56         0.55
SRAMs (mW)                     27.79        27.79        27.68        27.68
Other logic and repair (mW)    103.23       99.26        87.47        87.76
Standard cells (mm2)           3.586        3.530                     3.493
Clock tree buffers (cells)     4,036        3,762        5,182        5,466
Hold delay cells               2,755        3,757        2,765        2,557
Utilization (own check)        72.01%                                 71.11%
============================== ============ ============ ============ ============

Revision B:

============================== ============ ============
Figure                         Run B10      Run B14
============================== ============ ============
Power (mW)                     306.42       234.46
Flip-flops (mW)                133.66       84.15
Clock tree buffers (mW)        42.12        28.66
Clock gates (mW)               0.30         0.57
SRAMs (mW)                     27.79        27.68
Other logic and repair (mW)    102.55       93.40
Standard cells (mm2)                        4.044
Utilization (own check)        83.47%       82.76%
============================== ============ ============

Revision B's release layout was not kept, so its area by class is not
given; run B6 of the same outline had 4.045 mm2 (`17_cell_area.rst`_). B14's
repair with the larger setup margin took back most of what the removed hold
multiplexers gave.

A power check of revision B (``--only power``) was first started beside
revision A's whole sign-off. Together they filled the machine's disk, and
both runs, with the own checks of B14 that ran beside them, were stopped and
run again one after the other. No figure here comes from the stopped runs.

.. [1] Sign-off's figures of the release run; the other columns are the
   flow's final timing, which agreed with sign-off within 0.003 ns on run 23.

.. _20_final_timing.rst: 20_final_timing.rst
.. _17_cell_area.rst: 17_cell_area.rst
