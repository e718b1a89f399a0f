Reads past the end of arrays
============================

This is an RTL change after freeze. Its reason is case C3 of the design
review: the RTL reads past the end of small arrays, the sine and cosine
tables hold unknown entries, and the equivalence check of the synthesized
netlist therefore let an unknown value of the reference match any value of
the netlist. That setting can hide a real difference, and the same unknowns
make gate-level runs pessimistic.

Every read by a variable index in ``rtl/`` was listed, in revision A and in
revision B's patched copy, together with the unknown values that the
reference writer reports. The writer found unknowns on one kind of signal
only, the sine and cosine magnitudes of the 20 rotation units (four in each
trellis and one in each re-tracking unit), 40 of its 41 unknown findings.

The table had 65 entries (steps 0 to 64 of a quarter turn) and a seven-bit
index, so its entries 65 to 127 were unknown. The folded index never exceeds
64, but the value reaches the rotated samples and from there the registers of
the slicer stage, so the table was filled. It now holds steps 0 to 63, and
step 64 (the peak, 128) is chosen apart. The magnitude is the same for every
index, so no output changes.

The other reads that can pass an end are written as loops that compare the
index with every entry, so they give 0 instead of an unknown value. Their
indices are counters that wrap before the end, so those reads are never
used. The testbench now checks this in ``tb/rsse_index_checks.sv``, which is
bound into the engine and the traceback. A check stops the run with ``BENCH
FAIL`` at the first index past its array. The checks find no target in a
netlist and then do nothing. They run in the project's own bench targets
(``make bench``, ``make bench-vl`` and revision B's runs) but not in the
sign-off's bench, because the sign-off's design check refuses a bench that
reaches inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 11 places where the bench reaches inside the design:
           tb/rsse_index_checks.sv:30 bind rsse_engine, ...

Revision B's patch adds reads of the same kind
(the frequency records and the block's start frequency), all behind the same
indices or within their arrays, so the patch needed no change.

=================================== ================================ =========== ================== ========================
File and line                       Array                            Index range Reaches a register Fix or check
=================================== ================================ =========== ================== ========================
``rsse_engine_pkg.sv`` 40           ``SINE_QUARTER``, 65 entries     0 to 127    yes                table of 64 entries,
                                    (64 now)                                                        peak apart
``rsse_engine.sv`` 134              ``waiting_block``, ``waiting``,  0 to 7      no (reads 0, and   check ``head``
                                    5 entries                                    no block starts)
``rsse_engine.sv`` 117, 148         writes by ``block_region``       0 to 7      no                 check ``block_region``
``rsse_trellis.sv`` 237             input buffer, 5 regions          0 to 7      address wraps      check ``head``
                                    of 96 words
``rsse_engine.sv`` 221              ``survivor_next``, 2 entries     0 to 1      in range           none
``rsse_engine.sv`` 221, 232         survivor memory, 3 regions       0 to 3      address wraps      check ``survivor_next``
``rsse_traceback.sv`` 163           ``ended``, ``record_state``,     0 to 6      no (reads 0)       check ``trace_region``
                                    6 entries
``rsse_traceback.sv`` 171, 225, 354 survivor region base             0 to 3      address wraps      checks ``trace_region``,
                                                                                                    ``retrack_region``
``rsse_traceback.sv`` 309           ``record_*`` by ``start_index``, 0 to 6      no (reads 0)       check ``retrack_region``
                                    6 entries
``rsse_traceback.sv`` 89, 96, 99    writes by start, entry and       0 to 6      no                 checks on each region,
                                    end region                                                      while valid
``rsse_traceback.sv`` 218           ``trace_data``, part select      0 to 15     in range           none
                                    ``4*state +: 4`` of 32 bits
``rsse_traceback.sv`` 341, 382      ``start_phases``,                0 to 3      in range           none
                                    ``gain_product``, 4 entries
``rsse_engine.sv`` 176, 244         ``final_phase``, ``turn``,       0 to 7      in range           none
                                    8 entries
``rsse_engine_fifo.sv`` 46          ``store``, 2 entries             0 to 1      in range           none
``rsse_trellis.sv`` 422, 433        ``r_phase``, 4 entries           0 to 3      in range           none
merge and distributor               queues of 8, vectors of 4        full        in range           none
                                    engines
=================================== ================================ =========== ================== ========================

The symbol queue's default depth of 3 would leave one pointer value past its
end, but the engine builds it with a depth of 2, where the one-bit pointers
cannot pass it, so no check is bound there. Revision B's ``final_frequency``
(8 entries), ``start_frequencies`` and ``r_frequency`` (4 entries) are read
within their range. The one finding left in the reference is a constant
unknown in the default arm of the selectors that ``if`` and ``else if``
chains build (ring, distributor, output stage, symbol queues). That arm is
never chosen.

Checks on bad input
-------------------

Each check was seen to fail once in a scratch copy of the RTL in which a
counter wraps one value too late. Each run stopped at the first bad index:

.. code-block:: text

   head wraps at 5:            BENCH FAIL rsse_tb.dut.g_engine[0].u_engine.u_head_check: head is 5, past the last of 5 entries
   survivor_next wraps at 3:   BENCH FAIL rsse_tb.dut.g_engine[0].u_engine.u_survivor_next_0_check: survivor_next[0] is 3, past the last of 3 entries
   next_region wraps at 3:     BENCH FAIL rsse_tb.dut.g_engine[0].u_engine.u_traceback.u_trace_region_0_check: trace_region[0] is 3, past the last of 3 entries
   distributor region at 5:    BENCH FAIL rsse_tb.dut.g_engine[0].u_engine.u_block_region_check: block_region is 5, past the last of 5 entries

The first was run in both simulators, the second in the four-state simulator
and the others in Verilator.

Equivalence
-----------

The setting that lets an unknown value of the reference match anything is
removed from both equivalence jobs. The synthesized netlist of the changed RTL
was proved against it without the setting. The proof passed with exit 0,
and the claim of its report no longer names the setting.

The same job without the setting also passed on the RTL and netlist of
layout run 18, from before the change, in a scratch folder, so the setting
was hiding no difference in that netlist. The change removes the unknown
entries from the reference, so a later proof without the setting no longer
depends on the checker finding that the folded index never reaches them.

================================= ================ ================
Figure                            Before           After
================================= ================ ================
Unknown findings of the reference 41               1
Logic cells (cells in all)        235,407          237,476
                                  (241,704)        (242,546)
Synthesis worst setup slack       -2.395           -2.286
Trellis phase update, synthesis   -1.801           -1.434
Re-tracking phase update          -1.166           -0.937
Synthesized netlist proof         pass, also       pass, without it
                                  without it
================================= ================ ================

The slack figures are synthesis estimates against the 5.8 ns bound of the
phase update. Synthesis spends 2,069 more logic cells (0.9%). The likely
cause is that the unknown entries let it choose the cheapest values there,
which was not examined. A table of 128
entries over a half turn, tried in a scratch copy, gave 237,909 logic cells
and -1.668 ns at the trellis phase update, so the folded table was kept.

Simulation
----------

Every Verilator run of the testbench passed on the changed RTL with the checks
bound, with ``FIGURE symbols_per_kcycle 2000`` and ``FIGURE
symbols_per_kcycle_after_stall 2000``, and the four-state check passed
(``XCHECK PASS``, 873 ``clk`` and 140 ``ring_clk`` cycles checked). Revision
B's copy still applies the patch without fuzz. In a copy of it outside the
checkout, its workload and frequency runs passed with the checks bound:

.. code-block:: text

   FIGURE zero_gain_differing_symbols 0
   FIGURE symbols_per_kcycle 2000
   FIGURE frequency_label_errors 3

Placed slack and the peak select
--------------------------------

In the first form the peak was selected by the top bit of the folded index,
after the fold's subtraction. Layout trials then read less placed slack in
the phase updates than run 18 did, and revision B's trials missed setup at
sign-off. The peak is now selected by comparing the phase index itself with
64, beside the fold, and the fold is six bits wide. Both forms give the same
magnitude for all 128 indices (checked by enumeration).

=============================== ============= ============= =============
Figure (default effort)         Run 18        Run 19        Run 23
=============================== ============= ============= =============
Table                           65 entries    64, folded    64, index
                                              peak select   peak select
Trellis phase slack, placed     1.216         0.786         1.011
Re-tracking phase slack         1.376         0.901         1.265
Revision B trellis slack        0.958 (B6)    0.899 (B9)    1.014 (B10)
Revision B sign-off setup       +0.172 (B6)                 +0.036 (B10)
=============================== ============= ============= =============

The revision B run with the first form at high synthesis effort (B8) missed
setup at sign-off by 0.272 ns on an SRAM read port (Run records, cell area).
Runs 23 and B10 are the release layouts; the proof of their routed netlists
without the setting is part of ``make signoff`` (Run records, release).

Not run
-------

The bench runs, gate-level runs and equivalence proofs of the second form
were not run on their own. They are part of the release's ``make signoff``
and of CI.
