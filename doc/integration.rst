Integration notes
=================

The block is one flat hard macro, ``rsse``, with two clocks, 18 SRAMs inside
and its supply pins on TopMetal1. It is delivered in two revisions built from
the same outline and pins. Revision A has a first-order phase loop in every
survivor and ships for GEO links. Revision B adds a frequency integrator to
each loop. This page lists what the chip must provide and what it receives.
The function and the ports are given in *Sequence estimator specification*
and *Interface*, and the outline in *Floorplan*.

Revisions
---------

================================ ====================================== ======================================
Item                             Revision A                             Revision B
================================ ====================================== ======================================
Outline, pins and layers         frozen at RTL freeze                   identical to revision A
Phase loop                       first order                            second order, gain in ``FREQ_GAIN``
Timing models                    its own ``rsse_*.lib``                 its own ``rsse_*.lib``
Power, sustained workload        282.6 mW                               306.4 mW
Scan chains                      8, of 2319 or 2320 registers           8, of 2811 or 2812 registers
Sign-off                         ``SIGNOFF PASS``, release run          ``SIGNOFF PASS``, release run
================================ ====================================== ======================================

The pins and the outline are the same in both revisions. Both layouts are
made by the same scripts in the frozen outline, and each layout's pin order
must equal ``flow/pin_order.txt``, which ``make handoff`` checks. The pin
shapes and layers of the two abstracts are identical. Only the antenna
figures in their pin sections differ, so run the chip's antenna check with
the abstract of the revision that you place. Revision B's sign-off also holds
its die, core, pins and pin order to revision A's final layout.

The timing models and the power differ, because revision B has about 12% more
cells and its own placement, tree and routing. Take the arcs of each
revision from the Liberty in its own hand-off folder, never from the other
one. The sign-off figures of each run are kept in ``runs/``: the figures of
a whole sign-off (``setup_slack_ns``, ``hold_slack_ns``, ``power_mw`` and
more) in ``runs/signoff.csv``, one row per figure under the name ``rsse-a``
or ``rsse-b``, and the report's lines in *Sign-off excerpts*. The power
figures above come from the release run's whole sign-offs (layout runs 23
and B10), with the activity of the sustained workload and without glitch
power.

Frequency gain
--------------

Revision B's second-order gain is the ring field ``FREQ_GAIN``. The field
exists in both revisions, in the same place:

========== ============= ======================== =========== ==========================================
Position   Field         Format                   Reset value Use
========== ============= ======================== =========== ==========================================
14         ``FREQ_GAIN`` u8, bits 7:0 of the byte 0           revision A: kept in the chain and read back
                                                              only; revision B: gain of the frequency
                                                              integrator
========== ============= ======================== =========== ==========================================

Position 14 is the second of the 16 data beats of a ring write, because the
byte for position 15 goes first, and it lands in bits 119:112 of the 128 bits
of fields that the core copies. Like every field it takes effect at the
first block that starts after the copy (*Interface*, Field copy and the
block at which a load takes effect).

With ``FREQ_GAIN`` at 0 since the last core reset, revision B's output equals
revision A's bit for bit, so you can ship revision B in a GEO payload and keep
revision A's behaviour. A ``FREQ_GAIN`` set to 0 while running holds each
chain's frequency until the next core reset, or until a block that counts
as noise starts the chain again with no frequency
(*Sequence estimator specification*, Revision B, Start of a block).
For a drifting carrier, set it near ``PHASE_GAIN`` / 12 (20 at a
``PHASE_GAIN`` of 240). Higher gains make the loop ring, and near twice that
value it diverges (*Sequence estimator specification*, Revision B, Frequency
gain).

Requirement on the block upstream
---------------------------------

Revision A's first-order loop pulls in only from about 10 degrees, because
the outer ring of 16APSK repeats every 30 degrees and the loop has false
locks there. The carrier correction ahead of the block must therefore meet
these limits at the block's input:

========================== ============================================== ================================
Quantity                   Limit                                          When
========================== ============================================== ================================
Carrier phase              within about 10 degrees of ``INITIAL_PHASE``,  the first 24 blocks after every
                           or of it plus a multiple of 90 degrees         core reset
Residual carrier frequency within 2 kHz                                   always
========================== ============================================== ================================

``INITIAL_PHASE`` is in 1/256 of a turn, so 10 degrees is about 7 of its
units. The pull-in is derived in *Sequence estimator specification*, Phase
alignment, and the frequency limit in the same document's Schedule section.
A block starts from the phase of the block 24 earlier on the same engine,
3072 symbols (12 us) before, and at 2 kHz the carrier turns 9 degrees in
that time. A start 40 degrees from the carrier with a 3 kHz residual locks
the first 24 blocks 30 degrees off, so they are lost, and this case is
listed as ``acquisition`` in ``signoff/pending``. Revision B starts its first
24 blocks at ``INITIAL_PHASE`` with no frequency and the next 24 from their
phases with no frequency, as revision A does, so the same limits hold for it
at start-up, and its chains take a frequency from block 48 on (*Sequence
estimator specification*, Revision B, Start of a block). The 2 kHz limit
therefore holds for revision B until block 48 after every core reset: a
drift that carries the residual beyond it sooner can cost a block of the
second pass. Once its chains run it follows a drifting carrier, as the
specification describes.

The block needs no core reset to recover from a false lock. A chain of
blocks that slips 30 degrees, by noise near these limits, a phase step or a
loss of signal, loses the block in which it slipped, and its next block
starts corrected (*Sequence estimator specification*, False lock). After a
loss of signal, once the input is back within these limits, every chain
decodes again at most 48 blocks (6144 symbols) later. The output may then
resume one, two or three quarter turns from its frame before the loss, so
the frame synchronization after the demapper must resolve the quarter turn
again, as it must after a core reset. In revision B a chain that slips by
noise or a phase step keeps its frequency, so it recovers in the same way
while the loop follows a residual carrier beyond 2 kHz. A block that counts
as noise by the distance of its decided points starts its chain again with
no frequency: every block of noise alone does, and at 12 dB about one block
in six with a signal, so beyond 2 kHz revision B loses more blocks there.
After a phase step of about 40 to 45 degrees, at any residual, a chain now
and then loses one more block after the bound, seldom two; in the reference
model's draws every chain decoded again at most 96 blocks (12,288 symbols)
after the step (*Sequence estimator specification*, False lock). After a
loss of signal its frequency is lost and it starts again with none, so it
recovers only while the residual carrier is within 2 kHz.

Hand-off folder
---------------

``make handoff``, run from the project root, writes one folder per revision
into ``build/handoff/`` (``revision_a`` and ``revision_b``). Set
``HANDOFF_DIR`` to write them elsewhere. It builds nothing. It reads revision
A's finished build (``make gds views``) and revision B's, which is built in
its patched copy (``make revb-source``, then ``make -C build/revb/src gds
views``).

============================ ================================================================ ===========================================
File                         Contents                                                         Made by
============================ ================================================================ ===========================================
``rsse.gds``                 the final layout, with metal fill on every layer but TopMetal2;  ``make gds`` (``scripts/gds_dates.py``)
                             its library and cell dates are zero, so a rebuild of the same
                             DEF gives the same file
``rsse.lef``                 abstract: the L as its OVERLAP outline, signal pins on Metal2    ``make views`` (``flow/views.tcl``)
                             and Metal3, supply pins on TopMetal1, obstructions cut to the L
``rsse_slow.lib``            timing model at slow, 1.08 V, 125 C                              ``make views``
``rsse_typ.lib``             timing model at typical, 1.20 V, 25 C                            ``make views``
``rsse_fast.lib``            timing model at fast, 1.32 V, -40 C (SRAMs at their -55 C view)  ``make views``
``rsse.v``                   final netlist, with the scan chains                              ``make views``, a copy of the final netlist
``rsse_synth.v``             synthesized netlist that the layout read, before scan stitching  ``make synth``
``rsse_slow.spef``           parasitics of the final layout at the slow corner                ``make parasitics`` (``flow/extract.tcl``)
``rsse_typ.spef``            the same extraction at the typical corner                        ``make parasitics``
``rsse_fast.spef``           the same extraction at the fast corner                           ``make parasitics``
``rsse_func_slow.sdc``       functional mode constraints at the slow corner, as signed off    ``make final-timing`` (``flow/final_timing.tcl``)
``rsse_func_typ.sdc``        the same at the typical corner                                   ``make final-timing``
``rsse_func_fast.sdc``       the same at the fast corner                                      ``make final-timing``
``rsse_shift_slow.sdc``      scan shift constraints at the slow corner, as signed off         ``make final-timing``
``rsse_shift_typ.sdc``       the same at the typical corner                                   ``make final-timing``
``rsse_shift_fast.sdc``      the same at the fast corner                                      ``make final-timing``
``rsse.pin_order``           the frozen pin order                                             ``flow/pin_order.txt``
``rsse_scan_chains.txt``     scan chain description                                           ``scripts/scan_description.py``
``MANIFEST.csv``             every file above with its size, SHA-256, source and command      ``scripts/handoff.py``
============================ ================================================================ ===========================================

Before it copies anything, the target checks that every input exists and is
not empty, that the layout's pin order equals the frozen one, that the
abstract's OVERLAP boxes cover exactly the frozen L (a die of 3258.72 x
2411.64 um less a notch of 696.00 x 1239.84 um) and that no pin or
obstruction reaches into the notch, that each Liberty file names its corner,
that the views' netlist equals the final netlist, and that the synthesized
netlist is the one that the layout read. The scan chain description then
traces every chain through the final netlist. Last, every file that a tool
reads (all but the GDS and the manifest) is searched for a path outside the
folder: an absolute path, a step up (``../``) or a home (``~/``), and in the
constraints any command that reads another file. If any check fails, the
target stops and keeps nothing. A folder is filled under the name
``revision_X.partial`` and renamed only when it is complete, which is why
the manifest's command for the scan chain description names that folder.
You can verify a copy against the manifest with ``sha256sum``.

Timing the block
~~~~~~~~~~~~~~~~

The folder is read with the kit alone. A plain session in OpenSTA's ``sta``
reads each corner's cell and SRAM Liberty, ``rsse.v`` (``link_design
rsse``), that corner's constraints of one mode and then that corner's
parasitics; ``check_setup`` finds nothing. ``scripts/handoff_sta.tcl`` is
such a session, and ``make handoff-sta`` runs it for both revisions, both
modes, and the slow and fast corners (Run records, Final timing against
sign-off).

- **Constraints per corner.** The port budgets count from the mean clock
  arrival at the block's registers. Sign-off finds the register nearest that
  mean in each mode and corner and uses its clock pin as the budgets'
  ``-reference_pin``, so each mode comes as three files, one per corner, with
  that pin written in. Use the file of the corner that you time. The files
  are plain SDC with Tcl variables and lists, and they set propagated clocks.
  The committed ``constraints/`` stay as they are for the flow and
  sign-off, which compute the pin in their own sessions.
- **Parasitics per corner.** Sign-off extracts the final layout once, with
  the kit's OpenRCX rules, and times the slow corner with every capacitance
  times 1.12 and the fast corner times 0.88. The three SPEF files are that one
  extraction with ``*C_UNIT`` of 1.12, 1 and 0.88 pF; resistances are not
  scaled. Their ``*DATE`` is empty.
- **Cell Liberty.** Sign-off times the standard cells with the ORFS
  platform's copy of the kit's Liberty (``$FLOW_HOME/platforms/ihp-sg13g2/
  lib``), which is revision 0.1.3 of the cells' timing. The kit's own folder
  (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``) holds revision 0.1.4,
  which adds pin capacitance ranges and times these layouts slower in setup
  and in hold. The layouts are synthesized and repaired against revision
  0.1.4 and signed off with 0.1.3. Revision A's hand-off check is positive
  with both: with 0.1.4 its worst are func setup at the slow corner,
  +0.015 ns (run 27), and hold at the fast corner, +0.090 ns, so it has
  almost no setup margin left with the kit's current Liberty (Run records,
  Phase step at a residual carrier beyond 2 kHz). Revision B's run B24 is
  positive with both: with 0.1.4, +0.064 ns of func setup at the slow
  corner and +0.035 ns of hold at the fast one (Run records, Noise that
  passes the false-lock test). The sign-off command itself times with revision
  0.1.3 only.
- **Antenna diodes.** The netlist leaves out the physical-only cells, as
  sign-off's does, so a timing session warns that the parasitics name a few
  antenna diodes (``ANTENNA_1``, and up to ``ANTENNA_3`` in revision B) that
  it cannot find. Their pin capacitance is then left out.

The timing models were written in one session per corner from
``constraints/func.sdc`` without its driving cells, because the chip adds its
own, with the same Liberty and corner parasitics as sign-off.

The pin order file has two comment lines and then one pin per line:

============ ==================================================================
Column       Meaning
============ ==================================================================
``edge``     the outline edge that holds the pin: ``west``, ``south``,
             ``east``, ``north``, or the notch's ``notch_west`` and
             ``notch_south``; the 120 pins use ``west`` (36),
             ``south`` (42), ``notch_west`` (21) and ``notch_south`` (21)
``index``    the pin's place along that edge, from 0, counted from the edge's
             lower or left end
``pin``      the port name, with its bit in brackets
``layer``    the pin's metal layer
``x_um``     the pin shape's centre, in um from the block's lower left corner
``y_um``
============ ==================================================================

The pin order is set by ``flow/pins.tcl`` and was written from revision A's
final DEF at RTL freeze by ``scripts/pin_order.py``. ``make check-pins``
writes the same list from a new layout into its views folder and compares
it with the frozen file line by line, so a layout that moves, renames or
re-layers a pin fails.

Scan chains
-----------

Eight chains run from ``scan_in[c]`` to ``scan_out[c]``, all on the south
edge. Shift with ``test_mode`` and ``scan_en`` at 1, both resets inactive,
and the same tester clock of 40 ns on ``clk`` and ``ring_clk``. Every pin
has 16 ns of that period outside the block. Where a chain passes from
``ring_clk`` registers to ``clk`` registers, a lockup latch (``scan_lockup_c``)
stands between them, and it adds no clock to the chain's length.

``rsse_scan_chains.txt`` begins with comment lines that give, for each
chain, its scan pins, its length, whether it inverts, and its clock domains
and lockup latches in shift order, and then the position of every scan pin.
Every other line is one register or latch:

============ ==================================================================
Column       Meaning
============ ==================================================================
``chain``    0 to 7
``position`` 0 for the register next to ``scan_in``, up to the length less 1
             for the one that drives ``scan_out``; ``lockup`` for a latch
``instance`` the instance name in the final netlist, without the escape that
             Verilog puts before a name with brackets
``cell``     the library cell
``clock``    the clock pin that the register's clock comes from; for a latch,
             the clock whose low phase opens it
============ ==================================================================

The chains are stitched by location after the first global placement, so
their order differs between the revisions and changes with every layout.
Always take the description from the same folder as the netlist. The script
checks the stitch report against the final netlist link by link, through the
buffers and delay cells that the layout added, and stops if ``scan_out`` is
not driven by the chain's last register, if a register runs on another clock
than the report gives, or if a scan register belongs to no chain. The
project's own scan check shifts every chain of the final netlist in
simulation (``make scan-shift``). Capture has not been simulated.

Placement in the chip
---------------------

The bounding box is 3258.72 x 2411.64 um. The notch at the northeast corner,
696.00 x 1239.84 um, is free for the demapper: no cell, wire or pin of the
block lies in it. Signal pins on the west edge and the notch's west edge are
on Metal3, those on the south edge and the notch's south edge on Metal2.

TopMetal2 belongs to the chip. The block's TopMetal1 straps must be fed from
the chip's TopMetal2 grid at their crossings. The IR budget of 3% per rail
is shared out as 2% for the block, fed at the assumed TopMetal2 straps given
in *Floorplan* (Power grid), and 1% for the chip's grid above it.

Clocks and resets
-----------------

=============== ======================================= ===========================================
Pin             Requirement                             Note
=============== ======================================= ===========================================
``clk``         125 MHz from the chip's tree            driven like an ``sg13g2_buf_8``; may stop
                                                        while ``rst_n`` is low; the ring works
                                                        without it
``ring_clk``    20 MHz, asynchronous to ``clk``         must run for the core to leave reset and
                                                        for a load to reach the core; it may stop
                                                        at any other time
``rst_n``       asynchronous, active low                released inside through a synchronizer
``ring_rst_n``  asynchronous, active low                released inside through a synchronizer
=============== ======================================= ===========================================

In scan shift both clock pins carry the same 40 ns tester clock.
``test_mode`` bypasses the reset synchronizers and must stay at 0 in
functional use, as must ``scan_en``.

Register ring
-------------

The ring's pins on the south edge join the block into the chip's
configuration daisy chain. ``ring_out_*`` of this block drives the next
block's ``ring_in_*``, and both directions carry a ready. The ring reads back
through the chain, as *Interface* (Register ring) describes.

Known limits
------------

* Both revisions passed their whole sign-off in the release run, but both
  miss the specification's utilization, which the sign-off does not judge,
  and the start-up acquisition case below. The block is therefore not signed
  off in full. The open items are listed in ``signoff/pending``, in the
  README and in *Release notes*.
* The start-up limits on the input's phase and frequency are given above.
* The last 160 symbols of a stream stay inside the block until more symbols
  arrive (*Sequence estimator specification*, End of a stream).
