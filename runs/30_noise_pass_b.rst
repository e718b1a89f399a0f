Noise that passes the false-lock test
=====================================

Layout run B24 carries a mend of revision B's start frequency after a block
of noise. Revision A's RTL is unchanged, and its layout stays run 27.

Fault
-----

After a loss of signal revision B now and then lost one more block of one
chain after the bound of 2 x 6E blocks (48 blocks) that *Sequence estimator
specification*, False lock, promises. Revision A lost none on the same
input. The output followed the specification's equations bit for bit, so
the fault lay in the rule (Revision B, Start of a block), which the
reference model and the patched RTL both carried.

A block of noise alone has a final frequency FF that wandered at random.
The false-lock test passes most such blocks (S = 0), because their decided
inner points pull no way on average, and the table's row for S(m) = 0 then
handed FF(m) on. The noise mark N(m) only cleared the chain's trust U, which
acted at the chain's next slip. The chain's first block after the return
started from the wandered frequency, far off the carrier, and could be lost
unmarked; the next block took that block's frequency, which still held the
pull of that start, and the chain slipped only at the pass after, past the
bound.

The new case ``noise_pass_b`` shows it: ``TAP0_I`` 64, every other tap and
``H1`` 0, ``RING_RATIO`` 95, ``PHASE_GAIN`` 240, ``FREQ_GAIN`` 20 and
``INITIAL_PHASE`` 199 at 20 dB, a constant residual of -449 Hz and the
carrier 2.3 degrees from ``INITIAL_PHASE`` at symbol 0, with noise alone at
the signal's mean power in blocks 30 to 59 and the carrier back from block
60 to block 359. Its seed (6644), ``INITIAL_PHASE`` and offset were picked
from about 1140 draws of this case on the unmended model, with the two
drawn, of which 8 lost a block from block 108 on. The
chain of block 23, in the reference model, with each start phase against
the carrier at the block's step 0 (ahead positive, modulo a quarter turn):

===== ======================================== ========================================
Block Before the mend                          Mended
===== ======================================== ========================================
47    noise alone: FR0 0, S 0, N 1, FF -3180   the same
71    FR0 -3180, start +43.0 degrees, S 0,     FR0 0 (cold), start -22.4 degrees,
      FF -4760, 112 label errors               S +1, FF -680, 109 label errors
95    FR0 -4760, start -6.0 degrees, S 0,      FR0 0, start +4.2 degrees, S 0,
      FF -3720, 1 label error                  FF -360, 1 label error
119   FR0 -3720, start -26.7 degrees, S +1,    FR0 -360, start -0.5 degrees, S 0,
      94 label errors, after the bound         no label error
143   FR0 0 (cold), start +3.2 degrees,        FR0 -280, start +0.1 degrees,
      no label error                           no label error
===== ======================================== ========================================

The residual alone gives an FR of about -241. The course was read from the
model's block records (``run_stream_detail`` with ``keep_blocks``) and its
start phases.

Mend
----

A block whose block m counts as noise, N(m) = 1, now starts with no
frequency from PF(m), whatever S(m), and its start is cold, Z = 1, so the
next block of its chain starts with no frequency too (*Sequence estimator
specification*, Revision B, Start of a block: the FR0 table's new second
row and the new rule for Z). A chain's frequency then passes on only from
its third block after the noise, as the frequency after a core reset does.
With that rule U is 1 in every block, so the trust flag left the
specification, the model and the RTL. In ``rsse_engine.sv`` the record's
``absent`` bit now selects no frequency ahead of the rows for S, and it is
registered as the next record's ``cold`` bit; the eight ``trusted`` bits of
each engine and their write path are gone. The choice stays registered as
before.

Cases and bench
---------------

``make revb-cases`` regenerated every case with the mended generator and
model. Revision A's cases came out unchanged, and ``check_model.py`` passed
all seven of revision B's. The outputs of ``signal_loss_b`` and ``trust_b``
changed and their inputs did not. ``signal_loss_b`` keeps 1 label error. In
``trust_b``, 120 blocks start again after a block of noise, 119 of them
after one that the test passed, and they fall in all 32 record slots of the
four engines. ``noise_pass_b`` is new in revision B's cases, in its own run
and in revision B's ``+test=false_lock``.

The bench ran in scratch copies of revision B with the new testbench:

* On the unmended RTL, with ``noise_pass_b`` written by the unmended model,
  the outputs matched and the run failed on the labels: ``BENCH FAIL case
  noise_pass_b: 94 label errors against the transmitted symbols from block
  108, at most 32 allowed``, in its own run and in ``+test=false_lock``.
  The unmended generator refused to write the case (``noise_pass_b: 94
  label errors exceed the 32 allowed``), so it was written by a call to the
  generator's own build and write functions.
* On the mended RTL every run of revision B's bench passed (23 runs), with
  ``FIGURE noise_pass_b_label_errors 0``.

Draws
-----

``tests/loss_draws.py`` has a new profile, ``window``, which draws the
residual evenly within 1.5 kHz either way, ``INITIAL_PHASE`` from its 256
values and the carrier within 3 degrees of it at symbol 0, with noise alone
in blocks 30 to 59 of 360. It ran with four workers in each of three trees:
revision A's (the checkout), revision B's unmended copy (the patch of commit
``0d4065d``) and revision B's mended copy. The earlier profiles ran in the
mended copy. A block is wrong
with more than 8 label errors, counted from 48 blocks after the signal
returns.

====================== ====== ================ ================== ==================
Profile and residual   Draws  Revision A       Revision B, before Revision B, mended
====================== ====== ================ ================== ==================
window, within 1.5 kHz 1200   0                12 (12 blocks)     0
early, 1 kHz           800    0 (1)            11 (1)             0
early, 2 kHz           1600   16 (1)           30 (1)             0
late, 2 kHz            400    0 (1)            2 (1)              0
====================== ====== ================ ================== ==================

The window draws used seeds 9000 to 10199 and the others seeds 3000 on. (1)
From *Run records*, Start-up of revision B, made with the same model,
generator, seeds and profiles; the unmended model has not changed since.
There the 2 kHz draws lost 16 blocks (revision A) and 32 (revision B).
Before the mend, the 12 window draws lost blocks 108 to 131, each one block.

The other draws of revision B ran on the mended model, with the seeds of
*Run records*, Start-up of revision B, and ``tests/frequency_draws.py`` on
the unmended one as well:

======================================= ============================ ============================
Draws                                   Before                       Mended
======================================= ============================ ============================
Step of 35, 40, 45 degrees at 8 kHz     0, 0, 2 of 40 wrong after    the same
                                        48 blocks
Loss of signal at 0.4, 1, 2 kHz         0, 0 and 1 of 16             0 of 16 each
Slips by noise at 4 kHz, 16 dB          4 marked, 8 wrong, 5 also    the same
                                        next pass
Slips by noise at 8 kHz, 16 dB          8 marked, 11 wrong, 3 also   the same
                                        next pass
Noise blocks at 12 dB                   142 of 800                   138 of 800
Largest distance sum of a block with a  1676 (after a loss), 2132    1508, 2132
signal at 20 dB                         (false locks of the steps)
Smallest distance sum of noise alone    3492                         3492
Step 35 to 45 degrees within 1.5 kHz:   42 of 1400, 2, 0; latest 95  the same
wrong after 48, 72, 96 blocks (1)
Step at 8 kHz (drift profile) (1)       9 of 400, 0, 0; latest 67    the same
Start-up within 1.5 kHz: starts that    0 of 400; 3.1 and 9.9        the same
lost a block from block 24; start phase degrees
of blocks 24 to 47, mean size and
largest (1)
Start-up within 2 kHz, the same (1)     0 of 400; 4.1 and 12.1       the same
                                        degrees
Start-up under a drift at FREQ_GAIN 15, 1, 1 and 2 of 100 starts     the same
20 and 25 (1)                           lost a block
======================================= ============================ ============================

(1) The figures before the mend are those of *Run records*, Start-up of
revision B, on the same model and seeds.

At 20 dB no block with a signal counts as noise, so a draw without a loss
of signal runs as before the mend. ``tests/noise_mark_draws.py``, new here,
holds the signal throughout at a lower signal-to-noise ratio, where blocks
with a signal can count as noise: 12 draws of 400 blocks each (seeds 4000
to 4011), with the residual drifting from 0 to the figure given by block 192
and then held. A block is lost there with more than 64 of its 128 labels
wrong in every quarter-turn frame, since a block that decodes at 12 dB has
about 20 wrong and the stream's frame can move by a quarter turn.

========= ========== ============================ ============================
Ratio     Residual   Before: noise blocks, lost   Mended: noise blocks, lost
========= ========== ============================ ============================
12 dB     0          956, 1133                    878, 1010
12 dB     4 kHz      1034, 1295                   1221, 1550
12 dB     8 kHz      1089, 1649                   1289, 2145
14 dB     0, 4, 8    0; 91, 94, 232               the same
          kHz
16 dB     0, 4, 8    0; 3, 4, 6                   the same
          kHz
========= ========== ============================ ============================

Revision B loses about a quarter of its blocks at 12 dB before the mend and
after it. Beyond 2 kHz the mend loses more there (1550 against 1295 of 4224
blocks at 4 kHz, 2145 against 1649 at 8 kHz), because a block with a signal
that counts as noise now starts its chain again with no frequency at once,
where before it did so at the chain's next slip. This is listed below.

Layout run B24
--------------

Run B24 is revision B's synthesis of the mended RTL through the flow of run
B23, in the frozen outline and pins, from floorplan to GDS and views. The
flow is run B23's. Its ECO stage began at +0.024 ns of setup and
+0.016 ns of hold at the kit folder's cell Liberty 0.1.4, split no net,
ended its repair rounds at 0.608 of limit headroom and started no upsizing
round:

.. code-block:: text

   eco: before repair
   worst slack max 0.024
   worst slack min 0.016
   eco: 0 nets of failing paths split
   eco: least limit headroom 0.032 after routing, repair round 2
   eco: after repair
   worst slack max 0.064
   worst slack min 0.035
   eco: limits after repair, least headroom 0.608

=========================== ================ ================
Figure                      Run B23          Run B24
=========================== ================ ================
ECO stage setup, 0.1.4      -0.090 ns        +0.064 ns
ECO stage hold, 0.1.4       +0.027 ns        +0.035 ns
Final func setup slow       +0.1745 ns       +0.2855 ns
Final func hold fast        +0.0622 ns       +0.0622 ns
Global routing overflow     1124             527
Router's DRC count          0                0
Utilization, placed         86.96%           86.44%
Placed cells                300,809          299,639
=========================== ================ ================

The final report reads the platform's cell Liberty (0.1.3), as sign-off
does. Synthesis and layout took 35 minutes at eight threads, beside the
model draws above, in the build that run B23 had left: every stage ran
again, since the synthesized netlist had changed. Run B24's synthesized
netlist has MD5 ``651d797fb254ce99d33b1368af0b7ecb``, its final DEF
``a43748f346c1cc1b5a48ea7ee78f73ec`` and its GDS
``7a4a47d43c67c6306c84c83ca96c93ca``. A fresh clone of commit ``023c1d7``
with an empty build, in which ``make revb-source`` and revision B's ``make
synth`` and ``make gds`` ran in 25 minutes with nothing beside them, gave
the same three files byte for byte.

Own checks on run B24, in revision B's copy, one after the other:

======================================= ====== ===================================================
Check                                   Time   Result
======================================= ====== ===================================================
``make xcheck``                         1 s    ``XCHECK PASS``
``make xcheck-reset``                   1 s    5 assertion failures reported, 5 expected
``make equiv-synth``                    188 s  equivalent (exit 0)
``make check-floorplan REVISION=B``     50 s   every item but utilization (86.44%), as listed
``make check-pins``                     0 s    pin order matches ``flow/pin_order.txt``
``make scan-shift``                     7 s    8 chains of 2974 flops shifted
``make equiv-layout``                   8 s    equivalent (exit 0)
``make compare-revisions``              96 s   19,456 output pairs (38,912 symbols) bit-identical
``make compare-revisions-netlist``      24 s   the same, on the routed netlists of runs 27 and B24
``make final-checks``                   2 s    passed, 0 of 320,598 nets unrouted
======================================= ====== ===================================================

The final checks ran after the whole sign-off, and the rest before it.

Sign-off
--------

Revision B's whole sign-off on run B24, ``signoff run signoff/rsse.toml
-j 4 --record`` in revision B's copy, ran for 2 h 14 min and ended
``SIGNOFF PASS`` with 29 checks (``lock`` is not applicable in the copy);
the excerpt is in *Sign-off excerpts*, Whole sign-off of layout run B24.
The copy was made from the working tree while these documents were being
written, and it differs from commit ``9181609``, with its patch applied,
only in ``doc/specification.rst``, ``doc/integration.rst`` and
``doc/design_review.rst``. The reference model's draws ran beside the
first 20 minutes of the run. It wrote revision B's rows of
``runs/signoff.csv``:

============================ ================ ================
Figure                       Run B23          Run B24
============================ ================ ================
Setup, func slow             +0.1745 ns       +0.2854 ns
Hold                         +0.0620 ns       +0.0623 ns
Sustained power              252.20 mW        246.29 mW
Synthesized cells            284,789          283,956
Static IR drop, VDD / VSS    0.12% / 0.50%    0.19% / 0.93%
Label errors, noise_pass_b   (no such case)   0
Label errors, signal_loss_b  1                1
============================ ================ ================

Its ``bench`` check passed 16 of 16 items, with ``noise_pass_b`` in
revision B's ``+test=false_lock``, and its ``electrical`` check 19 of 19.
Its ``mutants`` check passed (2 of 2 items) and left three survivors,
``turn_pointer``, ``read_next`` and ``record_block`` in engine 1's
traceback, as on run B23. All three are listed in the testbench notes
(Mutants that survive), and no better test was added here.

``make handoff-b`` passed, and revision B's ``MANIFEST.csv`` has the
SHA-256 ``6219ef210a62...``. ``make handoff-sta`` takes both revisions'
sign-off reports, and revision A's whole sign-off did not run here, so
``scripts/handoff_sta.py`` ran on revision B's hand-off folder alone, with
the report of the whole sign-off above. Every hand-off figure lies within
0.03 ns of sign-off's, and with the kit folder's cell Liberty 0.1.4 run
B24 is positive: +0.0638 ns of func setup at the slow corner (run B23
missed by 0.0897 ns) and +0.0346 ns of hold at the fast one. The warnings
name six antenna diodes, ``ANTENNA_1`` to ``ANTENNA_6``, which the logic
netlist leaves out, as run B23's named one:

.. include:: 30_handoff_sta.inc

CI
--

CI (``.ci/run``) ran on a fresh clone of commit ``414cc58`` with an empty
build and home and passed in 1625 s: 16 passed, 0 failed, with the
acquisition and utilization steps failing as listed. Its layout of revision
A gave run 27's final DEF (``c5a48271...``) and 73.01% utilization.

Listed weaknesses and what was not run
--------------------------------------

- At 12 dB and a residual beyond 2 kHz, revision B loses more blocks with
  the mend than before it (above). It loses about a quarter of its blocks
  there either way, and no target of the requirements names a
  signal-to-noise ratio.
- The kit's extra DRC rules were not run on run B24's GDS, nor in full on
  runs B22, B23 and 27.
- ``make signoff`` from a fresh clone was not run. Revision B's layout ran
  again from synthesis in the working copy's build, and its own checks and
  whole sign-off ran on it there; a fresh clone rebuilt its netlist, DEF and
  GDS byte for byte (above) but ran no check on them. Revision A's whole
  sign-off was not run again, since its RTL and flow are unchanged and run
  27's DEF and GDS are in the build as before (``c5a48271...`` and
  ``f79a8ee5...``); CI laid it out again and ran its own checks (above).
- ``make handoff-sta`` itself, which needs revision A's sign-off report; its
  script ran on revision B alone (above).
