Release notes
=============

Release 1.1 (in progress)
-------------------------

Release 1.1 gates the register clocks for power and mends seven faults found
on its layouts. It is not released yet: the extra DRC rules have not been
run on revision B's GDS of run B24, nor in full on revision A's of run 27. The
current layouts are runs 27 (revision A) and B24 (revision B). ``make
signoff`` from a fresh clone of commit ``cf457b6`` rebuilt run 27 byte for
byte, and revision A's whole sign-off ended ``SIGNOFF PASS`` with the
figures below. Revision B's whole sign-off on run B24 ended ``SIGNOFF
PASS`` on 28 December 2026, in revision B's copy of commit ``9181609``
(*Run records*, Noise that passes the false-lock test).

- **Register clock gates.** 65 new gates on the trellis stages and on the
  registers with a load enable in the traceback, the engine's control and
  queues and the merge (*Specification*, Clocking), in both revisions.
  Sign-off's power check on the sustained workload gave 236.14 mW for
  revision A (run 27), against 282.6 mW in release 1.0 and the goal of
  260 mW, and 241.53 mW for revision B (run B15), against 306.4 mW and the
  goal of 282 mW.
- **Recovery from false lock.** A chain of blocks that slipped 30 degrees,
  by noise near the pull-in limit, a phase step or a loss of signal, kept its
  wrong phase until a core reset. Re-tracking now tests each block's decided
  inner points, and a chain found falsely locked starts its next block a
  twelfth of a turn back. Every chain
  decodes again at most 48 blocks after the input is back within the limits
  of the integration notes, and the output may resume in another quarter-turn
  frame after a loss of signal (*Specification*, False lock). New cases
  ``signal_loss``, ``limit_2khz`` and ``phase_step`` (and ``signal_loss_b``
  in revision B). ``acquisition`` changes its expected output and stays a
  known miss.
- **Revision B's restart after a false lock.** A chain that slipped while
  revision B followed a residual carrier beyond about 2 kHz started again
  with no frequency and stayed wrong for as long as the residual stayed
  there: after a 40-degree phase step at 8 kHz, 7098 of 9216 labels were
  wrong from 48 blocks after the step. Re-tracking now also sums the
  distance of the decided points, and a chain keeps a frequency after a slip
  unless a block since its last start from zero counted as noise. It takes
  the frequency it started with, or its final one with the false lock's pull
  taken out, whichever is nearer to the previous chain's final frequency
  (*Specification*, Revision B, Start of a block). After a loss of signal it
  still starts with none, so revision B recovers from that only within
  2 kHz. New case ``phase_step_b`` (90 label errors from 48 blocks after the
  step, with one block of one chain lost to a second slip). A step of about
  40 to 45 degrees still now and then costs a chain one more block after the
  bound, seldom two, at any residual (*Specification*, False lock). Revision
  B's engine registers the start choice a cycle ahead, which leaves one more
  single-cycle output gap after a core reset, before block 34 or 35
  (*Interface*, Output link), and revision B's flow clocks each survivor
  memory port from its read registers' leaf. Revision A is unchanged.
- **Revision B's start-up.** A block that starts cold, at the fixed start
  after a core reset or at a restart after noise, ends with a frequency
  that holds the pull of its start offset, and the next block of its chain
  advanced its start by it. Within the integration notes' start-up window
  revision B then lost blocks of its second and third passes: in the
  reference model 32 of 400 starts within 1.5 kHz and 49 of 400 within
  2 kHz, where revision A lost none. A block whose chain's previous block
  started cold now starts with no frequency from that block's phase, as in
  revision A (*Specification*, Revision B, Start of a block), and none of
  the same starts loses a block. New case ``startup_b`` (no label error from
  block 24, against 94 before). Revision B's start-up under a drift
  improved as well; the 2 kHz limit holds for it until block 48
  (*Integration notes*, Requirement on the block upstream). A loss of
  signal that begins in the second pass after a core reset then cost a
  block after the bound a little more often (30 instead of 18 of 1600
  draws at 2 kHz), and revision B returned from a loss less often than
  revision A, as before the mend, until the mend after noise below.
  Revision B's ECO stage now hands the far loads of nets on failing paths
  to a buffer beside the driver, which closed runs B22 and B23 at the
  platform's Liberty; at the kit folder's 0.1.4 they miss setup. Revision A
  is unchanged.
- **Limits on the routed wires.** Revision B's whole sign-off on run B22
  failed its ``electrical`` check: one buffer drove 682.5 fF against its
  600 fF, and two loads saw slews of 3.07 and 2.69 ns against 2.507 ns. The
  ECO stage's limit repair plans buffers on straight wires, the router took
  two nets from the distributor to engine 0 round the SRAM rows of engines 1
  and 2 in five times their span, and the stage wrote its database with the
  limits broken. After its repair rounds the stage now gives the driver of
  each net within a tenth of a limit on the extracted wires the next
  stronger cell of its kind, for up to four rounds, and stops while a limit
  is broken. Run B23 is run B22 through it: two buffers upsized, 0.100 of
  headroom, sign-off's ``electrical`` check 19 of 19 (*Run records*, Limits
  on the routed wires). Revision A's ECO stage starts no upsizing round, and
  run 27 is unchanged.
- **Revision B after a loss of signal.** A block of noise alone that the
  false-lock test passed handed its wandered frequency to its chain's next
  block, and now and then a chain lost one more block after the 48-block
  bound: in the reference model 12 of 1200 returns with the residual
  within 1.5 kHz, where revision A lost none. A block that counts as noise
  now starts its chain again with no frequency, whatever the test found,
  and its start is cold (*Specification*, Revision B, Start of a block),
  and none of the same returns loses a block after the bound; nor do those
  of the earlier draws at 1 and 2 kHz. New case ``noise_pass_b`` (no label
  error from block 108, against 94 before). At 12 dB, where about one
  block in six with a signal counts as noise, revision B now loses more
  blocks beyond 2 kHz (*Run records*, Noise that passes the false-lock
  test). Revision A is unchanged.
- **Assertions out of reset.** The merge's assertions act only while its
  core reset is high, and ``make xcheck-reset`` holds both resets from time
  zero.
- **Closure at both cell Liberty revisions.** Synthesis and every layout
  stage read the kit folder's cell Liberty (revision 0.1.4), the slower in
  setup and hold, and the final report reads the platform's 0.1.3, as
  sign-off does. ``make handoff-sta`` on the hand-off folders of runs 27
  and B15 is positive with both revisions: with 0.1.4 the worst func setup
  is +0.015 ns (A) and +0.044 ns (B) and the worst hold +0.090 ns and
  +0.061 ns, and with 0.1.3 it agrees with sign-off within 0.0004 ns
  (*Integration notes*, Timing the block).
- **Own checks.** The floorplan check's utilization is a step of its own
  (``utilization`` in ``signoff/pending``), so any other failed item fails CI
  and ``make signoff``, and the four-state check runs 3000 cycles, long
  enough for ``out_valid`` to rise.
- **Tree skew bound of 0.15 ns**, since each trellis stage now has its own
  gated subtree. Revision B's flow keeps 0.3 ns of setup in hand in the
  repair after the tree and at global routing.
- Utilization by the floorplan check: 73.01% (A) and 86.44% (B, run B24),
  still listed as open.
- Revision A's whole sign-off on run 27 ended ``SIGNOFF PASS`` (29 checks),
  with +0.0621 ns of setup, +0.1071 ns of hold and 236.14 mW. Its ``rtl``
  check passed (7 of 7). The cause of its failure on run 26 was not found.
  Revision B's on run B24 ended ``SIGNOFF PASS`` (29 checks), with
  +0.2854 ns of setup, +0.0623 ns of hold and 246.29 mW (run B23, before
  the mend after noise: +0.1745 ns, +0.0620 ns and 252.20 mW; run B20,
  before the start-up mend: +0.3742 ns, +0.1075 ns and 245.46 mW; run B15,
  before the restart changed: +0.1800 ns, +0.1042 ns and 241.53 mW).
  ``make handoff-sta`` on runs 27 and B20 was positive at both cell Liberty
  revisions. On run B24's hand-off folder, timed alone, revision B is
  positive at 0.1.4 too, with +0.0638 ns of func setup and +0.0346 ns of
  hold, and agrees with sign-off within 0.003 ns at 0.1.3 (run B23 missed
  func setup at 0.1.4 by 0.0897 ns). CI from a fresh clone of commit
  ``414cc58`` passed in 1625 s.
- ``make signoff`` runs the own checks before the whole sign-offs, not
  beside them, since a whole run takes up to 44.5 GB. It took 3 h 36 min at
  commit ``9962ed4``.

Release 1.0.1
-------------

Release 1.0.1 of ``rsse`` is commit ``e58886f``. It changes no RTL, no
constraint and no layout: the final DEFs of its build have the MD5 of
release 1.0's (revision A ``a94e2c9b1f4be267232881b9be679f3d``, run 23;
revision B ``48fcefb041f99a42e50585675830bb82``, run B10), so release 1.0's
whole sign-offs stand for it. Release 1.0 stays buildable from commit
``fe3f169``.

What changed since 1.0:

- **Final timing that agrees with sign-off.** The flow's final report read
  up to 0.24 ns of setup below sign-off's. The cause was the kit folder's
  cell Liberty (revision 0.1.4, where sign-off reads the flow platform's
  0.1.3) and the router's own extraction. ``make parasitics`` now extracts
  the final DEF as sign-off does, and ``make final-timing`` times each mode
  and corner as sign-off does: all 24 figures of each revision lie within
  0.003 ns of sign-off's. The views are written from the same inputs (*Run
  records*, Final timing against sign-off).
- **Hand-off that reads alone.** Each mode's constraints come per corner,
  with the clock reference pins written in and no file sourced; the
  parasitics come per corner as sign-off scales them; ``make handoff`` fails
  when a file names a path outside the folder. Plain ``sta`` sessions on
  both folders agree with sign-off within 0.0014 ns, with ``check_setup``
  clean. The integration notes say what the kit folder's Liberty does to the
  margins (*Integration notes*, Timing the block).
- **Repeatable GDS.** The GDS step clears the build's dates from the
  library and cell records. Two builds of each DEF give the same SHA-256,
  and each revision's GDS is release 1.0's byte for byte but for those dates
  (*Run records*, Release 1.0.1).
- **Revision B's extra DRC rules.** ``signoff/rsse_extra_drc.toml`` with
  ``--only drc`` passed on revision B's GDS: 862 KLayout rules, zero
  markers, 1 h 55 min. Revision A's pass on release 1.0's GDS carries over,
  since the two files differ only in their dates. Density was not run, and
  the SRAMs are black boxes, as in the whole sign-off.
- **README picture** 1000 pixels wide in 32 colours, 139 kB in place of 2.6
  MB.
- The testbench files and the cases under ``tests/cases/`` are now compared
  by sign-off's ``lock`` check with the locked copies; they are equal.
- **CI in 14 minutes.** CI judges the routed layout by the flow's own final
  checks (``make final-checks``: router violations, nets without wiring,
  final setup and hold in both modes at every corner) and leaves sign-off's
  routing and timing checks to ``make signoff``. From a fresh clone it passed
  in 857 s (*Run records*, CI on the flow's own final checks). Its first run
  found that a make variable of the final timing comparison had replaced the
  revision comparison's, which broke ``make compare-revisions`` from commit
  ``5491f55`` to ``0f34638``; ``79fe894`` fixed it. So release 1.0.1 is a
  commit after that fix, not the candidate ``ec03f03``, whose build the
  fresh-clone check below used; the commits between them touch no layout
  stage, view or hand-off file.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` at commit ``471d53b`` (whose files other than documents
and run records are those of the release commit) wrote both
folders, each with eighteen files and its ``MANIFEST.csv`` (SHA-256
``30a27b6a878e...`` for revision A and ``b48380cd2407...`` for revision B).
A fresh clone of ``ec03f03``, whose layout, view and hand-off steps are the
release commit's, built from an empty folder, wrote both manifests again
byte for byte (*Run records*, Release 1.0.1).

======================== ============================== ==============================
File                     Revision A, SHA-256 (first 12) Revision B, SHA-256 (first 12)
======================== ============================== ==============================
``rsse.gds``             ``634d63c0d793``               ``af7464ff6e63``
``rsse.lef``             ``f701eef29d7c``               ``95f7918eb5b9``
``rsse_slow.lib``        ``e588469e93aa``               ``50e3799020fe``
``rsse_typ.lib``         ``f94d1a0c6ec1``               ``d3288dd02d86``
``rsse_fast.lib``        ``f3b74c05ec4a``               ``42ddb6f52039``
``rsse.v``               ``4fe9b2cd8f4c``               ``db4f9524688e``
``rsse_synth.v``         ``1713e306b7f1``               ``4030fa3bb053``
``rsse_slow.spef``       ``0c92cda7b6b6``               ``aaf0a7b3e66b``
``rsse_typ.spef``        ``f83f6c5fd55f``               ``7fcbeb85aba6``
``rsse_fast.spef``       ``e2e87e411cd7``               ``0d0c37d249e9``
``rsse_func_slow.sdc``   ``d144e8b15d73``               ``1768d3fc49be``
``rsse_func_typ.sdc``    ``2e7887d57c63``               ``0f56bdb8359c``
``rsse_func_fast.sdc``   ``e9121da658ec``               ``eaa93a00b918``
``rsse_shift_slow.sdc``  ``82573d297acf``               ``08deaafad815``
``rsse_shift_typ.sdc``   ``f7d4396753cf``               ``ab80cf725fc9``
``rsse_shift_fast.sdc``  ``857ec0ad1706``               ``8f43c7b03085``
``rsse.pin_order``       ``c6db601b7493``               ``c6db601b7493``
``rsse_scan_chains.txt`` ``f333c6563ce0``               ``8f07dc81f59e``
======================== ============================== ==============================

Against release 1.0: the abstract, both netlists, the pin order and the scan
chain description are unchanged. The GDS differs only in its dates. The
timing models changed, since they now use sign-off's Liberty and
extraction. ``rsse.spef``, ``rsse_func.sdc`` and ``rsse_shift.sdc`` are
replaced by the per-corner files.

Still open
~~~~~~~~~~

- ``floorplan`` and ``acquisition`` stay in ``signoff/pending`` as in
  release 1.0.
- The timing ECO stage still times with the router's extraction and the kit
  folder's Liberty, so it repairs against a view up to 0.4 ns more
  pessimistic than sign-off's. Changing it changes the layout, so it waits
  for the next layout release.
- With the kit folder's cell Liberty (revision 0.1.4) in place of sign-off's,
  revision B's worst func setup is +0.001 ns.

Release 1.0
-----------

Release 1.0 of ``rsse`` is commit ``fe3f169``. The repository keeps no tags,
so the commit is named here. Both revisions were built from that commit by
``make signoff`` from a fresh clone with an empty build folder, on 23
December 2026, in 5 h 19 min. Revision A is layout run 23 and revision B is
layout run B10, built by make from ``eco/revision_b.patch`` in a copy and
placed and routed in revision A's frozen outline with the same pins. The
release run is recorded in *Run records*, Release run.

The commits after the release commit up to ``bf37f76`` change documents, run
records and the list of open items (``signoff/pending``) only. Nothing under ``rtl/``,
``constraints/``, ``flow/``, ``eco/``, ``tools/`` or ``scripts/``, and no
sign-off configuration or limit, differs from the release commit.

Sign-off
~~~~~~~~

========================= ================================== ==================================
Item                      Revision A                         Revision B
========================= ================================== ==================================
Whole sign-off            ``SIGNOFF PASS``, 28 checks passed ``SIGNOFF PASS``, 29 checks passed
Setup / hold, worst       +0.184 / +0.097 ns                 +0.036 / +0.092 ns
Power, sustained workload 282.6 mW                           306.4 mW
Scan shift, 8 chains      pass                               pass
Four-state check          pass                               pass
Equivalence, two steps    pass                               pass
Pin order                 pass                               pass, equal to revision A's
Floorplan and scan check  fails on utilization (listed)      fails on utilization (listed)
Revision comparison       reference                          pass on RTL and routed netlists
========================= ================================== ==================================

Each whole sign-off is ``signoff run signoff/rsse.toml -j 4 --record`` in the
revision's own tree. Revision B's configuration freezes the die, the core,
the pins and the pin order to revision A's final layout from the same run,
and holds revision B to its own goals: no symbol differs at zero frequency
gain, and at most 32 label errors in the frequency case.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` writes ``build/handoff/revision_a`` and
``build/handoff/revision_b``. Each holds the same twelve files and a
``MANIFEST.csv`` with each file's size, SHA-256 and the command that wrote
it. The files are described in *Integration notes*, Hand-off folder.

======================== ============================== ==============================
File                     Revision A, SHA-256 (first 12) Revision B, SHA-256 (first 12)
======================== ============================== ==============================
``rsse.gds``             ``9a7fa469db50``               ``961ba82d9d58``
``rsse.lef``             ``f701eef29d7c``               ``95f7918eb5b9``
``rsse_slow.lib``        ``0ea43c29a267``               ``1d7a00e171c6``
``rsse_typ.lib``         ``e85f96c1d6b8``               ``931de85a29e6``
``rsse_fast.lib``        ``0f7f9d0037cc``               ``6022cf8f3763``
``rsse.v``               ``4fe9b2cd8f4c``               ``db4f9524688e``
``rsse_synth.v``         ``1713e306b7f1``               ``4030fa3bb053``
``rsse.spef``            ``05b58210c4e2``               ``6bad7bee2f34``
``rsse_func.sdc``        ``0a8a59e859a5``               ``0a8a59e859a5``
``rsse_shift.sdc``       ``02c2c2c0ad9d``               ``02c2c2c0ad9d``
``rsse.pin_order``       ``c6db601b7493``               ``c6db601b7493``
``rsse_scan_chains.txt`` ``f333c6563ce0``               ``8f07dc81f59e``
======================== ============================== ==============================

The GDS, netlists, parasitics and views are not committed. They are rebuilt
by ``make signoff`` and ``make handoff`` from the release commit. The
layouts of this run had the same DEF as the trial runs 23 and B10. Revision
A's GDS hash differs from that of an earlier build of the same layout, so
the GDS is not repeatable byte for byte. The cause was not examined, and
the hashes above hold for this run's files only.

Targets met
~~~~~~~~~~~

Both revisions meet the core clock at 125 MHz with the specification's
uncertainties in the functional and scan shift modes at every corner, the
ring clock's crossings, the port budgets, the Liberty limits, the sustained
throughput of 2000 symbols per 1000 cycles, the frozen outline of 6.996 mm2
with the same pins, the block's 2% share of the IR drop on both rails, and
clean DRC (main rules) and LVS. Revision B's output equals revision A's bit
for bit at zero frequency gain. The figures are in the README's table.

Open items
~~~~~~~~~~

These stay in ``signoff/pending``:

============== ================================================================== ===================================================
Item           Figure                                                             Cause
============== ================================================================== ===================================================
floorplan      utilization 72.01% (A) against 57.4% +- 1.5, 83.47% (B) against    the 7 mm2 cap on the outline binds at the size of
               62%; best measured 70.39% and 82.08% at high synthesis effort,     the trial synthesis; 62% for revision B would need
               not kept because revision B then missed setup by 0.059 ns          an L of about 8.6 mm2
acquisition    4035 label errors of 4608 against 32 allowed, with the carrier     the first-order loop pulls in only from about 10
               40 degrees from ``INITIAL_PHASE`` and a 3 kHz residual             degrees; the integration notes require the input
                                                                                  within 10 degrees and 2 kHz
============== ================================================================== ===================================================

Not run or not covered in this release:

- The kit's extra DRC rules are judged on revision A only. With
  ``signoff/rsse_extra_drc.toml`` and ``--only drc`` on revision A's release
  GDS they passed (862 rules, zero markers). On revision B's they are not
  judged: a first run was ended by the machine running out of memory, and a
  second had not ended when these notes were committed.
- The sign-off's ``lock`` check needs the locked limits, which are kept
  outside the repository, and is not applicable in a fresh clone.
- Scan capture has not been simulated. Only shift is.
- Two mutants survive the project's own tests (*Testbench*, mutants): the
  ``turn_pointer`` compare in engine 1 and an input buffer read past the last
  step in engine 2. The sign-off's mutant check passes with both as
  survivors.
- The power figures come from activity without cell delays and leave out
  glitch power.
- The flow's own final setup reads up to 0.24 ns below the sign-off's, for a
  cause that was not found. Only the sign-off's figures are used.
