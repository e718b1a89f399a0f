Release run: make signoff from a fresh clone
============================================

The release run is ``make signoff`` in a fresh clone of commit ``fe3f169``,
with ``build/`` a link to an empty folder. It started at 06:08 on 23 December 2026 and ended at
11:28 (19,151 s, 5 h 19 min). It built both revisions side by side, ran revision A's whole
sign-off and then revision B's at four jobs each, and ran the project's own
checks one at a time beside them. Its summary:

.. code-block:: text

   rsse-a synth PASS 98 s
   rsse-a layout PASS 873 s
   rsse-b revb-source PASS 0 s
   rsse-b synth PASS 122 s
   rsse-b layout PASS 851 s
   rsse-a xcheck PASS 1 s
   rsse-a equiv-synth PASS 482 s
   rsse-a check-floorplan FAIL 187 s (listed in signoff/pending as floorplan)
   rsse-a check-pins PASS 0 s
   rsse-a scan-shift PASS 7 s
   rsse-a equiv-layout PASS 16 s
   rsse-b xcheck PASS 0 s
   rsse-b equiv-synth PASS 363 s
   rsse-b check-floorplan FAIL 320 s (listed in build/revb/src/signoff/pending as floorplan)
   rsse-b check-pins PASS 1 s
   rsse-b scan-shift PASS 33 s
   rsse-b equiv-layout PASS 17 s
   rsse compare-revisions PASS 112 s
   rsse compare-revisions-netlist PASS 34 s
   rsse-a signoff PASS 8291 s
   rsse-b signoff PASS 9887 s
   total wall time 19151 s
   steps failed and listed in signoff/pending: 2
   steps failed and not listed: 0
   both revisions not signed off

The step logs are in ``build/signoff-run/``, and the report lines of both
whole runs are in *Sign-off excerpts*, Release run.

Layouts
-------

The flow ran at its fixed seed and thread count, and both layouts repeated the
trial runs exactly:

======== ==================================== =============
Revision Final DEF, MD5                       Same as
======== ==================================== =============
A        ``a94e2c9b1f4be267232881b9be679f3d`` trial run 23
B        ``48fcefb041f99a42e50585675830bb82`` trial run B10
======== ==================================== =============

Runs 23 and B10 are described in *Run records*, Cell area and Corner scaling.
Their flow figures are in the run table.

Results
-------

Both whole sign-offs ended in ``SIGNOFF PASS``. Revision B's run also
passed its ``frozen`` check against revision A's final layout of this run,
and its goals: no symbol differs at zero frequency gain, and 3 label errors
in the frequency case against at most 32.

========================== ====================== ======================
Figure                     Revision A (run 23)    Revision B (run B10)
========================== ====================== ======================
Whole sign-off             PASS, 8291 s           PASS, 9887 s
Setup slack, worst         +0.184 ns              +0.036 ns
Hold slack, worst          +0.097 ns              +0.092 ns
Power                      282.6 mW               306.4 mW
IR drop, VDD / VSS         0.17% / 0.49%          0.13% / 0.86%
Synthesized cells          243,422                276,194
Utilization (own check)    72.01%                 83.47%
Scan chain lengths         2319 and 2320          2811 and 2812
========================== ====================== ======================

The floorplan check failed on utilization in both revisions, as
``signoff/pending`` lists, and every other own check passed. Both revision
comparisons passed: the RTL runs and the routed netlist runs each gave 19,456
output pairs (38,912 symbols), bit-identical between the revisions. Each
netlist ran the whole workload in 16 to 17 s, so no run was shortened.

Revision B's run took 1600 s longer than revision A's. Its checks started in
another order, and its timing group ended at 5762 s against 2689 s for
revision A. The cause was not examined.

The command's ``lock`` check was not applicable in the clone, because the
locked limits lie outside the repository. The run was made without
``--release``, so the release bars were not applied.

Hand-off
--------

``make handoff`` then ran in the same tree and passed for both revisions,
with twelve files and a manifest in each folder (*Release notes*, Hand-off
files).

Extra DRC rules
---------------

After both whole sign-offs, ``signoff run signoff/rsse_extra_drc.toml --only
drc`` was started at 11:30 on each revision's release GDS, revision A in the
release tree and revision B in its copy with ``-D revision=b``, each with
its own ``--out`` folder, beside a CI run of the landed commit. Each run
read the layout, wrote the GDS that it checks, and started the extra rules
as six parts side by side, each KLayout process taking 2 to 8 GB. From
12:01 to 12:05 the kernel's out-of-memory killer ended both runs' sign-off
processes and two of their KLayout parts, with 2 GB of the machine's 48 GB
left. The remaining parts were then stopped by hand to keep the CI run
alive. Neither run gave a verdict, so the extra rules are still not judged
on either revision. The parts' partial reports were not read as a result.

A later run must have the machine to itself: one revision at a time, with
no CI or sign-off beside it.

Extra DRC rules, second attempt
-------------------------------

On the next day the release tree was checked out again at ``fe3f169`` over
the release run's build folder, whose GDS files have the SHA-256 sums in the
hand-off manifests (revision A ``9a7fa469...``, revision B ``961ba82d...``).

**Revision A: pass.** ``signoff run signoff/rsse_extra_drc.toml --only drc``
ran from 14:59 to 18:48 (wall time 3 h 49 min, the drc check 13,747 s, the
largest single process 10.9 GB), alone until revision B's run started beside
its last part (below). It checked that the GDS holds
every shape and cell of the database, then ran 862 KLayout rules, against
590 in the whole sign-off without the extra rules, as six extra-rule parts
and three main-deck parts, four at a time and one core each. Every part
ended with zero markers, and the verdict line was ``PASS drc 3 of 3 items
passed`` under ``SIGNOFF PARTIAL``, as any ``--only`` run ends. The parts'
times were:

=============== ========== ======================================
Part            Seconds    Rules
=============== ========== ======================================
extra 0         12,406     194 rules, the longest part
extra 1          1,892     LU.a
extra 2          4,582     LU.d
extra 3          4,320     LU.d1
extra 4          5,427     LU.c, LU.c1
extra 5          2,775     93 rules
front end        1,950     main deck, front-end tables
back end         2,293     main deck, metal tables
wells            1,233     main deck, well tables
=============== ========== ======================================

The SRAMs are black boxes in this check, as in the whole sign-off, and the
density rules were not run. The memory of the four parts side by side and
the sign-off process reached 31.6 GB of the machine's 48 GB.

**Revision B: not finished.** Revision B's run was started at 17:40 in its
copy with ``-D revision=b``, once revision A's run had one extra part left
and 29.6 GB free. When revision B's four parts were running beside revision
A's last part, free memory fell to 2.4 GB at 18:35, and revision B's run was
stopped by hand, so that revision A's could end. It was started again at
18:37 with ``-j 3``. Revision A's longest part alone took 3 h 27 min, so
revision B's run could not end before this record was committed; how far it
had got by then is given below. Revision B's extra rules are therefore still
not judged. Its run needs about four hours with the machine to itself.

How far revision B's second run had got at 20:12, when this record was
written: it had checked the GDS against the database (its drc folder began
at 18:54) and started its first three parts at 19:03. Part extra 1 (LU.a)
had ended with zero markers after 1,772 s. Parts extra 0 and extra 4 had run
68 minutes, and extra 2 39 minutes, with no result yet. Parts extra 3 and
extra 5 and the three main-deck parts had not started. No verdict is taken
from this partial state.

An earlier try
--------------

A first release run at commit ``0e03746``, whose flow, RTL and configuration
are those of this commit, was ended by a restart of the machine during
revision A's whole sign-off. Its layouts had the same DEF as runs 23 and B10,
and every check that had finished had passed. Its logs were lost with the
machine, so none of its figures are used here. An extra-rule DRC run that
was started beside that whole sign-off was stopped by the machine's memory
guard in its database step, with about 2 GB left, before it reached the
extra rules. The extra rules are therefore run only when no whole sign-off
runs.

CI beside it
------------

A CI run (``.ci/run``) of commit ``67d1120``, which differs from the release
commit in documents only, ran from a fresh clone with an empty ``build/``
from 11:30, beside the extra DRC runs. It passed, 13 steps passed and the
acquisition and floorplan steps failed as listed, in 5603 s. Its
routed-design step took 4688 s, and none of its processes was among those
that the out-of-memory killer ended.
