Trial T3: two engines
=====================

Revision A at four engines synthesizes to 238,291 logic cells, beyond the
150,000 that one sign-off level fits at 130 nm. The requirements accept two to
five engines and allow the engine count to go lower when trial synthesis is
too large, so two engines were tried on the RTL of this commit before the
count was fixed. The edits of the trial were not committed.

What the trial changed
----------------------

The engine count was set to 2 in the RTL and in the reference model, and the
cases were generated again, since block n takes its start phase from block
n - 6E. The merge then failed its own assertion that engines stand at least
four apart. A take reaches the merge's staged copy of an engine's queue three
cycles later, and with two engines each bank comes back to an engine after
two cycles, so it would take the same head twice. The trial let the merge
take the entry behind the head after a take two cycles earlier, and the
engine's queue showed that entry.

Results
-------

The workload run matched all 19,456 output pairs of the model, and the
synthesis that ``make synth ENGINES=2`` ran gave the size below.

.. code-block:: text

   rsse_tb: [40551] case workload: all 19456 output pairs match
   rsse_tb: [40551] 19472 pairs accepted in 38171 cycles, in_ready low in 18699 of them
   FIGURE symbols_per_kcycle 1020
   synth: 127875 logic cells, 130958 cells in all, 10504 flip-flops
   synth: worst setup slack -1.924955078125

=================================== ============ ============
Figure                              E = 4        E = 2
=================================== ============ ============
Logic cells, no buffers or ties     238,291      127,875
SRAMs                               18           10
Symbols per 1000 cycles (workload)  2000         1020
Symbols per engine and cycle        0.50         0.51
=================================== ============ ============

Why two engines fall short
--------------------------

Each engine's re-tracking lets a block request words only after the block
before it has made its last request, so that the symbols of two blocks never
mix in the merge queues. Re-tracking then finishes one block per 256 cycles,
0.5 symbol per cycle, which is the exact need of an engine at E = 4 and the
limit that the trial measured at E = 2.

Overlapping the two contexts would not reach the 2/3 symbol per cycle that an
engine must net either. A survivor region is held from the block's start
through the forward pass (768 cycles), the traceback (289) and re-tracking
(256), about 1,313 cycles, and each memory has three regions, so an engine
could start a block every 219 cycles at best (0.58 symbol per cycle). Even the
plan's shorter region life of 1,190 cycles from the step-31 write allows only
0.645. A fully loaded engine therefore needs more survivor memory than the
plan gives it.

Decision
--------

The engine count stays at four, which keeps the full input rate of 2000
symbols per 1000 cycles. Two engines would fit the sign-off's size but miss
the throughput by half, against a requirement that four engines keep up with
the full input. The size therefore stays an open item of the specification
(``planned_size`` in ``signoff/pending``).
