Release notes
=============

Release 1.0
-----------

Release 1.0 of ``rsse`` is commit ``fe3f169``. The repository keeps no tags,
so the commit is named here. Both revisions were built from that commit by
``make signoff`` from a fresh clone with an empty build folder, on 23
December 2026, in 5 h 19 min. Revision A is layout run 23 and revision B is
layout run B10, built by make from ``eco/revision_b.patch`` in a copy and
placed and routed in revision A's frozen outline with the same pins. The
release run is recorded in *Run records*, Release run.

The commits after the release commit change documents, run records and the
list of open items (``signoff/pending``) only. Nothing under ``rtl/``,
``constraints/``, ``flow/``, ``eco/``, ``tools/`` or ``scripts/``, and no
sign-off configuration or limit, differs from the release commit.

Sign-off
--------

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
--------------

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
-----------

Both revisions meet the core clock at 125 MHz with the specification's
uncertainties in the functional and scan shift modes at every corner, the
ring clock's crossings, the port budgets, the Liberty limits, the sustained
throughput of 2000 symbols per 1000 cycles, the frozen outline of 6.996 mm2
with the same pins, the block's 2% share of the IR drop on both rails, and
clean DRC (main rules) and LVS. Revision B's output equals revision A's bit
for bit at zero frequency gain. The figures are in the README's table.

Open items
----------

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
