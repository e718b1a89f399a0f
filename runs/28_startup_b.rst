Start-up of revision B
======================

Layout run B21 carries a mend of revision B's start frequency after a cold
start. Revision A's RTL is unchanged, and its layout stays run 27.

Fault
-----

The integration notes require the carrier within about 10 degrees of
``INITIAL_PHASE`` for the first 24 blocks after a core reset and the
residual carrier within 2 kHz, and said that revision B starts up under
revision A's conditions. It did not. A block of the first pass starts at
``INITIAL_PHASE``, up to 10 degrees from the carrier, and its warm-up pulls
that offset in; the same phase errors drive the frequency integrator, so
its final frequency FF held the pull of the start offset as well as the
residual carrier. The block 6E later took that frequency and advanced its
start by G x FF / 2048. Where the carrier turned the other way, the two
errors added and the block started beyond the pull-in range. The output
followed the specification's equations bit for bit, so the fault was in the
specification (Revision B, Start of a block). A restart after noise, which
also starts with no frequency from a phase that its chain did not track,
passed its pull on in the same way.

The case ``startup_b`` shows it: ``TAP0_I`` 64, every other tap and ``H1``
0, ``RING_RATIO`` 95, ``PHASE_GAIN`` 240, ``FREQ_GAIN`` 20 and
``INITIAL_PHASE`` 21 at 20 dB, a residual of -1140 Hz, and the carrier
5 degrees from ``INITIAL_PHASE`` at symbol 0 and 0.2 degrees from it at
block 23, with 60 blocks of input. Seeds 36 to 135 of this case lost a
block of the second pass in five draws (seeds 79, 82, 90, 121 and 126, at
blocks 26, 25, 24, 30 and 38) on the unmended model, and none on the
mended one; the case takes seed 90. Its blocks 0, 24 and 48 in the
reference model, with each start phase against the carrier at the block's
step 0 (ahead positive):

============= ============================================== ==============================================
Block         Before the mend                                Mended
============= ============================================== ==============================================
0             start -5.1 degrees, FR0 0, FF 860, S 0         the same
24            start +13.6 degrees, FR0 860, FF 2560, S -1,   start +7.0 degrees, FR0 0, FF -780, S 0,
              94 label errors                                no label error
48            start +11.7 degrees, FR0 860 (block 24's), S 0 start +0.2 degrees, FR0 -780, S 0
============= ============================================== ==============================================

The residual alone gives an FR of about -612, and block 0's FF of +860 is
mostly the pull of its 5-degree start offset.

Mend
----

A block that starts cold, Z = 1, is one of the first 6E blocks after a core
reset or a restart after noise (the FR0 table's third row). A block whose
block m started cold now starts with no frequency, FR0(n) = 0, from PF(m),
whatever S(m), and its own start is not cold, so its final frequency passes
on (*Sequence estimator specification*, Revision B, Start of a block). The
reference model keeps Z beside U and R; ``rsse_engine.sv`` keeps one more
bit per record, ``cold``, written at each start with ``head_block.first``
or the registered choice of the third row, and ``chain_frequency`` gives 0
where the record's bit is set, ahead of the other rows. The choice stays
registered, so the block starts at the same cycles as before.

The mend covers both kinds of cold start, and also a cold block that
slipped: the table's rows for a slip take FF(m) into FC(m) and compare
against it, and a cold block's FF(m) holds its start pull there too. A mend
that changes only the first row after the first pass, which takes the fixed
start, was not run here.

Start-up draws
--------------

``tests/startup_draws.py`` draws starts over the documented window: a
constant residual drawn evenly within 1.5 kHz (``window``) or 2 kHz
(``wide``), ``INITIAL_PHASE`` drawn from its 256 values, and the carrier
phase drawn evenly over the offsets that lie within 10 degrees of
``INITIAL_PHASE`` both at symbol 0 and at block 23's step 0, 60 blocks each.
A block is lost with more than 8 label errors in block 0's frame, counted
from block 24. It also gives each block's start phase against the carrier.
It ran with seeds 7000 to 7399 and four workers in each tree: revision A's
(the checkout), revision B's unmended copy (commit ``3008bbd``) and
revision B's mended copy.

================================== ============== ==================== ====================
Draws (400 each)                   Revision A     Revision B, before   Revision B, mended
================================== ============== ==================== ====================
Within 1.5 kHz: starts that lost a 0 (0 blocks)   32 (67 blocks)       0 (0 blocks)
block from block 24
Within 2 kHz: the same             0 (0 blocks)   49 (143 blocks)      0 (0 blocks)
Start phase, blocks 24 to 47,      3.1, 9.9       5.0, 20.8            3.1, 9.9
within 1.5 kHz: mean size, largest
The same within 2 kHz              4.1, 12.1      5.5, 23.1            4.1, 12.1
Start phase, blocks 48 to 59,      3.1, 9.1       1.8, 17.7            1.6, 7.8
within 1.5 kHz
The same within 2 kHz              4.1, 10.7      1.9, 19.6            1.6, 7.8
================================== ============== ==================== ====================

Start phases are in degrees. No draw lost a block among blocks 0 to 23 in
any tree. With the mend, revision B's second pass starts as revision A's
does, and its third pass, which takes the second pass's frequency, starts
nearer the carrier than either.

The ``drift`` profile draws the residual within 1.5 kHz at symbol 0 and
lets it drift by 1 kHz per 3072 symbols, either way, for 200 blocks (about
80 MHz/s, to at most 9.8 kHz), with seeds 8000 to 8099 at three frequency
gains. Revision A's generator has no drifting carrier, and the script
refuses the profile there (it did so when run in the checkout, and its
first runs there, before that check, measured start phases against a drift
that revision A's generator had not put in).

============= ======================================== ========================================
``FREQ_GAIN`` Revision B, before                       Revision B, mended
============= ======================================== ========================================
15            5 starts lost 28 blocks; start phase     1 start lost 1 block; 5.6 mean size,
              from block 48: 5.6 mean size, 19.3 at    14.4 at most
              most
20            11 starts lost 52 blocks; 4.4, 20.3      1 start lost 1 block; 4.4, 12.5
25            16 starts lost 103 blocks; 3.7, 22.7     2 starts lost 2 blocks; 3.7, 12.9
============= ======================================== ========================================

The mended model's lost blocks are block 40 of seed 8038 (at every gain) and
block 42 of seed 8096 (gain 25), both in the second pass, which starts with
no frequency. In seed 8038 the residual starts at -1496 Hz and drifts away
from zero: it is -2152 Hz at block 16 and -3152 Hz at block 40, beyond the
2 kHz that the integration notes require. Block 40 starts from block 16's
phase 13.7 degrees ahead of the carrier and slips; block 64 decodes again.
Seed 8096 is alike (-1855 Hz at block 18, -2855 Hz at block 42, start 12.7
degrees ahead). Before the mend the same draws lost many more blocks, most
of them in the second and third passes.

Other draws on the mended model
-------------------------------

``tests/frequency_draws.py`` (four workers) and ``tests/step_draws.py``
(seeds 5000 to 6399 for ``residual``, 7000 to 7399 for ``drift``) ran on the
mended model. Their figures before the mend are those of *Run records*,
Phase step at a residual carrier beyond 2 kHz, made on the same model.

======================================= ============================ ============================
Draws                                   Before                       Mended
======================================= ============================ ============================
Step of 35, 40, 45 degrees at 8 kHz     0, 0, 2 of 40 wrong after    0, 0, 2 of 40 wrong after
                                        48 blocks                    48 blocks
Loss of signal at 0.4, 1, 2 kHz         0 of 16 each                 0, 0 and 1 of 16
Slips by noise at 4 kHz, 16 dB          5 marked, 9 wrong, 5 also    4 marked, 8 wrong, 5 also
                                        next pass                    next pass
Slips by noise at 8 kHz, 16 dB          12 marked, 16 wrong, 6 also  8 marked, 11 wrong, 3 also
                                        next pass                    next pass
Noise blocks at 12 dB                   143 of 800                   142 of 800
Step 35 to 45 degrees within 1.5 kHz:   51 of 1400, 3, 0; latest 95  42 of 1400, 2, 0; latest 95
wrong after 48, 72, 96 blocks
Step at 8 kHz (drift profile)           10 of 400, 0, 0; latest 67   9 of 400, 0, 0; latest 67
======================================= ============================ ============================

The loss draws at 2 kHz gave one draw with a late wrong block in the mended
model where the unmended one had none. ``tests/loss_draws.py`` repeats them
over more seeds (3000 on), in the same three trees: ``early`` has noise
alone in blocks 30 to 59, which begin in the second pass after the core
reset, as in ``tests/frequency_draws.py``, and ``late`` in blocks 130 to
159, with every chain running. The table gives the draws with a wrong block
from 48 blocks after the signal returns.

====================== ====== ================ ================== ==================
Profile and residual   Draws  Revision A       Revision B, before Revision B, mended
====================== ====== ================ ================== ==================
early, 1 kHz           800    0                9                  11
early, 2 kHz           1600   16 (16 blocks)   18 (20 blocks)     30 (32 blocks)
late, 2 kHz            400    0                3                  2
====================== ====== ================ ================== ==================

Revision B returns less often within the bound than revision A, before the
mend as after it. Traces of three draws that only the mended model loses
(seeds 3309, 3585 and 3717 at 2 kHz) show one course: a block of noise
alone in the second pass that the false-lock test passes (S = 0) ends with
a frequency that wandered (+1960, +2240 and +480, against about -1075 for
the carrier). The chain's first block after the return takes it, directly
or through one more such block, and starts 32 to 41 degrees off the carrier
without being marked (blocks 68, 63 and 81); the chain decodes its next
block and slips at the pass after, past the bound (blocks 116, 111 and
129). Before the mend the same noise block started from block m's
frequency, near the carrier's, and at 2 kHz its wandered frequency more
often stayed near enough. The mend thus costs a little where a loss of
signal begins in the second pass after a core reset (30 against 18 of 1600
at 2 kHz, 11 against 9 of 800 at 1 kHz) and nothing measurable where it
begins later (2 against 3 of 400). This is listed below. A block of noise
alone that the test passes hands its frequency on in both, which the mend
does not touch; revision A, which has no frequency to hand on, loses no such
draw at 1 kHz.

Cases and bench
---------------

``make revb-cases`` regenerated every case with the mended generator and
model: revision A's cases came out unchanged, and ``check_model.py`` passed
all six of revision B's. The outputs of ``frequency``, ``frequency_limit``,
``signal_loss_b``, ``phase_step_b`` and ``trust_b`` changed, their inputs
did not. ``signal_loss_b`` now resumes in block 0's frame with 1 label
error (before: one quarter turn away, 2), ``phase_step_b`` keeps 90 and
``frequency`` 3. In ``trust_b`` a restart with no frequency after noise
still falls in every record slot of every engine (24 of 24 chains in both
models), so the case sets the new bit on both of its paths.

The bench ran in a scratch copy of revision B with the new testbench:

* On the unmended RTL, with ``startup_b`` written by the unmended model, the
  outputs matched and both runs failed on the labels: ``BENCH FAIL case
  startup_b: 94 label errors against the transmitted symbols from block 24,
  at most 32 allowed`` (``+test=startup_b`` and ``+test=frequency_cases``).
* On the mended RTL every run of ``make revb-bench`` passed (22 runs),
  ``startup_b`` with 0 label errors in both.

Layouts
-------

Runs B21 and B22 start from revision B's synthesis of the mended RTL, in
the frozen outline and pins, with run B20's flow but for the change named.

===== ============================================ ================= ==========================================
Run   Change                                       Stopped at        Worst setup and cause
===== ============================================ ================= ==========================================
B21   none (``make signoff`` from a fresh clone of GDS, views        -0.360 ns routed at the kit's Liberty,
      commit ``4af96a1``, stopped after the                          -0.077 ns in the final report: the far
      layouts)                                                       loads of bits 1 and 2 of engine 2's
                                                                     re-tracking step
B22   the ECO stage hands far loads of nets on     closed at 0.1.3   -0.084 ns at the kit's Liberty in the
      failing paths to a buffer beside the driver                    trellis (below)
===== ============================================ ================= ==========================================

In run B21, ``ru_step[1]`` and ``ru_step[2]`` of engine 2's re-tracking each
drove two loads beside their register and one symbol register 470 um away
(``symbol_data[24]`` and ``[25]``). The repair at global routing left both
nets unbuffered and ended at -0.079 ns on their paths into ``rr_isi_i`` and
``rr_isi_q``; once routed, ``ru_step[2]`` carried 0.384 pF with a slew of
1.22 ns, the ECO stage began at -0.360 ns at the kit's Liberty, and its
repair took every move back. The final report at the platform's Liberty,
which sign-off reads, gave -0.077 ns on four endpoints, all from
``ru_step[2]``. ``make signoff`` was stopped there, before any whole
sign-off.

Revision B's ECO stage now hands the loads of such nets to a buffer first
(``flow/eco.tcl`` in its patch): every net whose driver misses setup at the
stage's start gives its loads that lie over 200 um from the driver and keep
at least 0.5 ns of setup to a ``sg13g2_buf_4`` beside the driver, unless all
its loads are far. A first version took only the nets of the worst path to
each endpoint, split six nets with ``ru_step[1]`` but not ``ru_step[2]``,
and ended at -0.0025 ns in the final report, in a scratch copy of run B21's
build. The stage as committed looks at every net and split eight::

    eco: g_engine\[2\].u_engine.u_traceback.ru_step\[1\] (slack -0.360) hands 1 of 3 loads to eco_split_5
    eco: g_engine\[2\].u_engine.u_traceback.ru_step\[2\] (slack -0.253) hands 1 of 3 loads to eco_split_6
    eco: 8 nets of failing paths split

Run B22 is run B21's routed database through that stage, made in a scratch
copy of run B21's build. Revision A's flow is unchanged, so its layout stays
run 27.

============================== ============== ============== ==============
Figure                         Run B20        Run B21        Run B22
============================== ============== ============== ==============
ECO stage setup, 0.1.4         +0.118 ns      -0.375 ns      -0.084 ns
ECO stage hold, 0.1.4          +0.065 ns      +0.053 ns      +0.026 ns
Final func setup slow, 0.1.3   +0.373 ns      -0.077 ns      +0.174 ns
Final func hold fast, 0.1.3    +0.108 ns      +0.089 ns      +0.062 ns
Global routing overflow        1291           1124           1124
Router violations at the end   0              0              0
Phase-update stage, placed     0.990 ns       0.666 ns       0.666 ns
============================== ============== ============== ==============

The phase-update figure is ``make phase-slack`` on the placed DEF (trellis;
re-tracking 0.684 ns), the same for both runs. Run B22 still misses setup at
the kit's Liberty (0.1.4) by 0.084 ns at the ECO stage, on the trellis's
paths from the rotated samples to the error and projection registers of all
four engines, where the launching stage's gated clock arrives up to 0.38 ns
after the capturing one; the repair took every move back there too. It is
listed below.

``make signoff`` from a fresh clone
-----------------------------------

``make signoff`` ran in a fresh clone of commit ``cf457b6`` with an empty
``build/`` on 26 December 2026 from 15:50. Both layouts took the flow's
fixed seed and thread count. Revision A's final DEF and GDS have run 27's
MD5 sums, and revision B's are those of run B22 made in the scratch copy
before, so the stage as committed gives run B22 from an empty build:

========== ==================================== ====================================
Revision   Final DEF                            GDS
========== ==================================== ====================================
A, run 27  ``c5a4827195b2a65f9b62bdfe61d2bd93`` ``f79a8ee5d4bdc064d77dec5844947c6a``
B, run B22 ``036c4086999ec870e394be9fdc8e90ae`` ``dbc0a792d73f9250514fd17a545ba5a7``
========== ==================================== ====================================

Beside its synthesis, layouts and own checks ran the model draws above and
the extra DRC rules below. Once the own checks had ended, the run's script
was held (``SIGSTOP``) from 16:42 to 17:14 so that the extra DRC rules could
go on, and then let go on by hand; revision A's whole sign-off started at
17:14. The steps' own times are not affected by the hold, but the total
wall time is. Its lines so far, one a step, with its time:

.. code-block:: text

   rsse-b revb-source PASS 0 s
   rsse-a synth PASS 47 s
   rsse-b synth PASS 66 s
   rsse-a layout PASS 1309 s
   rsse-b layout PASS 2145 s
   rsse-a xcheck PASS 1 s
   rsse-a xcheck-reset PASS 1 s
   rsse-a equiv-synth PASS 357 s
   rsse-a check-floorplan PASS 53 s
   rsse-a utilization FAIL 0 s (listed in signoff/pending as utilization)
   rsse-a check-pins PASS 1 s
   rsse-a scan-shift PASS 5 s
   rsse-a equiv-layout PASS 10 s
   rsse-b xcheck PASS 1 s
   rsse-b xcheck-reset PASS 1 s
   rsse-b equiv-synth PASS 260 s
   rsse-b check-floorplan PASS 72 s
   rsse-b utilization FAIL 0 s (listed in build/revb/src/signoff/pending as utilization)
   rsse-b check-pins PASS 1 s
   rsse-b scan-shift PASS 8 s
   rsse-b equiv-layout PASS 12 s
   rsse compare-revisions PASS 110 s
   rsse compare-revisions-netlist PASS 22 s
   rsse-a signoff PASS 5503 s

Every own check passed but the two utilization steps, which fail as
``signoff/pending`` lists them: 73.01% for revision A and 86.96% for
revision B (run B22's placed DEF, 300,809 cells). ``make scan-shift``
shifted 6022 bits through each of revision B's eight chains, the longest of
2979 flops, and ``make compare-revisions`` and
``make compare-revisions-netlist`` each gave 19,456 bit-identical output
pairs (38,912 symbols).

Revision A's whole sign-off ended ``SIGNOFF PASS`` with 28 checks (``lock``
is not applicable in a clone) in 92 min, against 62 min alone before: the
extra DRC rules ran beside it in its first six minutes, and it wrote its rows
of ``runs/signoff.csv`` byte for byte as committed (setup +0.0621 ns, hold
+0.1071 ns, 236.14 mW). Its mutant check caught 29 of 30 and 19 of 20, as
before; the survivors are ``turn_pointer`` and ``read_next`` of the
testbench notes.

Revision B's whole sign-off started at 18:50 in its copy, with nothing
beside it. Its ``electrical`` check **failed** (13 of 19 items) on one net,
in every mode at the slow corner and in capacitance at the typical one:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 5320 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew636694/A 3.068 ns (at most 2.507), load_slew634264/A 2.687 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew636688/X 682.5 fF (at most 600)

``load_slew636688`` is a buffer of the ECO stage's limit repair. The stage
repairs the limits and routes the changed nets again for at most three more
rounds; on run B22 the least headroom read -0.324, -0.142 and -0.045 before
rounds 2 to 4 and -0.226 after the last, and the stage then ended without
failing, since nothing after it judges slew or capacitance but sign-off.
Run B20's rounds had ended above the stage's aim. The stage must fail, or
go on, while a limit is broken; that was not done here. Every other check
that had ended passed: ``design``, ``size``, ``bench`` (16 of 16, with
``FIGURE startup_b_label_errors 0``, ``frequency`` 3, ``signal_loss_b`` 1,
``phase_step_b`` 90, ``zero_gain_differing_symbols`` 0), ``structure``,
``antenna``, ``coverage``, ``crossings``, ``placement``, ``equiv``,
``grid``, ``frozen``, ``gatesim``, ``drc``, ``mutants`` (survivors
``turn_pointer`` and ``read_next``), ``power``, ``lvs`` (11 of 11),
``parasitics``, ``macros``, ``slack`` (39 of 39), ``corners``, ``rtl``
(7 of 7), ``exceptions``, ``constrained``, ``clocks``, ``sdc`` and ``ir``
(VDD 0.12%, VSS 0.50%). Its ``routing`` check was still running at 21:10,
when this record was committed, so the run's figures line, verdict and its
rows of ``runs/signoff.csv`` were not read, and ``make handoff-sta``, which
needs its report, was not run. Run B22 is therefore **not signed off**;
revision B's last layout with ``SIGNOFF PASS`` stays run B20, whose RTL
lacks the mend.

``make handoff`` ran in the clone during revision A's whole sign-off
(2 min 15 s) and passed for both revisions, 18 files and ``MANIFEST.csv``
each (SHA-256 ``9317396cc26d...`` for revision A, ``c0fcade30e49...`` for
revision B).

Extra DRC rules
---------------

``signoff run signoff/rsse_extra_drc.toml --only drc -j 4 -D revision=b``
started at 15:49 on run B22's GDS, in the scratch copy that made it (the
same bytes as ``make signoff``'s). It ran beside ``make signoff``'s layouts
and own checks; its four KLayout parts and main process held about 30 GB.
Revision A's whole sign-off started beside it at 17:14, and at 17:19:56
the machine had 619 MB free. A watch script, written for this run, stopped
the whole extra DRC run there, as it was set to below 3.5 GB, so that the
sign-off went on; the KLayout parts had been given the kernel's highest
out-of-memory score for the same reason. Parts ``extra1`` and ``extra4``
had ended without a marker report being read; ``extra0``, the longest, and
the main deck's tiles had not. The rules therefore have **not been run** in
full on run B22's GDS, nor on revision A's of run 27, and no figure of
theirs is given.

Listed weaknesses and what was not run
--------------------------------------

- Run B22 fails sign-off's ``electrical`` check on one net that the ECO
  stage's limit repair left over its limits (above); the stage does not fail
  on that. A new layout of revision B and its whole sign-off are needed.
- ``make handoff-sta`` was not run on run B22.
- Run B22 misses setup at the kit folder's cell Liberty (0.1.4): -0.084 ns
  at the ECO stage, on the trellis's rotation-to-error paths. Run B20 closed
  at both revisions. It closes at the platform's 0.1.3, which sign-off reads.
- Revision B returns from a loss of signal within the bound less often than
  revision A, and the mend makes that a little more frequent where the loss
  begins in the second pass after a core reset (table above). A block of
  noise alone that the false-lock test passes hands its wandered frequency
  on; that rule was not changed here. A variant that keeps block m's final
  frequency as the start frequency after a cold block and leaves out only
  the advance of the start phase was thought of and not tried.
- A drift that carries the residual beyond 2 kHz before block 48 after a
  core reset can cost a block of the second pass (1 or 2 of 100 starts in
  the drift profile).
- The kit's extra DRC rules were not run in full on run B22's GDS (above).
- The drift profile was not run on revision A, whose generator has no
  drifting carrier.
- CI (``.ci/run``) was not run on these commits within this record; the
  commits change revision B's patch, the documents and scripts that CI does
  not run but for ``make compare-revisions``, which passed in ``make
  signoff``.
