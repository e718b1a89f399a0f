Sequence estimator specification
================================

The sequence estimator decides the symbols of one 16APSK (4+12) carrier for a
regenerative payload's demodulator. It takes two symbol-spaced samples per
cycle from timing recovery, turns the transponder-filtered channel into a
minimum-phase one with a 5-tap complex prefilter, and decides every symbol on a
reduced-state trellis. The trellis has 4 states, one decision-feedback tap and a
first-order phase loop in each survivor. Two decided points per cycle leave for
the soft demapper in input order, each with its phase-corrected, ISI-cancelled
sample.

The block is built in IHP SG13G2 at 125 MHz as one flat level named ``rsse``
with 18 two-port SRAMs. Revision A ships for GEO links. Revision B adds a
second-order phase loop and is built in revision A's outline, pins and layers.

The planned size is the trial synthesis at four engines: about 241,000 cells
for revision A and about 274,000 for revision B, in the sign-off's count
(Run records, Trial synthesis). It replaces the first estimate of about
110,000 cells, and the limits' planned size is 240,000 cells. The block stays
one flat level. A hardened engine partition above 130,000 cells was planned
only because a larger level was not expected to fit the sign-off on this
machine, and the whole sign-off of the flat level ran to its end at four
parallel jobs (run 18). Four engines are kept, because two reach only 1020 of
the 2000 symbols per 1000 cycles (trial T3).

The ports, the ring fields and what can be observed at them are given in
*Interface*. This document defines the function exactly, so that the
reference model and the RTL agree bit for bit, and derives the sizes, the
schedule and the margins.

Data flow
---------

.. code-block:: text

   west pins -> prefilter -> distributor -+-> engine 0: input buffers -> trellis -> survivor memories -> traceback, re-tracking -+
                                          +-> engine 1 ...                                                                      +-> merge -> notch pins
                                          +-> engine E-1 ...                                                                    +
   south pins <-> register ring (ring_clk) -> field copy in the core (clk)

=============== ===================== ==============================================================
Unit            Module                Work
=============== ===================== ==============================================================
Prefilter       ``rsse_prefilter``    5-tap complex FIR on two samples per cycle
Distributor     ``rsse_distributor``  cuts overlapping blocks, writes the input buffers, drives ``in_ready``
Engine          ``rsse_engine``       input buffers, trellis, survivor memories and traceback of one engine
Trellis         ``rsse_trellis``      4 states, one feedback tap, a phase loop per survivor, four blocks interleaved
Traceback       ``rsse_traceback``    two traceback and two re-tracking contexts
Merge           ``rsse_merge``        quarter-turn alignment, symbol order, two symbols per cycle out
Register ring   ``rsse_ring``         daisy-chained fields on ``ring_clk`` and the copy handshake
=============== ===================== ==============================================================

SRAMs, clock gates and synchronizers are instantiated only inside
``rsse_sram_512x16``, ``rsse_sram_512x32``, ``rsse_clock_gate`` and
``rsse_sync``. Every link between units is registered at both ends. The engine
count ``ENGINES`` (E below) is a parameter of the top and is 4.

Number formats
--------------

All arithmetic is on two's-complement integers. ``>>>`` is an arithmetic shift
right, which rounds towards minus infinity. ``sat8(v)`` clamps ``v`` to
-128..127. A phase is an unsigned 16-bit fraction of a turn, and phase sums wrap
modulo 65536.

Constellation
~~~~~~~~~~~~~

A point has a 4-bit label ``p = 4*s + x``. The subset ``s`` is the trellis state
that the point leads to, and ``x`` selects the point within the subset (0 is the
inner point, 1 to 3 are outer points). The outer ring has radius 96 and fixed
coordinates. The inner coordinate magnitude follows the ring-ratio field
``RING_RATIO`` (inner radius over outer radius, unsigned, in 1/256):

.. code-block:: text

   R1C = (RING_RATIO * 68 + 128) >> 8

===== ================ ================ ================ ================
s     x = 0            x = 1            x = 2            x = 3
===== ================ ================ ================ ================
0     (+R1C, +R1C)     (93, 25)         (-68, 68)        (-25, -93)
1     (+R1C, -R1C)     (68, 68)         (-93, 25)        (25, -93)
2     (-R1C, -R1C)     (25, 93)         (-93, -25)       (68, -68)
3     (-R1C, +R1C)     (-25, 93)        (-68, -68)       (93, -25)
===== ================ ================ ================ ================

The outer points lie at 15 + 30m degrees (m = 0 to 11) and the inner points at
45 + 90i degrees. Subset s holds the outer points with m = s, s + 4 and s + 8
and the inner point with i = 3s mod 4, which puts 120 degrees between the outer
points of a subset.

A quarter turn clockwise (multiplying by -j) maps the labels as follows:

======================= == == == == == == == == == == == == == == == ==
p                       0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15
ROTM(p)                 4  7  5  6  8  11 9  10 12 15 13 14 0  1  2  3
======================= == == == == == == == == == == == == == == == ==

Sine table
~~~~~~~~~~

``SINQ[m] = round(128 * sin(2*pi*m/256))`` for m = 0 to 64:

.. code-block:: text

    0   3   6   9  13  16  19  22  25  28  31  34  37  40  43  46
   49  52  55  58  60  63  66  68  71  74  76  79  81  84  86  88
   91  93  95  97  99 101 103 105 106 108 110 111 113 114 116 117
  118 119 121 122 122 123 124 125 126 126 127 127 127 128 128 128
  128

For an 8-bit phase index k, ``SIN8(k)`` is ``SINQ[k]`` for k < 64,
``SINQ[128-k]`` for 64 <= k < 128, ``-SINQ[k-128]`` for 128 <= k < 192 and
``-SINQ[256-k]`` otherwise. ``COS8(k) = SIN8((k + 64) mod 256)``. Both are 9-bit
signed values.

Prefilter
---------

Symbol k of the stream is ``x[k] = (xi, xq)``, the 8-bit input of lane 0 or 1.
Symbols before the first one after a core reset are zero. With taps
``c[j] = (ci, cq)`` (8-bit, in 1/64), the prefilter gives

.. code-block:: text

   yi[k] = sat8((sum over j = 0..4 of (ci[j]*xi[k-j] - cq[j]*xq[k-j]) + 32) >>> 6)
   yq[k] = sat8((sum over j = 0..4 of (ci[j]*xq[k-j] + cq[j]*xi[k-j]) + 32) >>> 6)

Symbol k is filtered with the taps of the block whose first symbol is the last
one at or before k, which is block ``floor((k + 32) / 128)`` (see `Blocks`_).

Blocks
------

Block n holds the prefiltered symbols 128n - 32 to 128n + 159: 32 warm-up steps
(steps 0 to 31), 128 decided steps (32 to 159) and a 32-step traceback margin
(160 to 191). Neighbouring blocks overlap by 64 symbols, and symbol 128n is
step 160 of block n - 1 and step 32 of block n. Block n runs on engine
n mod E.

After a core reset the first block is block 0, and its symbols -32 to -1 are
zero samples that the distributor writes ahead of symbol 0.

Each block n takes a snapshot of the core's copy of the ring fields in the
cycle in which symbol 128n - 32 is accepted at the input (symbol 0 for block
0). The snapshot serves the block for its whole life, with one exception: the
feedback tap ``H1`` used at steps 128 to 191 of block n - 1, in the trellis and
in re-tracking, is block n's. Those steps see symbols that the prefilter has
already filtered with block n's taps, so the tap that cancels their ISI must
change with them.

Trellis
-------

A survivor ``v`` (0 to 3) holds a path metric ``M[v]``, a phase ``TH[v]`` and the
label ``A[v]`` of its last decided point, whose subset is v. Revision B adds a
frequency ``FR[v]``. S_k denotes the survivors before step k, so S_192 holds them
after the last step.

At the start of block n every survivor has M = 0 and TH = TH0(n), where
``TH0(n) = INITIAL_PHASE * 256``, with block n's own snapshot of the field, for
the first 6E blocks after a core reset and otherwise the start value that
block n - 6E passes on (see `False lock`_). No ISI term is subtracted at step
0 of any block.

Step k processes sample y = y[128n - 32 + k] for every survivor v:

.. code-block:: text

   t   = TH[v][15:8]
   ri  = yi*COS8(t) + yq*SIN8(t)
   rq  = yq*COS8(t) - yi*SIN8(t)
   zi0 = (ri + 64) >>> 7
   zq0 = (rq + 64) >>> 7
   # ISI of the survivor's last point (none at step 0)
   (ai, aq) = coordinates of A[v]
   gi  = (H1I*ai - H1Q*aq + 64) >>> 7
   gq  = (H1I*aq + H1Q*ai + 64) >>> 7
   zi  = zi0 - gi
   zq  = zq0 - gq

For each branch from survivor v to state w, the point of subset w nearest to
(zi, zq) is chosen (the lowest x on a tie), with

.. code-block:: text

   D(v, w)  = (zi - ci)^2 + (zq - cq)^2      for the chosen point (ci, cq)
   BM(v, w) = min(D(v, w) >> 4, 4095)
   E(v, w)  = zq*ci - zi*cq

The add-compare-select takes, for each state w, the predecessor
``u = argmin over v of M[v] + BM(v, w)`` (the lowest v on a tie). The new survivor
w gets

.. code-block:: text

   M[w]  = M[u] + BM(u, w)
   TH[w] = TH[u] + ((E(u, w) * PHASE_GAIN + 1024) >>> 11)     (mod 65536)
   A[w]  = 4*w + x of the point chosen on the branch u -> w

and the step's decision for state w is ``(u, x)``. The best survivor of a set is
the one with the smallest metric (the lowest v on a tie).

The RTL may keep metrics modulo 2^16. The metrics of one set never differ by
more than 4095, so comparisons of such differences give the same choices as the
unbounded integers of the model.

Survivor memory word
~~~~~~~~~~~~~~~~~~~~

The trellis writes one 32-bit word for each of steps 31 to 191 into the
block's survivor memory region, at word ``161*r + k - 31`` of region r. The
decisions of steps 0 to 30 are not kept. In the word bits 31:24 hold yi, 23:16 yq, and bits 4w+3:4w hold state w's decision
``{u[1:0], x[1:0]}``.

Traceback and re-tracking
-------------------------

After step 191 the traceback starts at the best state of S_192 and follows the
predecessors down to step 31. At step k in state w the decided label is
``4*w + x`` and the next state is u. For steps 159 down to 32 the decided label
replaces bits 3:0 of the step's word. The label of step 31 is kept in a
register.

Re-tracking then runs steps 32 to 159 forward along the decided labels L[k]. It
starts with ``TH = TH_v`` of S_32, where v is the subset of L[31], and applies
exactly the trellis step with A = L[k-1] and the branch to the subset of L[k]
with the point L[k]:

.. code-block:: text

   (zi, zq) as in the trellis step, with A = L[k-1]
   E   = zq*ci - zi*cq            for the point L[k]
   TH  = TH + ((E * PHASE_GAIN + 1024) >>> 11)

Its output for step k is the label L[k] and the cleaned sample (zi, zq). Because
the decided path is a survivor path, these equal the values that the trellis
computed on that path. Re-tracking also sums the phase error of the decided
inner points for the false-lock test (see `False lock`_).

Phase alignment
---------------

16APSK (4+12) is unchanged by a quarter turn, so two blocks that start apart can
settle a quarter turn apart. The phases that decide it are

.. code-block:: text

   P32(n)  = TH of the best survivor of S_32 of block n
   P160(n) = TH of the best survivor of S_160 of block n
   PF(n)   = TH of the best survivor of S_192 of block n

Block 0 after a core reset has the turn ``T(0) = 0``. For n > 0,

.. code-block:: text

   d    = (P160(n-1) - P32(n)) mod 65536
   T(n) = (T(n-1) + ((d + 8192) >> 14)) mod 4

Block n's aligned final phase is ``PF(n) + 16384*T(n)`` (mod 65536).

The alignment corrects quarter turns only. The outer ring repeats every 30
degrees, so the decision-directed loop has false locks 30 degrees away and
pulls in only from about 10 degrees at 20 dB (15 degrees at 30 dB). The
``INITIAL_PHASE`` field must therefore lie within about 10 degrees of the
carrier, or a quarter turn from it, for the first 6E blocks after a core
reset. A start 40 degrees away locks 30 degrees off, and its chains are
repaired one pass later by the false-lock test below. Signal-to-noise ratios
are Es/N0 at the block's input, Es being the mean energy of the 16 points.

False lock
~~~~~~~~~~

Each block starts from the block 6E earlier, so the blocks form 6E chains. A
chain that settles in a false lock would pass its wrong phase on to every
later block. Noise near the pull-in limit, a phase step, or the noise that an
AGC gives while the signal is absent can all put a chain there. In a false
lock the outer points fall on other outer points, but the inner points, which
repeat only every 90 degrees, stay about 30 degrees from the nearest inner
point. Re-tracking therefore measures the mean phase error of the decided
inner points of steps 32 to 159. For an inner point with coordinates
(si * R1C, sq * R1C), si and sq being +1 or -1, the error is E = R1C * (si*zq -
sq*zi), so block n forms

.. code-block:: text

   QE(n) = sum over the decided inner points of (si*zq - sq*zi)
   QW(n) = R1C * (number of decided inner points)

   S(n) = +1   if 2*QE(n) > QW(n)
          -1   if 2*QE(n) < -QW(n)
           0   otherwise

S(n) is not zero when the mean inner error exceeds a quarter of R1C, which
is an angle of about 14.5 degrees, halfway to the false lock. Its sign is the
direction in which the inner points pull the phase. Block n + 6E then starts
from

.. code-block:: text

   TH0(n + 6E) = PF(n) + 16384*T(n) + 5461*S(n)      (mod 65536)

so a chain found 30 degrees off moves a twelfth of a turn back towards true
lock, or on to the next quarter turn, which the alignment then takes out.
Only the block in which the chain slipped is lost, and its chain decodes
again from its next block. In the reference model no block of a chain in
true lock was marked in 1,200 blocks each at 15, 17 and 20 dB, and six were at
12 dB, each then costing one block (Run records, False lock and closure at
both Liberty revisions).

After a loss of signal every chain may be anywhere when the signal returns.
Each settles within its first block and is corrected in its second, so every
chain decodes again at most 2 x 6E blocks (48 blocks, 6144 symbols at E = 4)
after the input is back within the limits of the integration notes, without
a core reset. The output may then resume a whole number of quarter turns
from its frame before the loss, since nothing in a 16APSK (4+12) stream
marks the quarter turn. A phase step is repaired in the same way. Revision B
keeps each chain's frequency through such a repair, except after a block that
counts as noise (see `Start of a block`_ under `Revision B`_).

In revision B, a step of about 40 to 45 degrees now and then costs more,
at any residual carrier. The step can pull a chain's final frequency off in
a block that the test does not mark (S = 0), and the chain's next start
inherits that frequency. The chain then slips at a later pass and loses one
more block after the bound above, seldom two. In the reference model at
20 dB, 42 of 1400 steps of 35 to 45 degrees at a constant residual within
1.5 kHz cost a block after the bound, 5 of them two blocks and 2 a block
3 x 6E or more blocks after the step, and 9 of 400 such steps at 8 kHz
cost one block each. In all these draws every chain decoded again from
4 x 6E blocks (96 blocks) after the step on. Revision A lost no block after
the bound in the same 1400 draws at a constant residual (Run records, Phase
step at a residual carrier beyond 2 kHz, and Start-up of revision B).

Output
------

Every decided step of block n gives one output symbol. Its label is
``ROTM`` applied T(n) times to L[k]. Its sample is (zi, zq) turned T(n) times by
``(i, q) -> (q, -i)`` and then clamped with sat8. Output symbol j is the decided
step of symbol j, so the output stream starts with symbol 0 and keeps the input
order. Lane 0 carries the even symbol of each pair.

The prefilter is causal, so output symbol j estimates the transmitted symbol
whose main term reaches the prefilter output at symbol j. The user aligns the
stream to the transmitted symbols by the channel's delay.

Schedule
--------

A trellis engine holds four block slots and serves slot (t mod 4) in cycle t.
One step of a block therefore takes four cycles, which is the loop latency of
the plan: rotate, slice, add-compare-select and update. A survivor's new phase
reaches its next rotation exactly four cycles later.

========================== ============================================ ======
Figure                     Derivation                                   Value
========================== ============================================ ======
Block period at full input 128 new symbols at 2 per cycle               64 cycles
Block period per engine    64 E                                         256 cycles
Forward pass               192 steps x 4 cycles                         768 cycles
Trellis load               768 / (4 x 256)                              75 %
Traceback per block        32 + 2 x 128 + 1 port-B cycles               289 cycles
Re-tracking per block      128 steps x 2 cycles                         256 cycles
Engine output              128 symbols / 192 cycles, all slots busy     2/3 per cycle
========================== ============================================ ======

A block starts its forward pass once all its 192 symbols are in the input
buffer, a slot is free and block n - 6E has its aligned final phase and its
false-lock result S. At the full input, block n - 6E ends its re-tracking
about 1410 cycles after its first pair (96 + 768 + 289 + 256 from the table
below), and block n has all its symbols 64 x 6E + 96 = 1632 cycles after that
pair, so the wait for S costs no cycle, and the latency and throughput of
*Interface* stay as they were. The start phase is 6E blocks (3072 symbols, 12 us at 250 Msym/s)
old, which suits the small residual carrier of a GEO link after upstream
correction. At 2 kHz the carrier turns 9 degrees in that time, which the loop
recovers in the warm-up steps at a ``PHASE_GAIN`` near 240. Noise still
carries an occasional block past the pull-in limit there (one block in
24,000 in the reference model at 20 dB), and the false-lock test repairs its
chain at the next pass, so only that block is lost (Run records, False lock
and closure at both Liberty revisions). At 3 kHz (12 degrees)
blocks start to slip at 20 dB far more often, so revision A is specified for
a residual carrier of at most 2 kHz.

Memories
--------

========================= ======================================= ===== ================================================
Memory                    Macro                                   Count Organization
========================= ======================================= ===== ================================================
Input buffer              RM_IHPSG13_2P_512x16_c2_bm_bist         2 E   even and odd symbols, 5 regions of 96 words
Survivor memory           RM_IHPSG13_2P_512x32_c2_bm_bist         2 E   3 regions of 161 words, the k-th block of an engine in memory k mod 2
Merge buffer              RM_IHPSG13_2P_512x32_c2_bm_bist         2     even and odd symbols, a ring of 8 blocks of 64 words
========================= ======================================= ===== ================================================

Port use:

* Input buffer: port A is written by the distributor, port B is read by the
  trellis. A region is written only while no block uses it, so the ports never
  meet on one address. Port B is read only for an occupied trellis slot, which
  holds a block from the start of its forward pass to its step 191. Step k of
  the block in region r reads word 96r + floor(k/2) of the bank of k's parity,
  which the distributor wrote for that step. A word is therefore never read
  before it is written, nor twice for one write.
* Survivor memory: port A is written by the trellis in cycles of one parity and
  read by re-tracking in the other. Port B is read by the traceback and written
  back. A block's region is re-tracked only after its traceback has ended.
* Merge buffer: port A is written by the engines, bank b by engine (t + b) mod E
  in cycle t, so writes never collide. Port B is read for the output. A block's
  words are written again only after the block 8 earlier has been read out.

Every SRAM output is registered in its wrapper, so a read returns its word two
cycles after the address. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST
inputs are held off.

Budgets at E = 4:

=========================== ============================================= =========================================
Resource                    Demand                                        Capacity
=========================== ============================================= =========================================
Input buffer region life    arrival to the last trellis read, about 870   5 regions, 480 of 512 words per bank
                            cycles: 4 regions
Survivor region life        first write to the end of re-tracking, about  3 regions a memory, one block per 512 cycles
                            1350 cycles
Survivor port B             289 cycles a block                            512 cycles a block a memory
Re-tracking                 256 cycles a block, one every 256 cycles      two contexts on opposite parities
Merge ring span             block n read out while block n + 4 re-tracks  8 blocks
Merge write ports           2 symbols a cycle at full input               one write a bank a cycle
=========================== ============================================= =========================================

Register ring and field copy
----------------------------

The ring is a 16-byte chain on ``ring_clk``. The field map, the beat format and
the handshake at the pins are given in *Interface*. A load beat copies the
chain into the ring's latest fields. The core uses only its own copy of the
fields, which it takes through a four-phase request and acknowledge:

* The ring sends its latest fields by raising a request with the fields held,
  once the core asks for a copy after its reset, and after every load while the
  core runs. It lowers the request when the acknowledge arrives and starts no
  new transfer until the acknowledge has fallen.
* The core copies the fields on a rising request and acknowledges.
* A load that arrives during a transfer is sent by the next transfer, right
  after this one ends.
* Loads made while the core is in reset only update the latest fields, so the
  core starts with the last one.

The core's acknowledge is a register that follows the synchronized request,
and it is forced high while the core is in reset. That ends a transfer in
progress and keeps the ring from starting one. The core's request
synchronizer resets high, so a request that is already high when the core
leaves reset is acknowledged but not copied. The ring's acknowledge
synchronizer also resets high, so after a ring reset the ring starts nothing
until it sees the core's real level. The ring starts a transfer when request
and acknowledge are both low and a load is pending or the core asks for a
copy. The held fields have no reset, and the chain resets to the fields'
reset values.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Each is asserted
asynchronously and released through its own two-stage synchronizer, which
``test_mode`` bypasses.

A core reset alone discards every block in flight, holds ``in_ready`` and
``out_valid`` low, and leaves the ring's fields as they are. After it the core
asks the ring for a copy, takes it, writes the 32 zero samples, and only then
raises ``in_ready``, so leaving core reset needs ``ring_clk`` running. A core
reset during a transfer ends that transfer, and the core takes a fresh copy
afterwards.

A ring reset alone returns the chain and the latest fields to their reset
values, holds ``ring_in_ready`` and ``ring_out_valid`` low, and produces no
copy of its own, so a running core keeps its copy and keeps running. A core
that waits for its copy after a core reset starts with the earlier fields or
the reset values, depending on timing, so load the fields again. A ring reset during a
transfer ends it. The fields that the ring held for the transfer are not reset,
so the core's copy is either the old one or the complete new one.

Clocking
--------

``clk`` drives the core and ``ring_clk`` the register ring; they are
unrelated (*Interface*). Every clock gate is an ``rsse_clock_gate``, the
kit's latch-based gate with ``scan_en`` on its scan enable, so that shift
clocks every register. There are 135 in each revision, on two levels.

Each engine gates the clock of its logic while it holds a block and the clock
of its input buffers on a write, and the SRAM ports and their read registers
have gates of their own. These 70 gates form the first level.

The second level gates registers on their load enable, 65 gates in all:

================================ ====================================== =========================
Group                            Enable                                 Gates
================================ ====================================== =========================
trellis stage s, a, u and r      valid bit of the stage that fills it   4 in each engine
                                 (``u`` also on a block's first load)
traceback block and phase        start and entry strobes                2 in each engine
records
traceback read offsets           a context's start or read              2 in each engine
engine region records, final     block, end and report strobes          3 in each engine
phases, report contents
symbol queue output and store    a load of either                       4 in each engine
merge link queues and output     a push                                 5
store
================================ ====================================== =========================

A trellis stage register takes an empty slot's data in no cycle in which
anything reads it, since every consumer is qualified by a valid bit that
the gate's enable implies, so the stage registers simply hold in empty
slots. Every register array shares one gate over all its entries, and the
entry's decode stays in front of it as the hold select, because sign-off's
RTL reader maps an array to registers only when one clock writes it.

A group gets a gate where its held power pays at least twice the gate's
own. Sign-off's power table of revision A (run 23, 282.6 mW on the sustained
workload) gives a register whose clock runs 4.5 to 5.6 uW when it holds,
nearly all of it clock-pin energy, and a gate 4.24 uW on average, its own
clock pin and the net it drives included. A gate on a group of n registers,
each held in a share h of the cycles, pays when

    n x h x P_reg > P_gate,  that is  n > 4.24 / (4.8 h)

so one register held in nearly every cycle pays for a gate, and at h = 0.32,
a trellis slot's empty share on the workload, three do. A gate also costs an
enable path, a leaf of the tree and placement room, so groups of fewer than
eight registers keep their hold multiplexer. No gate takes an enable from an
input port (``in_valid``, ``in_ready``, ``out_ready``) or sits in the ring,
and none stands behind an SRAM gate. A gate needs its enable before the
registers' own clock edge, by the gate and the subtree behind it, so a group
whose enable kept less than 0.7 ns of setup slack would stay ungated; on the
release 1.0.1 layouts no group came under it (*Run records*, Register clock gating).

The tree is built through both levels with a skew bound of 0.15 ns. Each
trellis stage has its own subtree, so the skew between two subtrees falls
on the stage-to-stage paths, which the bound of 0.3 ns of earlier releases
left up to 0.18 ns short.

End of a stream
---------------

The block holds no timer. Block n is decided only once symbol 128n + 159 has
been accepted, so the last 160 symbols of a stream stay inside until more
symbols arrive. A user who needs every symbol of a burst appends at least 160
symbols of padding, rounded up to the next even count, and discards their
outputs.

Revision B
----------

Revision B adds a frequency ``FR[v]`` to every survivor, so that each phase
loop becomes a second-order loop. FR is a 16-bit signed value in 1/2048 of a
phase unit per step. It covers -16 to just under +16 phase units per step
(about 61 kHz either way at 250 Msym/s) and saturates at its limits. It never
wraps.

The add-compare-select exchanges FR together with the phase, and the new
survivor w is updated from its predecessor u with the block's own
``PHASE_GAIN`` and ``FREQ_GAIN``:

.. code-block:: text

   TH[w] = TH[u] + ((E(u, w) * PHASE_GAIN + FR[u] + 1024) >>> 11)      (mod 65536)
   FR[w] = satF(FR[u] + ((E(u, w) + 128) >>> 8) * FREQ_GAIN)

``satF(v)`` clamps v to -32768..32767. The phase advances by the frequency
that the survivor held before the step, and the error enters the frequency
rounded to 1/256.

Start of a block
~~~~~~~~~~~~~~~~

The first 6E blocks after a core reset start every survivor with FR = 0 and
TH = ``INITIAL_PHASE * 256``, as in revision A. Every later block n starts all
four survivors from block m = n - 6E with a start frequency FR0(n), chosen
below, and the phase

.. code-block:: text

   TH0(n) = (PF(m) + 16384*T(m) + 5461*S(m) + ((G * FR0(n) + 1024) >>> 11))   (mod 65536)
   G      = 768E - 192

where ``FF(m)`` is the FR of the best survivor of S_192 of block m, the
survivor whose phase is PF(m). PF(m) is the phase for symbol 128m + 160, and
step 0 of block m + 6E takes symbol 128m + 768E - 32, so G counts the steps
between them. At E = 4, G is 2880, which is the 3072 symbols between the
first symbols of the two blocks less the 192 steps of block m.

These first 6E blocks, and a chain's restart after noise (below), start
cold, Z = 1: they start with no frequency from a phase that their chain did
not track, up to the pull-in range from the carrier. Their warm-up pulls that
offset in, and the same phase errors drive the frequency, so FF(m) of a block
that started cold holds the pull of its start offset as well as the residual
carrier, about 600 per 5 degrees. A block whose block m started cold
therefore starts with no frequency, FR0(n) = 0, from PF(m) as in revision A,
whatever S(m); its own start is not cold, its warm-up pulls in only what the
residual carrier turned over the G steps, and its FF(n) passes on.

After noise alone, as while the signal is absent, the frequency and the
phase have wandered at random, whatever the false-lock test found. A block
whose block m counts as noise (N(m) = 1, below) therefore starts again with
no frequency, FR0(n) = 0, whatever S(m), and its start is cold. Otherwise a
block whose block m has S(m) = 0 starts with FR0(n) = FF(m). A chain that
slipped needs a frequency that its slip did not disturb, and the choice
depends on why it slipped:

- A phase step, or noise near the pull-in limit, moves the phase and leaves
  the frequency that the chain started with right, while the pull into the
  false lock puts a wrong frequency into FF(m). FR0(m) is right.
- A frequency that was off starts the chain that far from the carrier, and
  FF(m) is right once the frequency that the pull of a twelfth of a turn put
  into it is taken out. FC(m) below is right.

Re-tracking therefore also sums the distance of every decided point of steps
32 to 159 from its sample,

.. code-block:: text

   DS(m) = sum over steps 32 to 159 of |zi - ci| + |zq - cq|
   N(m)  = 1 if DS(m) >= 3072, otherwise 0

and a block with N(m) = 1 counts as noise. A mean distance of 24 a step lies
between blocks in true or false lock at 20 dB (at most 2132 in the reference
model) and noise alone at the signal's power (3492 or more). The noise mark,
not S, must end a chain's frequency, because the decided inner points of
noise alone pull no way on average and the false-lock test passes most such
blocks. At 12 dB, 138 of 800 blocks count as noise, and the next block of
each such chain starts with no frequency, as every block of revision A does
(Run records, Noise that passes the false-lock test).

A block starts cold, Z = 1, in these two cases:

.. code-block:: text

   Z(n)  = 1   for the first 6E blocks, and when N(m) = 1
         = 0   otherwise
   FC(m) = satF(FF(m) + 3641*S(m))

3641 is the frequency that a pull of a twelfth of a turn puts into a
survivor at ``FREQ_GAIN`` = ``PHASE_GAIN`` / 3E, which is 8 x 5461 / 3E
rounded. The start frequency of block n is then

=============================================================== =========
Condition on block m, the first that holds                      FR0(n)
=============================================================== =========
Z(m) = 1, block m started cold                                  0
N(m) = 1, block m counts as noise                               0
S(m) = 0                                                        FF(m)
S(m) not zero, and block n takes the start frequency (below)    FR0(m)
S(m) not zero otherwise                                         FC(m)
=============================================================== =========

Block n takes the start frequency when its own ``FREQ_GAIN`` is 0, or when
block m did not take it itself (R(m) = 0) and either n < 7E or FR0(m) lies at
least as near to FF(n - 7E) as FC(m) does. R(n) is 1 where the table's fourth
row gave FR0(n) and 0 otherwise. Block n - 7E is the block before block m on
the same engine, at the end of another chain, and it follows the same
carrier, so the nearer candidate is taken. A chain that slips again after
taking FR0(m) takes FC(m) at its next pass.

From FR = 0 a chain starts within the pull-in range whenever the residual
carrier is within 2 kHz, so revision B recovers from a loss of signal within
2 x 6E blocks after the signal returns, as revision A does. The first block
of each chain after the return starts cold from the phase of its block of
noise, the second starts with no frequency from the first block's phase as
the false-lock test corrects it, and the frequency passes on from the third.
In the reference model at 20 dB with noise alone in blocks 30 to 59, no chain
lost a block after that bound in 1200 draws with the residual drawn within
1.5 kHz and the carrier within 3 degrees of ``INITIAL_PHASE``, nor in 800
draws at 1 kHz or 1600 at 2 kHz, and none did with noise alone in blocks 130
to 159 in 400 draws at 2 kHz. Revision A lost a block after the bound in 16
of the 1600 draws at 2 kHz and in none of the others (Run records, Noise that
passes the false-lock test). After a phase step or a slip by noise it
recovers in the same way also while the loop follows a residual carrier
beyond 2 kHz, with the occasional extra block after a step that `False lock`_
states. This holds where a block with a signal does not count as noise, as at
14 dB and above in the reference model. At 12 dB such blocks start their
chains again with no frequency, and beyond 2 kHz revision B then loses more
blocks than with the frequency kept (Run records, Noise that passes the
false-lock test). A loss of signal beyond 2 kHz is not recovered, because
revision B has no frequency acquisition (Run records, Phase step at a
residual carrier beyond 2 kHz).

Re-tracking
~~~~~~~~~~~

The traceback keeps the four FR of S_32 of every block beside its four
phases. Re-tracking starts with ``TH = TH_v`` and ``FR = FR_v`` of S_32, v
being the subset of L[31], and applies the update of the trellis at every
step:

.. code-block:: text

   E   = zq*ci - zi*cq            for the point L[k]
   TH  = TH + ((E * PHASE_GAIN + FR + 1024) >>> 11)
   FR  = satF(FR + ((E + 128) >>> 8) * FREQ_GAIN)

With ``FREQ_GAIN`` at 0 since the last core reset every FR stays zero and
the start phase gets no advance, so revision B's output equals revision A's
bit for bit. A ``FREQ_GAIN`` set to 0 while running holds each chain's
frequency until the next core reset, or until a block that counts as noise
starts the chain again with no frequency.

Frequency gain
~~~~~~~~~~~~~~

The frequency passes down the same 6E chains of blocks as the phase. If a
chain's frequency is off by d phase units per step, the next block of the
chain starts about G * d off. Its warm-up pulls that in through the
first-order term. The phase errors that do it, together with those that hold
the phase against d for the rest of the block, correct FR by about
3E * d * ``FREQ_GAIN`` / ``PHASE_GAIN``. Each pass down a chain therefore
scales the frequency error by about 1 - 3E * ``FREQ_GAIN`` / ``PHASE_GAIN``.

Set ``FREQ_GAIN`` near ``PHASE_GAIN`` / (3E), which is 20 at a
``PHASE_GAIN`` of 240 and E = 4, so that the error dies out in about one
pass. Higher gains make the chains ring, and near twice that value they
diverge.

The first 6E blocks after a core reset start cold and the next 6E blocks
with no frequency from the first blocks' phases, so revision B starts up
under revision A's conditions and limits (see `Phase alignment`_ and
`Schedule`_), and its frequency passes on from block 12E, taken from blocks
whose pull came from the residual carrier alone. Once the chains run, the
loop follows a residual carrier that drifts. In the reference model at
20 dB, with starts drawn over the integration notes' window, gains from 15
to 25 follow a drift of 1 kHz per 3072 symbols (about 80 MHz/s): from block
12E on the blocks start 3.7 to 5.6 degrees from the carrier on average and
12.5 to 14.4 degrees at most. One or two of 100 starts lost one block of the
second pass, where the drift had carried the residual beyond 2 kHz before
block 12E (Run records, Start-up of revision B).

Implementation
~~~~~~~~~~~~~~

FR travels with its survivor through the four stage registers of the trellis.
In the update stage FR[u] is added to the rounding constant of the phase sum
while the gain product forms, so the phase sum has one input more and the
loop keeps its four cycles. The rounded error times ``FREQ_GAIN`` is formed
beside the phase product and feeds only FR. Re-tracking forms the error of
the decided point in its update stage and updates FR in its rotate stage,
because FR is next needed one step later. Re-tracking also sums the
distance DS in its update stage and passes N with S. The engine keeps FF,
FR0, R and Z of each block beside its final phase, turn, S and N. It chooses
the next start frequency and registers it with the start phase before the
advance, because the choice, the advance and the phase sum do not fit one
cycle. A block that starts right after the last of its records arrives
therefore starts one cycle later, and the first such block after a core
reset leaves its output with one more gap (*Interface*, Output link). The
first 6E blocks after a core reset take their fixed start at once, so the
latency of *Interface* stays.
