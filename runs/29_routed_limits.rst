Limits on the routed wires
==========================

Layout run B23 is revision B's run B22 through the ECO stage of commit
``8206810``. That stage now gives stronger drivers to the nets that still
come near a slew or capacitance limit on the extracted wires, and it fails
while a limit is broken. Revision B's RTL, synthesis, placement, clock
tree and routing are those of run B22: the synthesized netlist is the same
file, and every stage before the ECO ran on the same inputs. Revision A's
layout stays run 27. Its ECO stage ends its repair rounds with 0.686 of
headroom, so it starts no upsizing round, and its final DEF and GDS were
rebuilt byte for byte (``c5a48271...`` and ``f79a8ee5...``).

Fault
-----

Revision B's whole sign-off on run B22 failed its ``electrical`` check on one
net of the ECO stage's limit repair, in every mode at the slow corner and in
capacitance at the typical one (*Run records*, Start-up of revision B):

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew636694/A 3.068 ns (at most 2.507), load_slew634264/A 2.687 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew636688/X 682.5 fF (at most 600)

Both nets belong to buffer chains that the stage's repair rounds built from
the distributor's registers ``block_fields[16]`` and ``block_fields[4]``,
near (1250, 1420) um, to engine 0's logic near (1260, 720) um. The SRAM rows
of engine 1 (y 911 to 1131 um) and engine 2 (y 1142 to 1361 um) lie between
them, and these rows run unbroken from x 240 to 2432 um except for the
narrow gaps between neighbouring SRAMs. Read from run B22's routed database
and from the stage's last extraction at the slow corner:

================ ============= ==================== ========= ========== ============ ================
Driver           Cell          Load                 Span (um) Wire (um)  Load (fF)    Slew at load
================ ============= ==================== ========= ========== ============ ================
load_slew636688  sg13g2_buf_2  load_slew636694/A    612       3154       683 (600)    3.07 ns
load_slew636689  sg13g2_buf_2  load_slew634264/A    566       2732       588 (600)    2.69 ns
================ ============= ==================== ========= ========== ============ ================

The router took both nets round the SRAM rows, about five times their span.
The stage's repair plans its buffers on straight wires, so each round found
new nets of the same kind. Its rounds on run B22, with the violations that
the report on the extracted wires listed before each round, and those that
the repair's own estimate found:

=========================== ========== ============= ============ ================ ============
Round                       Headroom   Extracted     Estimated    Cells changed    Nets routed
=========================== ========== ============= ============ ================ ============
1 (on the routed layout)               195 / 7       125 / 108    144 resized,     1873
                                                                  152 buffers
2                           -0.324     29 / 6        120 / 69     132, 109         1001
3                           -0.142     3 / 0         37 / 22      43, 33           282
4                           -0.045     1 / 1         5 / 1        13, 15           103
after round 4               -0.226     2 / 1
=========================== ========== ============= ============ ================ ============

Violations are given as slew / capacitance. Headroom is the least slack to a
slew or capacitance limit as a share of that limit, and the stage aims for
0.1. After round 4 the stage wrote its database with -0.226 and no error,
and no later stage of the flow judges these limits.

Fix
---

After those rounds the stage reads every pin's slew and capacitance on the
extracted wires (``report_check_types`` with the 5000 worst pins of each
limit, read line by line), and gives the driver of each net that comes
within a tenth of a limit the next stronger cell of its kind, with the same
pins. The resized cells are legalized with every other cell locked, only
their nets are routed again, and the layout is extracted again, for up to
four rounds while the headroom is under 0.1. Clock nets, SRAMs, clock gates,
nets driven by a port and the strongest cell of a kind are left alone. If
any limit is still broken after the last round, the stage stops with
``FLW-946`` and writes no database. A report line that is none of the
report's own lines, or a report without both limit sections, stops it
with ``FLW-944`` or ``FLW-945``.

Checks on a bad input
---------------------

- **Broken limit.** A scratch copy of run B22's build ran the new stage with
  the upsizing rounds bound to none. It stopped with
  ``[ERROR FLW-0946] eco: a slew or capacitance limit is still broken on the
  routed wires, least headroom -0.226``, and make failed with exit code 2.
- **Report reader.** A Tcl probe, not committed, took the reader out of
  ``flow/eco.tcl`` and gave it reports:

  - the report of run B22's routed database at the slow corner, 15,010
    lines: the four pins of the table above, each within a tenth of a limit;
  - the same with a word added to one row: ``FLW-944`` on that row;
  - without its ``max capacitance`` heading: ``FLW-945``, 1 of 2 sections;
  - an empty file: ``FLW-945``, 0 sections;
  - with the session's note line made an ``ERROR`` line: ``FLW-944``.

  The first version of the reader also stopped on the good report, since the
  probe's session printed a note into it; notes and warnings are now passed
  over, and errors are not.

Run B23
-------

The stage's first four rounds repeated run B22's. Then one upsizing round
read headroom -0.226 and resized two drivers:

.. code-block:: text

   eco: least limit headroom -0.226 after routing, upsizing round 1, 2 drivers
   eco: load_slew636688 sg13g2_buf_2 -> sg13g2_buf_4
   eco: load_slew636689 sg13g2_buf_2 -> sg13g2_buf_4
   eco: 4 nets to route again in round 5
   eco: limits after repair, least headroom 0.100

With every other cell locked, the legalizer found no free site near the two
buffers, warned that both moved over 12 rows, and moved them 404.9 um and
318 um, to (891, 1588) and (888, 1504) um. Their output nets were then routed in 1052 um over a span
of 1016 um and in 906 um over 863 um, and their input nets grew from 140 to
500 um and from 261 to 291 um. This worked here, but the stage can move a
resized cell far where the rows around it are full, and this is listed.

=========================== ================ ================
Figure                      Run B22          Run B23
=========================== ================ ================
Least limit headroom, ECO   -0.226           +0.100
ECO setup, kit 0.1.4 (1)    -0.084 ns        -0.090 ns
ECO hold, kit 0.1.4         +0.026 ns        +0.027 ns
Final setup, func slow      +0.174 ns        +0.1745 ns
Final hold, func fast       +0.062 ns        +0.0622 ns
Router's DRC count          0                0
Unrouted nets               not read here    0 of 319,574
Utilization                 86.96%           86.96%
=========================== ================ ================

The final report reads the platform's cell Liberty (0.1.3), as sign-off
does, and the ECO stage the kit folder's 0.1.4. (1) Run B22's worst path
there ran from the trellis's rotated samples to its error registers; run
B23's runs from engine 2's odd input buffer's read data into a rotated
sample (``s_rotated_q[3][9]``), and the next ones from rotated samples to
projection and error registers. The final report's setup at 0.1.3 is the
same as run B22's. Run B23's final DEF has
MD5 ``0f4060a7ea77db550990aafe677d4d97`` and its GDS
``3e34caa7dc7300a1acb56d153eeaf637``. A scratch copy of run B22's build
with the first version of the stage, whose reader did not yet pass over
notes, gave the same DEF and GDS, and so did a fresh clone of commit
``f32cdd7`` with an empty build, in which ``make revb-source`` and revision
B's ``make synth`` and ``make gds`` ran in 36 minutes beside a run of the
kit's extra DRC rules on run B23's GDS.

Sign-off
--------

``signoff run signoff/rsse.toml --only slack,electrical -j 4`` on that
scratch copy, whose DEF and GDS are run B23's, took 18.6 min:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1117 s
   PASS  slack        39 of 39 items passed, 1118 s
   figures: period_ns=8 setup_slack_ns=0.17449 hold_slack_ns=0.06202

Revision B's whole sign-off on run B23, ``signoff run signoff/rsse.toml
-j 4 --record`` in revision B's copy with nothing beside it, ran for
2 h 5 min and ended ``SIGNOFF PASS`` with 29 checks (``lock`` is not
applicable in the copy); the excerpt is in *Sign-off excerpts*, Whole
sign-off of layout run B23. It wrote revision B's rows of
``runs/signoff.csv``:

=========================== ================ ================
Figure                      Run B20          Run B23
=========================== ================ ================
Setup, func slow            +0.3742 ns       +0.1745 ns
Hold                        +0.1075 ns       +0.0620 ns
Sustained power             245.46 mW        252.20 mW
Synthesized cells           283,575          284,789
Static IR drop, VDD / VSS   0.14% / 0.75%    0.12% / 0.50%
Label errors, startup_b     (no such case)   0
Label errors, signal_loss_b 2                1
=========================== ================ ================

Its ``electrical`` check passed 19 of 19 items. Its ``mutants`` check passed
(2 of 2 items) and left three survivors: ``turn_pointer`` and
``read_next``, as in the earlier runs, and ``record_block`` in engine 1's
traceback, which revision B's draw on run B14 also picked. All three are
listed in the testbench notes (Mutants that survive). No better test for
``record_block`` was added here.

``make handoff-sta`` takes both revisions' sign-off reports, and revision
A's whole sign-off did not run here, so ``scripts/handoff_sta.py`` ran on
revision B's hand-off folder alone, with the report of the whole sign-off
above. Every hand-off figure lies within 0.03 ns of sign-off's. With the kit
folder's cell Liberty 0.1.4 revision B misses func setup at the slow corner
by 0.0897 ns (run B22's ECO stage read -0.084 ns there, and run B20 passed
with +0.1189 ns); this is listed. The two warnings name the antenna diode
``ANTENNA_1``, here on the ``clk`` input's net, which the logic netlist
leaves out; run B22's and run 27's DEFs hold an ``ANTENNA_1`` as well:

.. include:: 29_handoff_sta.inc

Own checks on run B23, in revision B's copy: ``make equiv-layout`` proved
the routed netlist equal to the synthesized one, ``make scan-shift``
shifted every one of the eight chains, ``make check-pins`` and ``make
final-checks`` passed, and ``make check-floorplan REVISION=B`` passed every
item but utilization (86.96%, 300,809 cells), which ``signoff/pending``
lists. ``make compare-revisions-netlist`` gave 19,456 bit-identical output
pairs (38,912 symbols) on the routed netlists of runs 27 and B23. ``make handoff`` passed for
both revisions: revision A's ``MANIFEST.csv`` has the SHA-256
``9317396cc26d...`` as before, and revision B's ``17ba616c34ec...``.

Listed weaknesses and what was not run
--------------------------------------

- The upsizing round legalizes with every other cell locked, so a resized
  driver moves as far as the nearest free site: 404.9 um and 318 um on run
  B23. The limits and the timing at the platform's Liberty held, but a move
  of that length can cost timing on another layout.
- Run B23 misses setup at the kit folder's cell Liberty 0.1.4 by 0.0897 ns
  (above), as run B22 did by about as much at the ECO stage.
- The reader of the limit report takes the 5000 worst pins of each limit; a
  pin beyond them that keeps under a tenth of a large limit is not upsized.
  The stage's final limit check reads every pin.
- The sign-off's mutant check left ``record_block`` in engine 1's traceback
  alive, as on run B14; no better test was added.
- ``make signoff`` from a fresh clone was not run. The layouts, the own
  checks above and revision B's whole sign-off ran in the working copy's
  build, which started empty this day and was built from the committed
  files; a fresh clone rebuilt run B23 byte for byte (above), but ran no
  check on it. Revision A's whole sign-off and its own checks were not run again,
  since run 27's DEF and GDS are unchanged; nor were revision B's
  ``xcheck``, ``xcheck-reset``, ``equiv-synth`` and ``compare-revisions``,
  whose RTL is unchanged since ``make signoff`` at commit ``cf457b6``.
- ``make handoff-sta`` itself, which needs revision A's sign-off report; its
  script ran on revision B alone (above).
- The kit's extra DRC rules on run B23's GDS were not run in full, as on run
  B22's and run 27's. ``signoff run signoff/rsse_extra_drc.toml --only drc
  -j 4 -D revision=b`` started at 23:20 and was stopped at 01:12, before it
  ended, so that these commits landed in time; its longest part,
  ``extra0``, was still running, and no figure of it is given.
- CI (``.ci/run``) on these commits.
