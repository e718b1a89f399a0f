Revision comparison at zero frequency gain
==========================================

With ``FREQ_GAIN`` at 0, revision B must give exactly revision A's output over
the sustained workload. Until now the only evidence was revision B's workload
run, which counts the symbols that differ from the model's expected outputs
(``FIGURE zero_gain_differing_symbols``). That compares revision B with the
model, not with revision A's design. The comparison below runs both designs
and compares their outputs with each other.

The check
---------

Both revisions run the workload case (19,472 input pairs, 304 blocks, one
ring load with ``FREQ_GAIN`` 0) from the project root, each with its own
testbench. With ``+stream`` the testbench prints every output pair as it is
taken, and ``scripts/compare_streams.py`` compares the two streams line by
line. It fails on any difference, on a missing or empty stream, on a line that
is not an output pair, and on a stream of another length than the case's
19,456 expected pairs. The target also requires ``BENCH PASS`` from both runs.

============================== ========================================================
Target                         Runs
============================== ========================================================
``make compare-revisions``     both RTLs in Verilator, built as sign-off builds the bench
``make compare-revisions-netlist`` both routed netlists in the four-state simulator
============================== ========================================================

The testbench prints the stream instead of writing a file, because the
sign-off accepts no testbench that writes files. The runs below were made in
a scratch build folder, and their paths are shown as the targets' defaults.

RTL
---

::

    compare: revision A: 19456 output pairs from build/sim/compare/rtl-a.stream
    compare: revision B: 19456 output pairs from build/sim/compare/rtl-b.stream
    COMPARE PASS 19456 output pairs (38912 symbols) are bit-identical
    compare: revision A's run: BENCH PASS
    compare: revision B's run: BENCH PASS
    compare-revisions: PASS

Each workload run takes 0.4 s. With both testbench builds the target took 40 s.

Routed netlists
---------------

The netlists were revision A's layout run 18 (278,025 instances) and revision
B's run B6 (302,889 instances). They run from unknown register contents with
the kit's cell models, the 100 ps Q delay of the scan shift's copy of those
models, and specify blocks off, at four threads each and side by side
(``make -j2``). Both runs took 8 s, compile included, so the whole workload
fits and no run had to be cut short. Revision A's netlist also passed its
workload run with the kit's models unchanged, so the Q delay is a precaution
here.

::

    compare: revision B's netlist ran for 8 s
    compare: revision A's netlist ran for 8 s
    COMPARE PASS 19456 output pairs (38912 symbols) are bit-identical
    compare: revision A's run: BENCH PASS
    compare: revision B's run: BENCH PASS
    compare-revisions-netlist: PASS

======================== ========== ==================
Figure                   RTL        Routed netlists
======================== ========== ==================
Output pairs compared    19,456     19,456
Symbols compared         38,912     38,912
Differing symbols        0          0
Time per revision        0.4 s      8 s
Verdict                  PASS       PASS
======================== ========== ==================

Failure on a bad input
----------------------

``+freq_gain=N`` makes the testbench write N into ``FREQ_GAIN`` at every ring
load, while the case still gives 0. Revision B was run with a gain of 20, the
value that the specification gives for this case's ``PHASE_GAIN`` of 240
(Revision B, Frequency gain), and revision A unchanged::

    make compare-revisions COMPARE_ARGS_B=+freq_gain=20

    compare: revision A: 19456 output pairs from build/sim/compare/rtl-a.stream
    compare: revision B: 19456 output pairs from build/sim/compare/rtl-b.stream
    compare: first difference at line 11 (output pair 10, symbols 20 and 21, block 0)
    compare:     revision A: 7 0c b0 a ac db   (label 7 i 12 q -80, label 10 i -84 q -37)
    compare:     revision B: 7 0c b0 a aa de   (label 7 i 12 q -80, label 10 i -86 q -34)
    compare: 2104 of 38912 symbols differ, the first at line 11
    COMPARE FAIL 2104 of 38912 symbols differ, the first at line 11
    compare: revision A's run: BENCH PASS
    compare: revision B's run failed (exit 0), see build/sim/compare/rtl-b.log
    FIGURE zero_gain_differing_symbols 2104
    BENCH FAIL case workload: 2104 output symbols differ, the first at symbol 21
    compare-revisions: FAIL

The first difference is a cleaned sample within block 0, where the
frequency starts at 0 and builds up over the block. The same command with
``compare-revisions-netlist`` failed on the routed netlists with the same
first difference and the same 2104 symbols. The script was also seen to fail
on a missing stream, an empty one, one cut to 100 pairs and one with a
malformed line.

What was not checked
--------------------

Only the workload case is compared. The runs hold ``scan_en`` and
``test_mode`` at 0, and the netlist runs have no cell delays, so they say
nothing about timing.
