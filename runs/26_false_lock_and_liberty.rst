False lock and closure at both Liberty revisions
================================================

Layout runs 27 and B15 carry three mends of the design as it stood on runs
26 and B14: the recovery from false lock, the merge's assertions out of
reset, and closure against both revisions of the kit's cell Liberty.

False lock
----------

Every block after the first 6E starts from the aligned final phase of the
block 6E earlier, so the blocks form 24 chains. Nothing detected the
30-degree false locks that *Sequence estimator specification*, Phase
alignment, describes, and a chain that entered one passed its wrong phase on
to every later block. The output followed the specification's equations bit
for bit, so the fault was in the specification. Three inputs showed it, all
with ``TAP0_I`` 64, every other tap and ``H1`` 0, ``RING_RATIO`` 95 and
``PHASE_GAIN`` 240 at 20 dB: 30 blocks of noise alone in the middle of a
stream (a loss of signal), a residual of -2 kHz, and a 40-degree phase step.

The mend is the false-lock test of the specification's False lock section.
Re-tracking sums the phase error of the decided inner points, which repeat
only every 90 degrees, and a mean error beyond a quarter of the inner
coordinate moves the chain's next start by a twelfth of a turn. In revision B
the next block of a marked chain also starts with no frequency. Kept, the
frequency that a chain drifted to while the signal was absent made every
chain of revision B start far off again at each pass. In 12 draws of a loss
of signal on revision B's model, made by a driver script that is not in the
repository, none had recovered 140 blocks after the return with the
frequency kept. With the restart from zero frequency, the last wrong block in
the same draws was at most 47 blocks after the return.

The three cases below were added to the testbench and the model check. The
pre-fix figures are the committed model of commit ``148a5ee`` on the same
inputs, and the pre-fix RTL failed every one of these bench runs in both
simulators, on outputs and on labels.

================ ================================================ ======= ================ ==============
Case             Input                                            Allowed Before the mend  After the mend
================ ================================================ ======= ================ ==============
signal_loss      360 blocks, noise alone in blocks 30 to 59,      32      4994             1
                 counted from block 108
limit_2khz       400 blocks at -2 kHz on ``INITIAL_PHASE``,        160     984              96
                 seed 293, one slip at block 176
phase_step       230 blocks, 40 degrees at block 30, counted      32      14873            2
                 from block 78
signal_loss_b    ``signal_loss`` in revision B at ``FREQ_GAIN``   32      26299            2
                 20
================ ================================================ ======= ================ ==============

After the mend the 96 label errors of ``limit_2khz`` all lie in block 176,
and its chain decodes again from block 200. ``signal_loss_b`` resumes one
quarter turn from block 0's frame, which the case's truth takes from the
counted blocks as a whole. Every earlier case gave the same outputs with the
mended model, except ``acquisition``, whose chains are now repaired from block
24 on in another quarter-turn frame (4292 label errors in block 0's frame,
4035 before).

``tests/false_lock_draws.py`` gives the figures that the specification
quotes, from the case generator and the model with four workers (1 min 47 s):

.. code-block:: text

   limit: 24000 blocks at -2 kHz, 20 dB: 1 marked, 1 wrong, 0 wrong also in the chain's next block
   snr: 1200 blocks at 500 Hz, 12 dB: 6 marked, 1188 wrong
   snr: 1200 blocks at 500 Hz, 15 dB: 0 marked, 10 wrong
   snr: 1200 blocks at 500 Hz, 17 dB: 0 marked, 0 wrong
   snr: 1200 blocks at 500 Hz, 20 dB: 0 marked, 0 wrong
   loss: 40 draws of 200 blocks, noise alone in blocks 30 to 59: latest wrong block 83, wrong blocks from block 108 on: 0

A block is wrong there with more than 8 label errors, and the loss of signal
is judged in the frame of its last 36 blocks. The draws are of revision A
only. Revision B's figure rests on ``signal_loss_b`` and on the 12 model
draws above. The test marks no block at 15 dB and above, and the RTL adds no
path to the trellis loop: the sums ride in the re-tracking pipeline with
their context, and the engine adds the offset where it already adds the
turn.

Assertions in reset
-------------------

With both resets low from time zero and no falling edge, five assertions in
the merge checked state that the reset had not cleared, with 22 failures at
the first ``clk`` edge. They now act only while the module's core reset is
high. ``make xcheck-reset`` holds both resets from time zero. On the
pre-fix RTL it reported 27 assertion failures against the 5 that it forces
after the release, and it passes after the mend on both revisions.

Closure at both Liberty revisions
---------------------------------

Runs 26 and B14 were repaired against the platform's copy of the cell
Liberty (revision 0.1.3), which sign-off reads. Timed with the kit folder's
revision 0.1.4 they missed func setup at the slow corner by 0.323 ns (A) and
0.426 ns (B), and hold at the fast corner. Runs 27 and B15 were synthesized
and laid out against 0.1.4 and timed for the final report with 0.1.3, as
sign-off times them. The outline, pins, floorplan and every other setting are
those of runs 26 and B14.

============================== ============== ============== ============== ==============
Figure                         Run 26         Run 27         Run B14        Run B15
============================== ============== ============== ============== ==============
Utilization                    71.11%         73.01%         82.76%         85.21%
ECO stage setup, 0.1.4         n/a            +0.016 ns      n/a            +0.044 ns
ECO stage hold, 0.1.4          n/a            +0.090 ns      n/a            +0.061 ns
Final func setup slow, 0.1.3   +0.117 ns      +0.062 ns      +0.050 ns      +0.180 ns
Final func hold fast, 0.1.3    +0.089 ns      +0.107 ns      +0.038 ns      +0.104 ns
Router violations at the end   0              0              0              0
============================== ============== ============== ============== ==============

The ECO stage stopped its setup repair at +0.016 ns on run 27 where further
steps "gained less than they cost" in area. Its worst endpoints were an
input buffer's read register in engine 1 and the trellis's phase error
registers in engine 3. The global routes ended with an overflow of 996
tracks (run 27) and 811 (run B15), against 797 and 1575 on runs 26 and B14,
and the detailed router ended with no violation on both.

Synthesis gave 246,074 cells for run 27 (240,362 logic cells and 18,956
flip-flops) and 278,798 for run B15 (23,404 flip-flops). The floorplan check
passed every item but utilization on both runs, and the
pin order matched ``flow/pin_order.txt``. A new synthesis of the committed
RTL equals each run's netlist byte for byte.

Own checks on runs 27 and B15
-----------------------------

Each ran on its own, beside revision B's whole sign-off or after revision A's,
from the checkout and from revision B's copy made by ``make revb-source``.

================================= ================================ ================================
Check                             Run 27                           Run B15
================================= ================================ ================================
``make equiv-synth``              equivalent (5 min 32 s, 3.6 GB)  equivalent
``make equiv-layout``             equivalent                       equivalent
``make scan-shift``               8 chains, 2369 and 2370 clocks   8 chains, 2925 and 2926 clocks
``make xcheck``                   pass, ``out_valid`` high in 1294 pass, ``out_valid`` high in 1294
``make xcheck-reset``             pass                             pass
``make check-floorplan``          utilization alone fails          utilization alone fails
``make check-pins``               pass                             pass
``make phase-slack``              trellis 1.016 ns                 trellis 0.687 ns
================================= ================================ ================================

``make compare-revisions`` (both revisions' RTL at zero frequency gain) and
``make compare-revisions-netlist`` (both routed netlists) each gave 19,456
bit-identical output pairs (38,912 symbols).

``make revb-cases`` regenerated every case with revision B's generator
unchanged and passed the model check, and ``make revb-bench`` passed all 19
runs on revision B's RTL in Verilator, ``signal_loss_b`` and
``frequency_cases`` among them.

``make phase-slack`` reads the placed DEF at the slow corner with the kit
folder's Liberty. The 1.0 ns is revision A's room for revision B's frequency
term, and run B15, with that term in, keeps 0.687 ns there (1.014 ns on run
B10). Its routed timing closes at both Liberty revisions, below.

Whole sign-offs
---------------

Both ran with ``signoff run signoff/rsse.toml -j 4 --record``, revision A in
the checkout (99 min) and revision B in its copy (117 min), one after the
other. Neither had the machine to itself. Beside revision A's ran the
floorplan, pin and picture steps and the model draws, and beside revision
B's, in its first 40 minutes, the equivalence, scan and phase steps of both
revisions and revision B's four-state checks. The release run's whole
sign-offs below gave the same figures, and their lines are in *Sign-off
excerpts*, ``make signoff`` on layout runs 27 and B15.

============================ ==================== ====================
Figure                       Run 27               Run B15
============================ ==================== ====================
Verdict                      SIGNOFF PASS, 29     SIGNOFF PASS, 29
Setup, worst                 +0.0621 ns           +0.1800 ns
Hold, worst                  +0.1071 ns           +0.1042 ns
Sustained-workload power     236.14 mW (goal 260) 241.53 mW (goal 282)
Static IR drop               VDD 0.13%, VSS 0.79% VDD 0.15%, VSS 0.92%
``rtl``                      7 of 7               7 of 7
Mutants, all and control     29 of 30, 19 of 20   29 of 30, 18 of 20
Synthesized cells (sign-off) 246,056              278,780
============================ ==================== ====================

Revision A's ``rtl`` check, which failed on run 26 in three runs, passed on
run 27 in its usual reading. Run 27 differs from run 26 in its RTL (the
false-lock test and the merge's assertions), its Liberty and so in every
layout stage, so the cause of run 26's failure stays unknown. Its survivors
are the two of the testbench notes. Revision B's are those two and the
``record_block`` survivor of run B14.

``make signoff`` from a fresh clone
-----------------------------------

``make signoff`` ran in a fresh clone of commit ``9962ed4`` with an empty
``build/`` on 25 December 2026, from 11:42 to 15:28 (12,967 s, 3 h 36 min),
with no other run beside it. The commits after ``9962ed4`` change only
records and documents. Both layouts took the flow's fixed seed and thread
count, and their final DEF and GDS have the MD5 sums of runs 27 and B15:

========== ==================================== ====================================
Revision   Final DEF                            GDS
========== ==================================== ====================================
A, run 27  ``c5a4827195b2a65f9b62bdfe61d2bd93`` ``f79a8ee5d4bdc064d77dec5844947c6a``
B, run B15 ``deb0082a7fe398f3eea7449cfffad654`` ``fb02d700599ed345571a3b0ecadbe353``
========== ==================================== ====================================

Its summary, one line a step, with its time:

.. code-block:: text

   rsse-a synth PASS 66 s
   rsse-a layout PASS 1279 s
   rsse-b revb-source PASS 0 s
   rsse-b synth PASS 81 s
   rsse-b layout PASS 1461 s
   rsse-a xcheck PASS 1 s
   rsse-a xcheck-reset PASS 1 s
   rsse-a equiv-synth PASS 281 s
   rsse-a check-floorplan PASS 33 s
   rsse-a utilization FAIL 0 s (listed in signoff/pending as utilization)
   rsse-a check-pins PASS 1 s
   rsse-a scan-shift PASS 3 s
   rsse-a equiv-layout PASS 7 s
   rsse-b xcheck PASS 0 s
   rsse-b xcheck-reset PASS 1 s
   rsse-b equiv-synth PASS 156 s
   rsse-b check-floorplan PASS 44 s
   rsse-b utilization FAIL 0 s (listed in build/revb/src/signoff/pending as utilization)
   rsse-b check-pins PASS 0 s
   rsse-b scan-shift PASS 5 s
   rsse-b equiv-layout PASS 6 s
   rsse compare-revisions PASS 68 s
   rsse compare-revisions-netlist PASS 17 s
   rsse-a signoff PASS 4821 s
   rsse-b signoff PASS 5980 s
   total wall time 12967 s
   steps failed and listed in signoff/pending: 2
   steps failed and not listed: 0
   both revisions not signed off

Every step passed but the two utilization steps, which fail as
``signoff/pending`` lists them (73.01% and 85.21%), so the run ends "not
signed off". Synthesis and both layouts took 26 min side by side (21 min and
24 min), the own checks in series 10 min, and the whole sign-offs 80 min
(revision A) and 100 min (revision B), against the 99 and 117 min of the
earlier runs of this record, which had lighter steps beside them. Both ended
``SIGNOFF PASS`` and wrote ``runs/signoff.csv`` with the same figures, byte
for byte: setup +0.0621 and +0.1800 ns, hold +0.1071 and +0.1042 ns, power
236.14 and 241.53 mW. Revision A's verdict counts 28 checks passed, against
29 in the checkout, since ``lock`` is not applicable in a clone whose folder
holds no locked copies; ``signoff lock`` passed in the working copy. The
mutant survivors are those of the testbench notes: ``turn_pointer`` and
``read_next`` in both revisions, and ``record_block`` in revision B.

``make handoff`` then ran in the same clone (1 min 30 s) and passed for both
revisions: each folder's ``MANIFEST.csv`` is identical to that of the
hand-off below, built from runs 27 and B15 in the checkout. ``make
handoff-sta`` on those folders, with the release run's sign-off reports,
wrote a table identical to the one below (8 min).

Extra DRC rules
---------------

``signoff run signoff/rsse_extra_drc.toml --only drc -j 4 -D revision=b``
ran on revision B's GDS in the release clone's copy (the GDS of run B15, MD5
above), with no other run beside it, from 15:28 to 17:31. Its drc check took
7,402 s and ended ``PASS drc 3 of 3 items passed`` under ``SIGNOFF
PARTIAL``, as any ``--only`` run ends: no shape of the database missing
from the GDS, no cell differing, and 862 KLayout rules, the extra ones among
them, with 0 violations. Its nine KLayout parts ran four at a time from 15:40; the longest,
extra part 0, took 6,671 s. Density was not checked, and the SRAMs are black
boxes. Revision A's GDS (run 27) has not been run with the extra rules: the
run took 3 h 49 min on release 1.0's GDS and did not fit after the release
run.

Hand-off timing at both Liberty revisions
-----------------------------------------

``make handoff`` built both folders from runs 27 and B15, and ``make
handoff-sta`` timed them in plain ``sta`` sessions with the platform's cell
Liberty (revision 0.1.3, beside sign-off's figures) and with the kit
folder's (revision 0.1.4), in 8 min. Every figure is positive with both, and
the hand-off agrees with sign-off within 0.0004 ns. The worst with 0.1.4 are
func setup at the slow corner, +0.0149 ns (A) and +0.0441 ns (B), and hold at
the fast corner, +0.0897 ns and +0.0611 ns, where runs 26 and B14 missed by
0.323 and 0.426 ns of setup and 0.011 and 0.086 ns of hold. Revision A keeps
only 0.015 ns of setup with 0.1.4.

.. include:: 26_handoff_sta.inc
