Clock gating estimate
=====================

The first step of release 1.1's register clock gating: how many registers
each unit holds with a load enable, how often they hold on the sustained
workload, and what gating them would save, before any RTL or layout
changes, for both revisions.

Registers by unit
-----------------

``scripts/count_enables.py`` on the synthesized netlists of release 1.0.1
(generated tables). A register with a load enable is one that synthesis
built with a hold multiplexer (``$_DFFE_`` in its name). Revision A:

======================== =========== ======= ==========
Unit                     With enable Without Flip-flops
======================== =========== ======= ==========
trellis                  304         6956    7260
traceback                3056        1516    4572
memory read registers    0           440     440
engine control and FIFOs 2788        232     3020
merge                    1387        453     1840
prefilter                588         14      602
distributor              277         21      298
field copy               120         5       125
ring                     389         6       395
reset synchronizers      0           4       4
all                      8909        9647    18556
======================== =========== ======= ==========

Revision B:

======================== =========== ======= ==========
Unit                     With enable Without Flip-flops
======================== =========== ======= ==========
trellis                  400         8108    8508
traceback                4784        1748    6532
memory read registers    0           440     440
engine control and FIFOs 3460        232     3692
merge                    1387        453     1840
prefilter                596         14      610
distributor              301         21      322
field copy               128         5       133
ring                     405         6       411
reset synchronizers      0           4       4
all                      11461       11031   22492
======================== =========== ======= ==========

The traceback, the engine's control and FIFOs and the merge hold most of the
enables. The trellis's stage registers (6,956 in revision A) have none.

How often they hold
-------------------

``signoff run signoff/rsse.toml --only power -j 2`` on run 23 as built for
release 1.0.1 gave ``power_mw=282.61``, as the release run did, and left the
workload's activity of every pin (the share of time at 1 and the toggle
rate) and the power of every instance in its run folder.
``scripts/enable_activity.py`` reads both with the final netlist. For each
register with an enable it looks for the hold multiplexer in front of D (an
a22oi, behind an inverter, whose one product term takes the register's own
Q, or a mux2 with Q on one data input); the other input of that term is the
hold select, and its share of time at 1 is the share of cycles in which the
register holds. Registers whose selects come from one net through buffers
and inverters form one enable group. 6,627 of the 8,909 registers were
classified; the other 2,282 have hold logic of another form and are left out
of the figures below. A gate is counted only where its group's held power
(the share held times the register's and its multiplexer's power) exceeds
the average power of the 70 gates already in the layout, and the saving is
that held power less the gate's:

::

   ======================== =========== ========== ======= =========== =============== ========== ========== =========
   Unit                     Enable regs Classified Enables Held cycles Regs per enable uW per reg uW per mux Saving mW
   ======================== =========== ========== ======= =========== =============== ========== ========== =========
   trellis                  304         268        5       0.996       53.6            4.92       0.00       1.29
   traceback                3056        2582       146     0.999       17.7            4.52       0.00       11.04
   engine control and FIFOs 2788        1930       107     0.977       18.0            4.82       0.01       8.71
   merge                    1387        944        146     0.934       6.5             5.10       0.03       3.82
   prefilter                588         400        4       0.251       100.0           8.42       0.46       0.67
   distributor              277         81         6       0.943       13.5            5.48       0.03       0.39
   field copy               120         120        1       1.000       120.0           5.61       0.00       0.67
   ring                     389         302        4       0.998       75.5            0.87       0.00       0.25
   all                      8909        6627       419                                                       26.83
   ======================== =========== ========== ======= =========== =============== ========== ========== =========

The specification's rule for a gate is twice its power rather than once; at
6 to 120 registers an enable, held in nearly every cycle, it would take out
few of these groups, but the table was not run with it.

Most registers with an enable hold in 93 to 100% of the cycles, so nearly
all of their clock-pin power is saved behind a gate. The multiplexers draw
almost nothing (their output holds with the register), so their gain is
area, not power.

The trellis's stage registers: each stage's valid bit (``s_valid``,
``a_valid``, ``u_valid``, ``r_valid``) is high in 68.3% to 68.6% of the
cycles of this workload in every engine, so a stage register enabled by its
slot's valid bit would hold in about 31.7% of them. The 6,956 registers draw
53.6 mW, 7.71 uW each. Their clock-pin energy, about 0.021 pJ a cycle in
the typical Liberty that sign-off reads (2.6 uW at 125 MHz), held 31.7% of
the time gives 5.7 mW; their whole power,
which also falls when their outputs stop, gives at most 17.0 mW. Sixteen
gates (four stages in four engines) cost about 0.07 mW.

Estimate
--------

================================================== ==============
Group                                              Saving, mW
================================================== ==============
registers with an enable, classified, all units     26.8
less the ring (no gate in the ring)                 -0.25
trellis stage registers on their valid bits         5.7 to 17.0
total                                               32.3 to 43.6
================================================== ==============

The rule that no gate goes on an enable from an input port was not applied:
the hold selects were not traced back to the ports. The prefilter's groups,
0.67 mW, are the only ones whose registers hold in a quarter of the cycles
rather than nearly all, and are the likeliest to fall under it.

Revision A would then draw about 239 to 250 mW against the goal of 260 mW
(8% below release 1.0's 282.6 mW), before the registers that were not
classified and before the clock tree's own share, which gating also cuts.
It has not been estimated which groups the slack rule of the plan (an enable
path with less than 0.7 ns of setup slack in runs 23 and B10 stays ungated)
takes out.

Revision B
----------

The same power check in revision B's copy on run B10 gave
``power_mw=306.42``, as the release run did. Its valid bits are high in the
same 68.3% to 68.6% of the cycles, and its 8,108 trellis stage registers
draw 59.2 mW, 7.31 uW each:

::

   ======================== =========== ========== ======= =========== =============== ========== ========== =========
   Unit                     Enable regs Classified Enables Held cycles Regs per enable uW per reg uW per mux Saving mW
   ======================== =========== ========== ======= =========== =============== ========== ========== =========
   trellis                  400         328        12      0.996       27.3            5.00       0.00       1.58
   traceback                4784        4185       192     0.999       21.8            4.78       0.00       19.18
   engine control and FIFOs 3460        2709       115     0.985       23.6            4.87       0.01       12.55
   merge                    1387        879        121     0.932       7.3             5.12       0.04       3.58
   prefilter                596         469        4       0.254       117.2           8.41       0.41       0.78
   distributor              301         93         10      0.921       9.3             5.33       0.02       0.42
   field copy               128         128        1       1.000       128.0           5.51       0.00       0.70
   ring                     405         319        4       0.998       79.8            0.87       0.00       0.26
   all                      11461       9110       459                                                       39.07
   ======================== =========== ========== ======= =========== =============== ========== ========== =========

================================================== ==============
Group                                              Saving, mW
================================================== ==============
registers with an enable, classified, all units     39.1
less the ring (no gate in the ring)                 -0.26
trellis stage registers on their valid bits         6.7 to 18.8
total                                               45.5 to 57.6
================================================== ==============

Revision B would then draw about 249 to 261 mW against its goal of 282 mW.
The same three things were left out as for revision A: the registers not
classified (2,351), the port rule, and the slack rule.

How the gates can be built
--------------------------

A synthesis trial of revision A with gate inference turned on, in a scratch
copy of the synthesis script, inferred no gate: synthesis keeps the hold
multiplexer of every register that it is told to keep, and the project keeps
every register so that sign-off's rtl check can pair them with the RTL; it
also drops gates on enables that are late while the clock is missed at
synthesis. The trial and its messages are in ``tools/README.rst``. The gates
of release 1.1 are therefore planned in the RTL, through ``rsse_clock_gate``
on each enable group, as the engine and SRAM gates are.

