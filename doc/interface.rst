Interface
=========

The block has two clocks. ``clk`` runs the core at 125 MHz and ``ring_clk``
runs the register ring at 20 MHz, asynchronous to ``clk``. Either clock may
run slower than this, at any ratio to the other. Every port is registered
inside the block, and every port except the clocks and resets belongs to one
of the two clocks as listed below.

Ports
-----

================== ===== ======= ========== ===========================================================
Port               Dir   Width   Clock      Function
================== ===== ======= ========== ===========================================================
``clk``            in    1                  core clock
``rst_n``          in    1       async      core reset, active low
``in_valid``       in    1       clk        a sample pair is offered
``in_ready``       out   1       clk        the pair is accepted in this cycle if ``in_valid`` is high
``in_i0``          in    8       clk        I of the earlier symbol of the pair
``in_q0``          in    8       clk        Q of the earlier symbol
``in_i1``          in    8       clk        I of the later symbol
``in_q1``          in    8       clk        Q of the later symbol
``out_valid``      out   1       clk        an output pair is offered
``out_ready``      in    1       clk        the demapper takes the pair in this cycle
``out_point0``     out   4       clk        decided label of the earlier symbol
``out_i0``         out   8       clk        cleaned sample I of the earlier symbol
``out_q0``         out   8       clk        cleaned sample Q of the earlier symbol
``out_point1``     out   4       clk        decided label of the later symbol
``out_i1``         out   8       clk        cleaned sample I of the later symbol
``out_q1``         out   8       clk        cleaned sample Q of the later symbol
``ring_clk``       in    1                  ring clock
``ring_rst_n``     in    1       async      ring reset, active low
``ring_in_valid``  in    1       ring_clk   a beat is offered on the ring input
``ring_in_ready``  out   1       ring_clk   the beat is accepted in this cycle if ``ring_in_valid`` is high
``ring_in_data``   in    8       ring_clk   data byte of the beat
``ring_in_load``   in    1       ring_clk   the beat is a load
``ring_out_valid`` out   1       ring_clk   a beat is offered to the next block of the ring
``ring_out_ready`` in    1       ring_clk   the next block takes the beat
``ring_out_data``  out   8       ring_clk   data byte of the beat
``ring_out_load``  out   1       ring_clk   the beat is a load
``test_mode``      in    1       static     1 in every test mode, bypasses the reset synchronizers
``scan_en``        in    1       static     1 shifts the scan chains
``scan_in``        in    8       clk        scan chain inputs, one per chain
``scan_out``       out   8       clk        scan chain outputs
================== ===== ======= ========== ===========================================================

Samples and outputs are two's-complement. A transfer takes place in every
``clk`` cycle in which valid and ready are both high. A valid signal, once
raised, stays high with its data unchanged until the transfer. A ready signal
may rise and fall at any time. The same rules hold for the ring's beats on
``ring_clk``.

Timing at the pins
------------------

============================== =========================================
Interface                      Budget outside the block
============================== =========================================
Sample input, ``in_ready``     3.2 ns of the 8 ns period, both ways
Output, ``out_ready``          3.6 ns of the 8 ns period, both ways
Ring                           20 ns of the 50 ns ring period, both ways
Scan shift, every pin          16 ns of the 40 ns tester period
============================== =========================================

The budgets count from the mean arrival of the clock at the block's
registers.

Sample link
-----------

Lane 0 carries the earlier symbol. Symbol 0 is the first symbol accepted after
``in_ready`` rises following a core reset. ``in_ready`` is low during a core
reset, until the core has copied the ring fields and written its 32 zero
samples, and whenever the input buffers of the engine that the next symbol
needs are full. At the full input of one pair per cycle with ``out_ready`` held
high, ``in_ready`` stays high.

Output link
-----------

Output pair j carries symbols 2j and 2j + 1 of the input stream, in order. The
label and the sample are defined in the specification (Output). Block n's 128
symbols leave once symbol 128n + 159 has been accepted and the block has been
decided. The first blocks after a core reset may leave with single-cycle
gaps. From block 16 on (block 36 in revision B), at the full input with
``out_ready`` high, ``out_valid`` stays high (2000 symbols per 1000 cycles).
Revision B leaves one more single-cycle gap, before block 34 or 35, where
its first block that starts a cycle late after a core reset leaves
(*Sequence estimator specification*, Revision B, Implementation). A window
of 1000 cycles that holds it carries 1998 symbols. The input is not held for
it, and nothing is lost or reordered. ``out_ready`` may
stay low for any time. The block then stops taking input once its buffers are
full, and loses nothing.

Latency
-------

The first output pair after a core reset comes a fixed number of cycles after
the first input pair, provided that block 0 arrives without a gap. Number the
rising edges of ``clk`` from the release of ``rst_n``, so that the first edge
after the release is edge 1. If pair 0 is accepted at edge a and pairs 1 to 79
at the 79 edges that follow, ``out_valid`` is first sampled high at edge
a + L.

========== =====
a mod 4    L
========== =====
0          1417
1          1419
2          1418
3          1417
========== =====

At 125 MHz the longest of these, 1419 cycles, is 11.35 us. The figure does not depend on ``out_ready``, on the
input after pair 79, on ring loads or on ``ring_clk``. It holds with
``test_mode`` low and a release of ``rst_n`` that meets the recovery time of
its synchronizer.

Register ring
-------------

The ring is a chain of 16 bytes, positions 0 to 15. A data beat (load low)
shifts the chain: position p moves to p + 1, the beat's byte enters position 0,
and the byte that leaves position 15 goes out as a data beat on the ring
output. A load beat (load high) does not shift. It copies the chain into the
ring's latest fields and goes out unchanged as a load beat, so that the next
block of the ring loads too. Every beat that is accepted gives exactly one
beat out, in the same order.

To write the fields, send 16 data beats, the byte for position 15 first and
position 0 last, then one load beat. The 16 bytes that come out meanwhile are
the chain's earlier contents, which after a load are the fields then loaded.
That is how the fields are read back.

``ring_in_ready`` is low during a ring reset and whenever the ring's two-beat
output buffer could not take another beat. ``ring_in_ready`` is first sampled
high at the fourth rising ``ring_clk`` edge after ``ring_rst_n`` rises (the
second with ``test_mode`` high). ``ring_out_valid`` is low during a ring
reset.

Field map
~~~~~~~~~

======== ================== ======= =========== =========================================
Position Field              Format  Reset value Use
======== ================== ======= =========== =========================================
0, 1     ``TAP0_I, TAP0_Q`` s1.6    64, 0       prefilter tap 0, applied to symbol k
2, 3     ``TAP1_I, TAP1_Q`` s1.6    0, 0        prefilter tap 1, applied to symbol k - 1
4, 5     ``TAP2_I, TAP2_Q`` s1.6    0, 0        prefilter tap 2
6, 7     ``TAP3_I, TAP3_Q`` s1.6    0, 0        prefilter tap 3
8, 9     ``TAP4_I, TAP4_Q`` s1.6    0, 0        prefilter tap 4
10, 11   ``H1_I, H1_Q``      s0.7    0, 0        feedback tap
12       ``RING_RATIO``      u0.8    95          inner over outer radius
13       ``PHASE_GAIN``      u8      32          first-order loop gain
14       ``FREQ_GAIN``       u8      0           second-order loop gain (revision B only)
15       ``INITIAL_PHASE``   u8      0           start phase of the first blocks, in 1/256 turn
======== ================== ======= =========== =========================================

The fields' use is defined in the specification. Revision A keeps
``FREQ_GAIN`` in the chain and reads it back, and nothing else uses it.

Field copy and the block at which a load takes effect
-----------------------------------------------------

A load changes the ring's latest fields at once. The core receives them by a
transfer that takes about four ``ring_clk`` and four ``clk`` cycles, and block n
uses the copy that the core holds in the cycle in which symbol 128n - 32 is
accepted. A load therefore takes effect at the first block whose first symbol
is accepted after the transfer has ended. A load that must take effect at a
given block is made while the input is held before that block's first symbol,
and 40 ``ring_clk`` cycles are enough for the transfer while ``clk`` runs at
least as fast as ``ring_clk``.

Resets
------

=================================== ===================================================================
Event                               What is seen
=================================== ===================================================================
``rst_n`` low                       ``in_ready`` and ``out_valid`` fall at once; every block in flight is lost
``rst_n`` released                  after the copy and the zero samples ``in_ready`` rises, and symbol 0 starts again
``ring_rst_n`` low                  ``ring_in_ready`` and ``ring_out_valid`` fall; the chain and latest
                                    fields take their reset values; beats held in the output buffer
                                    are lost
``ring_rst_n`` released             ``ring_in_ready`` is first sampled high at the fourth rising
                                    ``ring_clk`` edge after ``ring_rst_n`` rises (the second with
                                    ``test_mode`` high); the core's copy is unchanged
``ring_rst_n`` low while core waits the core, waiting for its copy after a core reset, starts with
                                    the earlier fields or the reset values; load the fields again
``ring_rst_n`` low during a copy    the core keeps its old copy or takes the complete new one
``rst_n`` low during a copy         the copy ends; the core copies again after its reset
A load while the core is in reset   the core starts with the last fields loaded
=================================== ===================================================================

A beat offered in the first ``ring_clk`` cycle after ``ring_rst_n`` rises
waits, because ``ring_in_ready`` is still low, and is accepted once it rises. A
pair offered in the first ``clk`` cycle after ``rst_n`` rises waits in the same
way for ``in_ready``.

Requests that meet on one resource
----------------------------------

============================== =====================================================================
Resource                       Outcome
============================== =====================================================================
Input buffer ports             the distributor writes only regions that no block holds, so no read meets a write
Survivor memory port A         trellis writes and re-tracking reads take alternate cycles
Survivor memory port B         the traceback reads and writes back one block's region at a time
Survivor memory, both ports    a region is re-tracked only after its traceback; no address is used by both ports in a cycle
Merge buffer port A            bank b is written by engine (t + b) mod E in cycle t; engines never collide
Merge buffer, both ports       a block's words are rewritten only after the block 8 earlier has left
A load against sample traffic  takes effect at a block boundary as above; blocks already started keep their fields
A ring reset against a copy    as in the reset table
Scan shift                     ``scan_en`` high shifts every chain one place per ``clk`` edge
============================== =====================================================================
