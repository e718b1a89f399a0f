Phase step at a residual carrier beyond 2 kHz
=============================================

Layout run B20 carries a mend of revision B's restart after a false lock.
Revision A is unchanged, and its layout stays run 27.

Fault
-----

Release 1.1's false-lock test started a revision B chain that slipped with no
frequency, so that a frequency which had wandered while the signal was absent
could not start every pass far off again. At a residual carrier beyond about
2 kHz the block that restarts then starts as far behind the carrier as the
carrier turns over the G steps since the earlier block, 33 degrees at
8 kHz, beyond the pull-in range. It locked falsely again at every pass, for
as long as the residual stayed there. The output followed the specification's
equations bit for bit, so the fault was in the specification.

The new case ``phase_step_b`` shows it: ``TAP0_I`` 64, every other tap and
``H1`` 0, ``RING_RATIO`` 95, ``PHASE_GAIN`` 240 and ``FREQ_GAIN`` 20 at 20 dB,
a residual that drifts from 0 to 8 kHz over blocks 0 to 191 and then holds,
and a 40-degree phase step at symbol 27,648, the first decided symbol of
block 216. On commit ``645e1e5``'s model, 7098 of the 9216 labels from block
264 on were wrong, as were 95 of the 96 blocks from block 240, and 94 of
those 96 blocks were marked.

Mend
----

A chain that slips now keeps a frequency unless its block counts as noise
(*Sequence estimator specification*, Revision B, Start of a block). Keeping
the chain's start frequency at every slip was tried first in the model, with
a driver script that is not in the repository. It mended most phase steps,
but after a loss of signal at 0.4 to 2 kHz every one of 36 draws still had a
wrong block 48 blocks after the return, because noise alone often passes the
false-lock test (S = 0) and hands its chain a random frequency. Re-tracking therefore also sums the
distance of the decided points from their samples, and a chain keeps a
frequency only while no block since its last start from zero counted as
noise. Keeping the chain's start frequency alone left a chain stuck where
the step fell into the undecided steps of a block or left a block wrong but
unmarked, since that chain's start frequency was then off too. A frequency
that was off is right again once the pull into the false lock is taken out
of the final one, so the restart takes the nearer of the two to the final
frequency of the previous chain, and a chain that slips again after taking
its start frequency takes the corrected one.

The choice and the advance no longer fitted the cycle before the trellis
loads a block: run B16 missed setup by 0.63 ns after the tree, with the
trellis's ``load_phase`` registers among the worst endpoints. The engine now registers the choice and the start
phase without the advance, and a block starts only once those registers hold
the choice for the cycle before. The first 24 blocks after a core reset keep
their fixed start, so the latency table holds (the bench times it in every
run), and the throughput stays 2000 symbols per 1000 cycles.

Model figures
-------------

``tests/frequency_draws.py``, which the patch adds, ran on the patched model
and on commit ``645e1e5``'s, in a scratch copy of that commit with this
script and the generator's new carrier profile, with four workers each
(about 6 minutes). That model has no distance sum, so its distance lines
mean nothing and are not quoted. The mended model gave:

.. code-block:: text

   step: 40 draws of a 35 degree step at 8 kHz: 0 with a wrong block from 48 blocks after the step, 0 wrong blocks in all, latest none
   step: 40 draws of a 40 degree step at 8 kHz: 0 with a wrong block from 48 blocks after the step, 0 wrong blocks in all, latest none
   step: 40 draws of a 45 degree step at 8 kHz: 2 with a wrong block from 48 blocks after the step, 2 wrong blocks in all, latest 286
   loss: 16 draws at 400 Hz, noise alone in blocks 30 to 59: 0 with a wrong block from block 108, latest none
   loss: 16 draws at 1000 Hz, noise alone in blocks 30 to 59: 0 with a wrong block from block 108, latest none
   loss: 16 draws at 2000 Hz, noise alone in blocks 30 to 59: 0 with a wrong block from block 108, latest none
   noise: 12 draws of 400 blocks at 4000 Hz, 16 dB: 5 marked, 9 wrong, 5 wrong also in the chain's next block
   noise: 12 draws of 400 blocks at 8000 Hz, 16 dB: 12 marked, 16 wrong, 6 wrong also in the chain's next block
   distance: noise alone, 1344 blocks: smallest sum 3497; signal at 20 dB after the loss, 5808 blocks: largest 1508
   distance: 800 blocks at 12 dB with a 1 kHz residual: largest sum 3528, 143 of them noise
   distance: 800 blocks at 20 dB with a 1 kHz residual: largest sum 1469, 0 of them noise
   distance: 40320 blocks of the phase-step draws, false locks among them: largest sum 2128

======================================= ======================== ==========================
Draws                                   Commit ``645e1e5``       Mended
======================================= ======================== ==========================
Step of 35, 40, 45 degrees at 8 kHz     40, 40, 40 of 40 wrong   0, 0, 2 of 40 wrong
                                        after 48 blocks          after 48 blocks
Loss of signal at 0.4, 1, 2 kHz         0 of 16 each             0 of 16 each
Slips by noise at 4 kHz, 16 dB          7 marked, 14 wrong,      5 marked, 9 wrong,
                                        9 also next pass         5 also next pass
Slips by noise at 8 kHz, 16 dB          38 marked, 61 wrong,     12 marked, 16 wrong,
                                        46 also next pass        6 also next pass
======================================= ======================== ==========================

A block is wrong with more than 8 label errors, judged in the frame of the
last 36 blocks for the steps and the losses. In both draws at 45 degrees that
are still wrong from 48 blocks after the step, one chain slipped once more
at its next pass and decoded from the pass after. At 16 dB some chains still
slip two passes in a row. At 12 dB, 143 of 800 blocks count as noise, and a
chain whose block counts as noise restarts after its next slip with no
frequency, as release 1.1 did. These are listed as weaknesses below.

Cases
-----

``phase_step_b`` counts label errors from block 264, 48 blocks after the step,
in the frame in which the output resumes. It allows 160 errors, one block's
128 labels and 32 for noise, because in this draw chain 4 slips once more at
block 268: the step left its block 220 wrong but unmarked and its frequency
off, block 244 decoded with that frequency, and block 268 slipped on it.
Block 292 decodes again.

=============== ======= ======================== ================
Case            Allowed Commit ``645e1e5``       Mended
=============== ======= ======================== ================
phase_step_b    160     7098                     90
signal_loss_b   32      2                        2
=============== ======= ======================== ================

Every other case, revision A's and B's, gave the same outputs with the
mended model. The ``phase_step_b`` run was also made on commit
``645e1e5``'s revision B RTL, which starts a chain that slipped with no
frequency, in a scratch copy with this testbench and the case written by that
commit's model from the same inputs. Its outputs matched that model, and the
run failed on its labels: ``BENCH FAIL case phase_step_b: 7098 label errors
against the transmitted symbols from block 264, at most 160 allowed``. On the mended RTL ``make revb-bench`` passed all 20 runs,
``phase_step_b`` among them, and revision B's ``+test=false_lock`` now takes
it after the other three.

Steps of 35 to 45 degrees at any residual
-----------------------------------------

``tests/step_draws.py`` draws a step of 35 to 45 degrees, either way, with
its residual carrier, carrier phase and start offset from each seed, at
20 dB with ``PHASE_GAIN`` 240 and ``FREQ_GAIN`` 20, and counts blocks with
more than 8 label errors from 2 x 6E blocks after the step, in the frame of
the last 36 blocks. It ran on the model of revision B's copy of commit
``971393d`` and on revision A's model, four workers each, beside the fresh
clone's layouts and sign-off. Revision B, a constant residual within
1.5 kHz and the step at block 30 (15 min)::

   $ python3 tests/step_draws.py residual 1400 5000
   step_draws: 51 of 1400 draws with a wrong block from 48 blocks after the step
   step_draws: 3 of 1400 draws with a wrong block from 72 blocks after the step
   step_draws: 0 of 1400 draws with a wrong block from 96 blocks after the step
   step_draws: 46 with one such block, 5 with two or more; latest wrong block 95 blocks after the step
   step_draws: their steps lie from 36.5 to 45.0 degrees
     seed 5013, residual -712 Hz, step 42.9 degrees: block 101 (92 errors), block 125 (95 errors)
     seed 5039, residual -1153 Hz, step -42.6 degrees: block 84 (96 errors), block 98 (89 errors)

Revision B, the drift to 8 kHz of ``phase_step_b`` and the step at block 216
(6 min)::

   $ python3 tests/step_draws.py drift 400 7000
   step_draws: 10 of 400 draws with a wrong block from 48 blocks after the step
   step_draws: 0 of 400 draws with a wrong block from 72 blocks after the step
   step_draws: 0 of 400 draws with a wrong block from 96 blocks after the step
   step_draws: 10 with one such block, 0 with two or more; latest wrong block 67 blocks after the step
   step_draws: their steps lie from 42.8 to 45.0 degrees

Revision A, the same 1400 draws at a constant residual (12 min)::

   $ python3 tests/step_draws.py residual 1400 5000
   step_draws: 0 of 1400 draws with a wrong block from 48 blocks after the step
   step_draws: 0 of 1400 draws with a wrong block from 72 blocks after the step
   step_draws: 0 of 1400 draws with a wrong block from 96 blocks after the step
   step_draws: 0 with one such block, 0 with two or more; latest wrong block none

The run lists every late draw; two are quoted above. Seeds 5000 to 5399
in revision B's model with no step gave no wrong block from block 78, in a
scratch copy of the script. Traces of four late draws in the model (seeds
5013, 5017, 5092 and 5141) showed one cause. The step pulled a chain's
final frequency 1500 to 2100 units of FR off the carrier's in a block that
the false-lock test did not mark (S = 0), the chain's block that held the
step or its first block after it, and the chain's next block started with
that frequency. In seed 5017 that block slipped. In the other three the
chain decoded a block or more while its frequency ran further off, and
slipped at a later pass.
Where the frequency that the slipped block started with and the corrected
one were both off (seed 5013: -4140 and -7541, against about -400 for the
carrier), the chain took the first, slipped again, and decoded with the
corrected one at the pass after that (seed 5017 likewise, within the
bound). Three of the five draws with two late blocks lost them in one chain,
24 blocks apart; in the other two (seeds 5039 and 5947) two chains lost one
block each.

These figures replace the figure of 118 of 120 draws at 8 kHz that
*Sequence estimator specification*, Revision B, Start of a block gave, which
came from ``tests/frequency_draws.py`` above with steps of exactly 35, 40
and 45 degrees.

Output gaps after a core reset
------------------------------

Revision B's engine starts a block whose start choice was registered right
after the last of its records arrived one cycle later. A scratch copy of
the testbench printed every cycle after the first output pair in which
``out_ready`` was high and ``out_valid`` low, in the ``+test=workload`` run
of each revision (commit ``971393d``, revision B's copy from its patch).
Both runs ended ``BENCH PASS`` with ``FIGURE symbols_per_kcycle 2000``:

.. code-block:: text

   revision A: gaps before output blocks 2, 3, 4, 9 and 14, then none until the input ends
   revision B: gaps before output blocks 2, 3, 4, 9, 14 and 35, then none until the input ends

The gap before block 35 is the one that *Interface*, Output link now
states. ``in_ready`` stayed high in both runs. Only this phase of pair 0 was
run; that the gaps fall before blocks 1, 2, 7, 8, 13 and 34 at the other
phase was not run here.

Layouts
-------

Runs B16 to B20 start from revision B's synthesis of the mended RTL, in the
frozen outline and pins, with the flow of run B15 but for the changes named.

===== ============================================ ================= ==========================================
Run   Change                                       Stopped at        Worst setup and cause
===== ============================================ ================= ==========================================
B16   the choice and advance in one cycle          global routing    -0.626 ns after the tree, into
                                                                     ``load_phase``
B17   the choice registered                        ECO stage         -0.503 ns routed, reads of engine 1's
                                                                     survivor memory 0 port B
B18   B17 without the repair's last step after     global routing    -0.567 ns, the same reads: the tree
      the tree                                                       itself, not the repair, was the cause
B19   port gates over 200 um from their clock      ECO stage         -0.554 ns routed, reads of engine 1's
      driver moved to their read registers' leaf                     survivor memory 1 port A
B20   every survivor memory port gate on its read  closed
      registers' leaf
===== ============================================ ================= ==========================================

In runs B17 and B19 the tree drove a survivor memory's port gate over long
wires, one from a leaf 570 um away, and once routed that memory's clock came
1.3 ns (B17) and 1.6 ns (B19) after the gate of its read registers, against a
read of 6.9 ns in the 8 ns period. The tree had balanced the port gate, which
has no subtree behind it, against the registers. The hook after the tree in
revision B's flow now connects each of the 16 port gates to the clock net of
the gate beside it that clocks that port's read registers::

    post cts: 16 of the survivor memory port gates moved to their read registers' leaf

Run B18's change, which left out the repair's last step after the tree, was
made on the reading that the repair had moved the gate. It gave the same
tree and was taken out again.

============================== ============== ==============
Figure                         Run B15        Run B20
============================== ============== ==============
Utilization                    85.21%         86.38%        
ECO stage setup, 0.1.4         +0.044 ns      +0.118 ns
ECO stage hold, 0.1.4          +0.061 ns      +0.065 ns
Final func setup slow, 0.1.3   +0.180 ns      +0.373 ns
Final func hold fast, 0.1.3    +0.104 ns      +0.108 ns
Global routing overflow        811            1291
Router violations at the end   0              0
Phase-update stage, placed     0.687 ns       0.990 ns
============================== ============== ==============

The phase-update figure is ``make phase-slack`` on the placed DEF (trellis;
re-tracking 1.112 ns).

Synthesis gave 283,593 cells for run B20 (276,939 logic cells and 23,792
flip-flops, against 23,404 on run B15). The global routes ended with an
overflow of 1291 tracks, and the detailed router with no violation. The
hook's comment in ``flow/post_cts.tcl`` was reworded after run B20 to name
the runs that showed the late clocks. Its code is the same, but the tree
stage's digest covers the file, so a rebuild lays out revision B again from
the tree on. ``make signoff`` from a fresh clone of commit ``971393d`` did
so and gave run B20's DEF and GDS byte for byte (below).

Own checks on run B20
---------------------

Each ran in revision B's copy after its whole sign-off, beside the extra
DRC rules below.

================================= ==========================================
Check                             Run B20
================================= ==========================================
``make equiv-synth``              equivalent (142 s)
``make equiv-layout``             equivalent
``make scan-shift``               8 chains of 2974, shifted in 2974 clocks
``make xcheck``                   pass, ``out_valid`` high in 1294
``make xcheck-reset``             pass, 5 failures reported, 5 expected
``make check-floorplan``          utilization alone fails (86.38%)
``make check-pins``               pass
``make phase-slack``              trellis 0.990 ns, re-tracking 1.112 ns
================================= ==========================================

``make compare-revisions`` (both revisions' RTL at zero frequency gain) and
``make compare-revisions-netlist`` (run 27's and run B20's routed netlists)
each gave 19,456 bit-identical output pairs (38,912 symbols). They ran with
revision B's copy in a scratch folder, because the extra DRC rules were
running in ``build/revb/src``. ``make handoff`` passed for revision B (18
files and the manifest), and revision A's manifest is unchanged.

Whole sign-off
--------------

``signoff run signoff/rsse.toml -j 4 --record`` ran in revision B's copy on
run B20 from 20:37 to 22:13 (96 min), with at most 33.4 GB resident.
Beside it ran revision B's phase-slack step, revision A's hand-off, and the
model runs, scratch bench runs and seed search for ``trust_b``. Its lines are in *Sign-off excerpts*, Whole sign-off of
layout run B20.

============================ ==================== ====================
Figure                       Run B15              Run B20
============================ ==================== ====================
Verdict                      SIGNOFF PASS, 29     SIGNOFF PASS, 29
Setup, worst                 +0.1800 ns           +0.3742 ns
Hold, worst                  +0.1042 ns           +0.1075 ns
Sustained-workload power     241.53 mW (goal 282) 245.46 mW (goal 282)
Static IR drop               VDD 0.15%, VSS 0.92% VDD 0.14%, VSS 0.75%
``rtl``                      7 of 7               7 of 7
Mutants, all and control     29 of 30, 18 of 20   29 of 30, 17 of 20
Synthesized cells (sign-off) 278,780              283,575
============================ ==================== ====================

Its mutant check left the three survivors of the testbench notes and a new
one in the trust bits, which ``trust_b`` was written for (testbench notes,
Mutants that survive). ``signoff run signoff/rsse.toml --only bench,mutants
-j 4`` in a scratch copy of revision B with ``trust_b`` in drew the same
mutants and caught that one (7 min):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 19 s
   PASS  mutants      2 of 2 items passed, 446 s
           note: survivor 3 (all): rtl/rsse_engine.sv:265: g_engine[1].u_engine.turn_pointer[2] stuck at 1 in 'turn_pointer == 3'(e)', in the logic of g_engine[1].
           note: survivor 95 (control): rtl/rsse_trellis.sv:276: 's_context.step != 8'(LAST_STEP)' stuck at 1, in the logic of g_engine[2].u_engine.u_trellis.read_
           note: survivor 104 (control): rtl/rsse_traceback.sv:144: 'entry_index(start_memory, start_region) == 3'(e)' stuck at 1, in the logic of g_engine[1].u_engi

The items read 29 of 30 caught over all modules and 18 of 20 in control
logic.

Extra DRC rules
---------------

``signoff run signoff/rsse_extra_drc.toml --only drc -j 4 -D revision=b``
ran in revision B's copy on run B20's GDS from 22:16 to 00:04 (1 h 48 min).
The own checks, the revision comparisons, the hand-off steps and the
repeated mutant check ran beside it in its first 26 minutes.
Its main process held at most 12.3 GB.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6455 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Its items read that the GDS holds every shape and cell of the database and
that the deck ran 862 KLayout rules, the extra ones among them, with no
marker.

Hand-off timing
---------------

``make handoff-sta`` timed both hand-off folders, revision A's of run 27 and
revision B's of run B20, with the cell Liberty that sign-off reads (0.1.3)
and with the kit folder's (0.1.4), beside the whole sign-offs of run 27 and
run B20 (8 min). Every figure is positive with both. With 0.1.4 revision B
keeps +0.1189 ns of func setup and +0.0650 ns of hold.

.. include:: 27_handoff_sta.inc

``make signoff`` from a fresh clone
-----------------------------------

``make signoff`` ran in a fresh clone of commit ``971393d`` with an empty
``build/`` on 26 December 2026, from 00:50 to 03:45 (10,513 s, 2 h 55 min).
Beside it, in its first 72 minutes (synthesis, both layouts, the own checks
and the start of revision A's whole sign-off), ran this record's model draws
and its two scratch workload runs, at most eight workers at a time; nothing
ran beside the rest. The commits after
``971393d`` change only documents and add ``tests/step_draws.py``, which no
step reads. Both layouts took the flow's fixed seed and thread count and
rebuilt revision B from the tree on, as the reworded comment requires, and
their final DEF and GDS have the MD5 sums of runs 27 and B20:

========== ==================================== ====================================
Revision   Final DEF                            GDS
========== ==================================== ====================================
A, run 27  ``c5a4827195b2a65f9b62bdfe61d2bd93`` ``f79a8ee5d4bdc064d77dec5844947c6a``
B, run B20 ``560342e7d5810231dc4223449a36c181`` ``98efc2039863948a93525435d46e4e43``
========== ==================================== ====================================

Its summary, one line a step, with its time:

.. code-block:: text

   rsse-a synth PASS 32 s
   rsse-a layout PASS 850 s
   rsse-b revb-source PASS 0 s
   rsse-b synth PASS 44 s
   rsse-b layout PASS 1010 s
   rsse-a xcheck PASS 0 s
   rsse-a xcheck-reset PASS 1 s
   rsse-a equiv-synth PASS 250 s
   rsse-a check-floorplan PASS 31 s
   rsse-a utilization FAIL 0 s (listed in signoff/pending as utilization)
   rsse-a check-pins PASS 0 s
   rsse-a scan-shift PASS 4 s
   rsse-a equiv-layout PASS 5 s
   rsse-b xcheck PASS 0 s
   rsse-b xcheck-reset PASS 1 s
   rsse-b equiv-synth PASS 142 s
   rsse-b check-floorplan PASS 44 s
   rsse-b utilization FAIL 0 s (listed in build/revb/src/signoff/pending as utilization)
   rsse-b check-pins PASS 1 s
   rsse-b scan-shift PASS 3 s
   rsse-b equiv-layout PASS 6 s
   rsse compare-revisions PASS 60 s
   rsse compare-revisions-netlist PASS 13 s
   rsse-a signoff PASS 3711 s
   rsse-b signoff PASS 5187 s
   total wall time 10513 s
   steps failed and listed in signoff/pending: 2
   steps failed and not listed: 0
   both revisions not signed off

Every step passed but the two utilization steps, which fail as
``signoff/pending`` lists them (73.01% and 86.38%), so the run ends "not
signed off". Both whole sign-offs ended ``SIGNOFF PASS`` (*Sign-off
excerpts*, ``make signoff`` on layout runs 27 and B20), revision A's in
62 min and revision B's in 86 min. Each wrote its rows of
``runs/signoff.csv`` byte for byte as committed: setup +0.0621 and
+0.3742 ns, hold +0.1071 and +0.1075 ns, power 236.14 and 245.46 mW. Static
IR drop read VDD 0.13% and VSS 0.79% (A), VDD 0.14% and VSS 0.75% (B).
Revision A's verdict counts 28 checks passed, against 29 in the checkout,
since ``lock`` is not applicable in a clone whose folder holds no locked
copies; revision B's counts 29, as in its copy before. The mutant checks
caught 29 of 30 and 19 of 20 (A) and 29 of 30 and 18 of 20 (B). Revision
B's survivors are ``turn_pointer``, ``read_next`` and ``record_block``, those
of the testbench notes; the trust-bit survivor of the first whole sign-off
of run B20 was caught, since ``trust_b`` is now among the cases.

``make handoff`` then ran in the same clone (1 min 30 s) and passed for both
revisions, and each folder's ``MANIFEST.csv`` is identical to that of the
hand-off built from runs 27 and B20 in the checkout. ``make handoff-sta`` on
those folders, with the clone's sign-off reports, wrote the table included
above with only its label's date changed (8 min).

What was not run
----------------

- The kit's extra DRC rules have not been run on revision A's GDS of run 27.
