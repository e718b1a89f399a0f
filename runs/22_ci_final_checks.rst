CI on the flow's own final checks
=================================

CI took 5603 s at commit ``67d1120``, against an aim of 30 minutes, and 4688
s of it went to the routed-design step: sign-off's routing check traces its
fifteen tiles one after another for about an hour, and its timing checks
extract and time the layout again (review row C5). Once the final report
agreed with sign-off's timing (*Run records*, Final timing against sign-off),
the CI could judge routing and timing from the flow's own reports.

Change
------

``make final-checks`` (``scripts/final_checks.py``) fails on:

- a detailed-router violation count other than 0 at the end of the last
  completed detailed routing: the timing ECO stage's log, or the routing
  stage's where the ECO routed nothing;
- any signal net of two pins or more with no wiring in the final database
  (``scripts/route_check.tcl``; an open inside a net that has wiring is not
  found this way, and sign-off's routing check in ``make signoff`` still
  traces every wire);
- a negative worst setup or hold in either mode at any corner of the final
  report, unless ``signoff/pending`` lists the item (``setup/MODE/CORNER``
  or ``hold/MODE/CORNER``, as sign-off names it) or the whole check.

A missing file, a line that cannot be parsed, a missing or repeated figure,
or a router log with no completed routing fails the step. CI runs it as the
step ``final-report`` after the layout. The step ``routed`` keeps sign-off's
placement, macro, grid, structure and crossing checks on the routed design;
sign-off's routing check and its timing checks (slack, sdc, constrained,
exceptions) now run in ``make signoff`` only. Every other step and its pass
rule is unchanged, and ``signoff run --early`` still runs.

On run 23, as built for release 1.0.1, the step passed: router violations 0
(the ECO's log), 0 unrouted nets of 279,094, and all twelve figures 0 or
more.

Bad inputs
----------

Each gate was run once on a scratch input made from run 23's reports:

=========================================================== ====== ===================================================
Input                                                       Exit   Line
=========================================================== ====== ===================================================
func slow setup set to -0.0100                              1      ``FAIL setup/func/slow -0.0100 ns``
func slow setup set to ``n/a``                              1      ``FAIL unparsed.txt:1: cannot parse ...``
shift fast hold line removed                                1      ``FAIL missing.txt: no figure for shift fast hold``
route check with 2 unrouted nets                            1      ``FAIL unrouted nets 2 of 279094``
ECO log whose last count reads 3 violations                 1      ``FAIL router violations 3 (eco_bad.log)``
ECO log with its routing completion lines removed           1      ``FAIL no completed detailed routing in ...``
no summary file                                             1      ``FAIL cannot read nothing.txt: ...``
-0.0100 with ``setup/func/slow`` added to a copy of pending 0      ``listed setup/func/slow -0.0100 ns``
run 23's own reports                                        0      ``all passed``
=========================================================== ====== ===================================================

CI run
------

``.ci/run`` in a fresh clone of commit ``79fe894``, with an empty build
folder and nothing else running on the machine, passed in 857 s (14 min 17
s), against the aim of 30 minutes:

.. code-block:: text

   model                passed        3 s
   acquisition          listed        0 s
   function             passed      268 s
   xcheck               passed        0 s
   compare              passed       54 s
   bench-checks         passed       26 s
   synth                passed       39 s
   equivalence-synth    passed      343 s
   layout               passed      575 s
   routed               passed      176 s
   final-report         passed        1 s
   early                passed      170 s
   floorplan            listed       65 s
   pins                 passed        0 s
   scan                 passed        5 s
   equivalence-layout   passed        9 s
   CI took 855 s
   failed steps: none; steps listed as known misses: 2
   14 passed, 0 failed

The layout (575 s, which now includes the final extraction and timing) and
the checks after it set the time. The run before it, on commit ``0f34638``,
took 874 s and failed its ``compare`` step: the final timing comparison's
``COMPARE_DIR`` had replaced the simulator's variable of that name since
commit ``5491f55``, so ``make compare-revisions`` read its logs from the
wrong folder. Commit ``79fe894`` renamed the new variable, and the run above
passed. That fault was in the release commit candidate ``ec03f03`` too, which
is why release 1.0.1 is a later commit (release notes).

What CI no longer judges: sign-off's routing check (opens, shorts and the
router's checker run afresh) and its timing checks on a fresh extraction.
Both stay in ``make signoff`` and in every whole sign-off.
