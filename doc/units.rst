Unit interfaces
===============

The units talk over registered links in the ``clk`` domain. The signals below
are the boundary of ``rsse_engine``, which holds one engine's four SRAMs, its
trellis and its traceback. The top instantiates E engines between the
distributor and the merge. Every engine sees the same signals from the
distributor and the merge, and takes only what is addressed to it.

Distributor to engine
---------------------

===================== ===== ====================================================================
Signal                Width Meaning
===================== ===== ====================================================================
``buf_write``         1     write ``buf_even`` and ``buf_odd`` at ``buf_addr`` of both input buffers
``buf_addr``          9     word address, ``96*region + pair index within the block``
``buf_even``          16    prefiltered even symbol {yi, yq}
``buf_odd``           16    prefiltered odd symbol {yi, yq}
``block_valid``       1     one cycle: a complete block lies in ``block_region``
``block_region``      3     region 0 to 4
``block_tag``         3     n mod 8, the block's place in the merge ring
``block_first``       1     n < 6E: start at ``INITIAL_PHASE``
``block_fields``      48    {H1_I, H1_Q} of block n, {H1_I, H1_Q} of block n + 1, RING_RATIO, PHASE_GAIN
``block_extra``       16    FREQ_GAIN, INITIAL_PHASE
``block_release``     1     engine to distributor, one cycle: the oldest region is free again
===================== ===== ====================================================================

The distributor gives each engine its regions in the order 0, 1, 2, 3, 4, 0,
and so on, and writes a region only after its release. ``buf_write``,
``buf_addr`` and ``block_valid`` are separate signals for each engine, because
a pair in the overlap of two blocks goes to two engines at different
addresses in the same cycle. ``block_valid`` follows the block's last buffer
write by one cycle. The 32 zero samples after a core reset go to engine 0,
region 0, words 0 to 15.

Engine and merge
----------------

===================== ===== ====================================================================
Signal                Width Meaning
===================== ===== ====================================================================
``report_valid``      1     engine to merge: a phase report
``report_late``       1     0 for P32(n), 1 for P160(n)
``report_tag``        3     n mod 8
``report_phase``      16    the phase
``turn_valid``        1     merge to every engine: T(n) is known
``turn_engine``       3     n mod E
``turn_value``        2     T(n)
``sym_valid``         2     engine to merge, one bit per bank: a cleaned symbol is waiting
``sym_data``          2x33  {tag 3, index 6, label 4, zi 10, zq 10}
``sym_take``          2     merge to engine: the waiting symbol of that bank is taken
===================== ===== ====================================================================

Turns arrive in block order, so engine e takes the turns with
``turn_engine == e`` in the order of its own blocks and adds each to the saved
final phase of that block. A decided symbol i (0 to 127) of block n goes to bank
i mod 2 at word ``64*(n mod 8) + i/2``. The merge word is {label 4, zi 10,
zq 10}, and the merge applies the turn when it reads the word out.

Each engine also keeps the false-lock result S of its blocks, which its
re-tracking gives two cycles after a block's last decided step, and a block
starts only once the block 6E before it has its final phase, its turn and its
S (*Sequence estimator specification*, False lock). In revision B it also
keeps the noise mark N beside S, and each block's start frequency with its
restore and cold-start bits, and it chooses and registers the next start
frequency a cycle before the block can start (*Sequence estimator
specification*, Revision B, Implementation).

``report_valid`` and ``sym_valid`` of engine e are separate signals, one set
per engine. The merge takes bank b of engine (t + b) mod E in cycle t, only
when its ring has room for the symbol's block. ``sym_take`` is a registered
pulse and the engine pops one cycle after it, which closes a four-cycle loop,
so ``ENGINES`` must be at least 4.

The merge pairs P160(n - 1) with P32(n) in arrival order, in queues of depth
8 for each engine. Block n starts only after T(n - 6E) is known, so at most 6
P32 and 7 P160 reports can wait. ``report_tag`` is only checked.

Prefilter to distributor
------------------------

===================== ===== ====================================================================
Signal                Width Meaning
===================== ===== ====================================================================
``pf_valid``          1     a filtered pair
``pf_even``           16    {yi, yq} of the even symbol
``pf_odd``            16    {yi, yq} of the odd symbol
``pf_block_start``    1     the even symbol is 128n - 32 for some n, or symbol 0 after a reset
``pf_fields``         128   the snapshot of the fields taken with that symbol
``pf_ready``          1     distributor to prefilter: the next block may start
===================== ===== ====================================================================

The prefilter decides ``in_ready`` at the port one pair ahead and checks
``pf_ready`` only at a block's first pair. Within a block nothing stalls, so no
skid buffer is needed between the two units.
