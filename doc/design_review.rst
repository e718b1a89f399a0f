Design review
=============

The plan was reviewed against the requirements before design work began, and
the cases below were found. Each was fixed in the plan or in the
specification, and the last column names the test or run that shows the fix.
Bench runs are named by their plusargs (see the testbench's README).

The second group of cases came from a later reading of the plan, the third
from the reference model and the trial synthesis, the fourth from a
reading of the landed design, and the fifth from a reading of release 1.0's
hand-off. Their status is
given in the tables and in the specification's sections named there.

Review of the plan
------------------

==== ============================================================ ======== ================================================================ ============================================
Case Failing case                                                 Severity Fix                                                              Test or run
==== ============================================================ ======== ================================================================ ============================================
R1   One traceback per engine holds survivor port B for 289       high     Two traceback contexts per engine, one per survivor memory,      ``test=workload``: ``FIGURE
     cycles a block, against a forward pass every 256 cycles.              which gets a block every 512 cycles                              symbols_per_kcycle`` of 2000 over 304 blocks
     Each block starts 33 cycles later than the last and the
     input settles at 1772 symbols per 1000 cycles.
R2   One re-tracking context loses a cycle at every change of     medium   Two re-tracking contexts on opposite parities of survivor port   ``test=workload``; ``test=outstall``, which
     block, so the period becomes 257 cycles (1992 per 1000) and           A, the step-31 label in a register, one FIFO per merge bank      measures 2000 again after a long output
     a late engine never catches up.                                                                                                        stall
R3   Blocks that take their start phase only from block n - 6E    high     Blocks compare their best phases at the shared symbol 128n; the  ``test=startup``: labels against the
     form 6E separate phase chains. A 40 degree offset and a 3             merge turns each block by T(n) and the engine hands the aligned  transmitted symbols with a 40 degree offset
     kHz residual lock blocks 10 to 23 a quarter turn away, and            phase on (specification, Phase alignment)                        and a 3 kHz residual
     an exact model shows the same.
R4   Block 0's warm-up reads input-buffer words that nothing      medium   The distributor writes 32 zero samples ahead of symbol 0 after a ``test=core_reset``; gate-level runs from
     wrote, so its outputs depend on memory contents.                      core reset, and the model does the same                          random starts and from all ones
R5   A bare load toggle between the domains loses the copy after  high     A four-phase request and acknowledge; the core asks for a copy   ``test=core_reset``, ``test=ring_reset``,
     a core reset alone and copies reset values after a ring               after its reset; a ring reset alone never produces a copy        ``test=copy_races``
     reset alone.
R6   One shared field copy changes blocks part way through their  medium   Each block takes a snapshot when its first symbol is accepted;   ``test=ring_load``
     life, and a stall moves the change.                                   the prefilter switches taps at that symbol
R7   The merge buffers drawn R90 turn their pins away from the    medium   Every macro is placed R0 or MX; the merge buffers continue the   Placement run; the floorplan check
     merge, their supply stripes run parallel to the Metal5                lower strips east of a channel                                   (orientations) and sign-off's macros and
     straps, and the column holds them neither side by side nor                                                                             grid checks
     stacked.
R8   The first outline (3.00 x 2.40 mm) gives revision B 49%      high     The outline is sized for 62% and recomputed from the trial       The floorplan check's utilization on the
     utilization, not 62%.                                                 synthesis                                                        placed design
R9   A partition threshold of 140,000 cells of revision A lets    medium   The threshold is 130,000 cells of revision A, counted without    Trial synthesis record in runs/
     revision B pass 150,000 cells after the outline is frozen.            the buffers of technology mapping
==== ============================================================ ======== ================================================================ ============================================

Second reading
--------------

==== ============================================================ ======== ================================================================ ============================================
Case Failing case                                                 Severity Fix or status                                                    Test or run
==== ============================================================ ======== ================================================================ ============================================
S1   Revision B starts every block from a phase 3072 symbols old. high     Built in the revision B patch (eco/): block n + 6E starts with   Patched bench: ``test=workload`` compares
     At 10 kHz of residual carrier the carrier has turned 44               block n's best frequency and its phase advanced by G times it    every pair with revision A's at zero gain;
     degrees since, so the slicers start on wrong points.                  (specification, Revision B). Revision B has no initial-          ``test=frequency`` (1 to 7 kHz drift) and
                                                                           frequency field, so it starts up only within revision A's        ``test=frequency_limit`` fail on revision A.
                                                                           limits, and a low-orbit start-up run cannot pass. That run is    No low-orbit start-up run
                                                                           not in the bench
S2   After a load that changes the prefilter and H1 together,     high     Fixed in the specification (Blocks): steps 128 to 191 of block n ``test=ring_load``, whose load changes the
     steps 128 to 191 of block n - 1 see new taps with the old             - 1 use block n's H1 in the trellis and in re-tracking           taps and H1 together and whose channel
     H1, and 32 decided symbols are wrong at every load.                                                                                    changes at the same symbol
S3   A second load while the core is in reset is either lost or   medium   Fixed in the specification (Register ring and field copy): the   ``test=copy_races``: two loads in core
     breaks the rule that held fields stay unchanged.                      ring keeps its latest fields apart from those held for a         reset, then the stream must match the second
                                                                           transfer, and the core asks for a copy only after its reset      load's fields
S4   The ring input cannot refuse a beat during its reset, so the high     Fixed at the ports: ``ring_in_ready`` and ``ring_out_ready`` are ``test=ring_reset``: a beat offered in the
     first bytes after a ring reset are lost and every field               added, and ``ring_in_ready`` stays low until the ring's reset    first ``ring_clk`` cycle after the reset
     moves.                                                                has passed its synchronizer                                      waits for ``ring_in_ready``
==== ============================================================ ======== ================================================================ ============================================

Found in implementation
-----------------------

==== ============================================================ ======== ================================================================ ============================================
Case Failing case                                                 Severity Fix or status                                                    Test or run
==== ============================================================ ======== ================================================================ ============================================
I1   The start-up case of R3 (carrier 40 degrees from             high     Still open. The specification (Phase alignment) states the pull- ``tests/check_model.py`` on the acquisition
     ``INITIAL_PHASE``, 3 kHz residual) cannot lock: the 12-point          in range of about 10 degrees and the 2 kHz residual limit; the   case, a listed miss; R3 itself is shown by
     outer ring gives the decision-directed loop false locks 30            quarter-turn alignment is tested with a start inside that range  ``test=startup``
     degrees away, so blocks settle 30 degrees off and 4035 of             and a quarter-turn reload at block 10
     4608 labels are wrong in the model. No quarter turn repairs
     a 30 degree error.
I2   Revision A at four engines synthesizes to 235,407 logic      high     Fixed: planned size corrected. The specification and the limits  Trial synthesis record and trial T3; the
     cells (synthesis of layout run 18), beyond the 130,000-cell           take the trial synthesis as the planned size (about 241,000      size check of every whole sign-off
     threshold of the plan, and its 3.35 mm2 of placed cells need          cells for revision A, 274,000 for revision B, 240,000 in the
     about 8 mm2 of outline at 57%, over the 7 mm2 limit.                  limits). The block stays one flat level, because its whole sign-
                                                                           off ran to the end at four parallel jobs (run 18). Two engines
                                                                           (127,875 cells) give only 1020 symbols per 1000 cycles, so four
                                                                           are kept.
I3   Revision B adds 13.8% of logic cells and 16.9% of placed     high     Open. The outline is already the largest L that the 7 mm2 limit  Runs B1 to B6 of revision B in revision A's
     cell area, not the 8% of the plan. In the 6.996 mm2 L,                allows, so revision B is built at that density. It routes there  frozen outline
     revision B places at 83.32% utilization against 62%.                  with no violation and meets the flow's timing (run B6).
==== ============================================================ ======== ================================================================ ============================================

Reading of the first full pass
------------------------------

A reading of the landed design after layout runs 18 and B6 found the cases
below. Nothing was run for the reading itself, and each row names the run or
test that covers it.

==== ============================================================ ======== ================================================================ ============================================
Case Failing case                                                 Severity Fix or status                                                    Test or run
==== ============================================================ ======== ================================================================ ============================================
C1   Revision B, run B6: a slew of 2.697 ns against 2.507 ns at   high     The ECO stage and the final report read the extraction with the  B6's routed database through the new ECO
     sign-off on a 3.4 mm net that the router took round the               capacitance scaled by 1.12 at the slow corner and 0.88 at the    stage: electrical 19 of 19 (run record of
     middle SRAM rows. The flow repaired against nominal                   fast one, as sign-off does. After routing the changed nets, the  the corner scaling); whole sign-off of both
     capacitance, while sign-off's slow corner scales it by 1.12,          ECO repairs slew and capacitance again, up to three rounds,      revisions, electrical check
     so the flow could not see the miss.                                   until every net keeps a tenth of its limits, which also covers
                                                                           the metal fill. A detoured net is buffered where it was routed;
                                                                           the macros stay in place and no routing gap was opened through
                                                                           the middle rows. Nets still near a limit then get stronger
                                                                           drivers, and a limit still broken stops the stage (F6).
C2   The floorplan and integration documents give the block 2% of medium   A goal of at most 2% on sign-off's worst-rail figure ir_drop_pct Whole sign-off of both revisions: ir check
     the 3% IR budget per rail, but sign-off held the block to             in signoff/rsse.toml. The command refuses a second ir_drop_pct   and goals
     the locked 3%, so the stated share was never checked.                 under [limits] once the locked file sets one. The README gives
                                                                           each rail's worst drop for both revisions.
C3   The RTL reads past the end of small arrays, and the sine and medium   RTL change after freeze: the table holds 64 entries and the peak make equiv-synth and make equiv-layout
     cosine table (65 entries under a seven-bit index) leaves              is selected from the phase index, with every output unchanged.   without the setting (make signoff); the
     entries 65 to 127 unknown. Equivalence let an unknown of the          The other reads past an end give 0, and their counters wrap      index checks in the project's bench runs,
     reference match any value of the netlist, which can hide a            before it, which testbench checks bound into the engine and      not in the sign-off's bench (record of the
     real difference.                                                      traceback show. Both equivalence jobs no longer let an unknown   reads past the end of arrays)
                                                                           match.
C4   Two mutants survive the sign-off's mutant check: the compare low      The specification (Memories) allows an input buffer read only    test=turns; the input buffer check in the
     of one turn entry with turn_pointer in engine 1 (a flag set           for an occupied trellis slot, and a checker bound to the input   project's bench runs; the sign-off's mutant
     early), and an input-buffer read after step 191 in engine 2,          buffer macros asserts it. A new case moves the initial phase by  check
     for a slot that holds no block.                                       quarter turns, so that stored turns differ from those 32 blocks
                                                                           later. Both mutants still survive in the sign-off: no input was
                                                                           found that starts a block before its turn arrives, and the sign-
                                                                           off's bench may not bind into the design. Both stay listed in
                                                                           the testbench's README.
C5   CI took 85 minutes with its steps in series on 15 cores,     low      Fixed. CI runs its steps side by side, and judges the routed     CI of 79fe894 from a fresh clone: 14 passed,
     against an aim of 30.                                                 layout by the flow's own final checks (router violations, nets   2 listed, 857 s; each final check seen to
                                                                           without wiring, final setup and hold in both modes at every      fail on a scratch input (CI on the flow's
                                                                           corner against signoff/pending), which agree with sign-off's     own final checks)
                                                                           timing within 0.003 ns. Sign-off's routing and timing checks, an
                                                                           hour of the 5603 s run of release 1.0, run in make signoff.
                                                                           Every other step and its pass rule stays.
C6   There was no make signoff, the requirement 7 comparison was  high     make signoff builds and signs off both revisions from an empty   make signoff from a fresh clone at the
     one bench figure, and hand-off views existed for one                  build folder. make compare-revisions compares both revisions'    release (release run record)
     revision with one mode's constraints.                                 output streams at zero frequency gain bit for bit, on the RTL in
                                                                           CI and on the routed netlists in make signoff. make handoff
                                                                           collects both revisions' views with both modes' constraints, the
                                                                           pin order and a scan chain description.
C7   The kit's extra DRC rules had never run on this design.      low      Fixed. signoff/rsse_extra_drc.toml with --only drc passed on     Release run record, extra DRC rules; Release
                                                                           revision A's release GDS (862 rules, zero markers, 3 h 49 min)   1.0.1 record
                                                                           and, in release 1.0.1, on revision B's GDS (862 rules, zero
                                                                           markers, 1 h 55 min); see D1.
==== ============================================================ ======== ================================================================ ============================================

Reading of the release hand-off
-------------------------------

A reading of release 1.0's hand-off, as a chip team would take it, found the
cases below. Release 1.0.1 carries their fixes (release notes).

==== ============================================================ ======== ================================================================ ============================================
Case Failing case                                                 Severity Fix or status                                                    Test or run
==== ============================================================ ======== ================================================================ ============================================
D5   Release 1.0's final report read setup up to 0.24 ns below    medium   Fixed. Cause: the kit folder's cell Liberty (revision 0.1.4,     make compare-final-timing on runs 23 and
     sign-off's, by a margin that changed from run to run, and             where sign-off reads the platform's 0.1.3) and the router's own  B10; all 24 figures within 0.003 ns of
     the hand-off's parasitics and timing models came from it.             extraction; the constraints had no part. The final layout is     sign-off's --only slack runs (Final timing
                                                                           extracted as sign-off does (make parasitics) and timed per mode  against sign-off)
                                                                           and corner with sign-off's Liberty (make final-timing); the
                                                                           views read the same. The ECO stage still times with the router's
                                                                           inputs: recorded, left to the next layout release.
D2   The hand-off constraints sourced the sign-off command's      medium   Fixed. Each mode's constraints per corner, with the helper's     make handoff-sta: plain sta on both folders,
     helper by its absolute path, the parasitics were nominal,             reference pins written in and propagated clocks set; one SPEF    16 cases each, check_setup clean, within
     and nothing stopped a file that names a path outside the              per corner as sign-off scales it; make handoff searches every    0.0014 ns of sign-off; with the kit folder's
     folder.                                                               file that a tool reads for outside paths. Seen to fail on a copy Liberty up to 0.116 ns lower, stated in the
                                                                           with the committed SDC in place of one hand-off SDC.             integration notes
D1   Revision B's GDS had never been judged with the kit's extra  medium   Fixed. On this release's revision B GDS, which is the B10        signoff/rsse_extra_drc.toml --only drc -j 3
     DRC rules.                                                            release GDS with its dates cleared, the extra rules passed at -j on revision B's GDS of this release (Release
                                                                           3 with nothing of their size beside them: 862 KLayout rules,     1.0.1 record)
                                                                           zero markers, 1 h 55 min. Revision A's pass on the release GDS
                                                                           carries over, since its new GDS is that file with its dates
                                                                           cleared. Density was not run and the SRAMs are black boxes, as
                                                                           in the whole sign-off.
D3   The GDS was not repeatable byte for byte, so the manifest's  low      Fixed. The build's time in the library and cell records was the  Two builds of each revision's DEF, equal
     hash could not tell whether a rebuilt GDS is the one signed           whole cause; the GDS step clears those dates                     SHA-256; gds_dates.py find on the release
     off.                                                                  (scripts/gds_dates.py). Dated with one time, the cleared streams hashes; its failure on made-up and bad
                                                                           of both revisions reproduce release 1.0's manifest hashes        inputs (Release 1.0.1 record)
                                                                           exactly.
D4   doc/layout.png was 2.6 MB, not one small picture.            low      Fixed. make readme-picture draws the routed picture 1000 pixels  The picture in the README, with the SRAM
                                                                           wide in 32 colours: 138,689 bytes, run 23's final DEF.           rows, channels, notch and pin groups visible
D7   CI and make signoff counted any failure of the floorplan     medium   Fixed. The check ends with status 3 and its own line when        The check on copies of a placed DEF of
     check as the listed utilization miss, because the check had           utilization alone failed. CI and make signoff pass the floorplan revision A, judged by CI's and make
     one exit status and signoff/pending listed the whole check.           step only then or on a full pass, and judge utilization as its   signoff's own steps: floorplan fails with a
     A merge buffer turned to R90 on a placed DEF left CI                  own step under the key utilization, which signoff/pending lists. merge buffer at R90 or out_valid on the
     passing.                                                                                                                               south edge (Repairs to the floorplan and
                                                                                                                                            four-state checks)
D8   The four-state check sent 600 cycles of traffic, but the     medium   Fixed in the testbench. It sends 3000 cycles, counts the cycles  make xcheck on both revisions' RTL: 3273 clk
     first output pair leaves 1417 to 1419 cycles after the first          with out_valid high, and fails with out_valid never rose when    cycles checked, out_valid high in 1294; a
     input pair, so out_valid was seen only at its reset value             there are none.                                                  copy with 600 cycles fails (Repairs to the
     and the merge and output side never ran.                                                                                               floorplan and four-state checks)
==== ============================================================ ======== ================================================================ ============================================

Faults found on release 1.1's layouts
-------------------------------------

A reading of the design as it stood on layout runs 26 and B14 found the
cases below. Layout runs 27 and B15 carry their fixes.

==== ============================================================ ======== ================================================================ ============================================
Case Failing case                                                 Severity Fix or status                                                    Test or run
==== ============================================================ ======== ================================================================ ============================================
F1   A chain of blocks that settled in a 30-degree false lock     high     Fixed in the specification, the model and the RTL of both        Cases signal_loss, limit_2khz and phase_step
     passed its wrong phase on to every later block, because each          revisions. Re-tracking sums the phase error of the decided inner (+test=false_lock), and signal_loss_b in
     block starts from the aligned final phase of the block 6E             points, and a mean error beyond a quarter of the inner           revision B: 1, 96 and 2 label errors (B: 2),
     earlier. After 30 blocks of noise alone (a loss of signal),           coordinate (about 14.5 degrees) moves the chain's next start by  against 4994, 984 and 14873 (B: 26299)
     570 to 2771 of 4608 labels were still wrong 300 blocks                a twelfth of a turn towards the inner points (revision B's start before the fix, which failed every run in
     later; at the 2 kHz limit a chain that slipped stayed wrong;          frequency after a slip: F4). Every chain decodes again           both simulators.
     after a 40-degree phase step, most labels stayed wrong.               at most 48 blocks after the input is back within the limits
                                                                           (Sequence estimator specification, False lock).
F2   With rst_n and ring_rst_n low from time zero and no falling  low      Fixed. Every check of state in the merge is evaluated only while make xcheck-reset: both resets held from
     edge, the merge's assertions turn_table_kept, one_side,               the module's synchronized core reset is high. early_order and    time zero, traffic after the release, then
     queue_kept, queue_read and store_kept checked state that the          late_order already sat in the reset's else branch, and           each of the five checks forced to fail once;
     reset had not cleared: 22 failures at the first clk edge.             engines_apart checks only a parameter.                           it passes only on exactly those five. Before
                                                                                                                                            the fix it failed with 27 failures.
F3   Runs 26 and B14 were closed against the platform's cell      medium   Fixed. Synthesis and every layout stage read revision 0.1.4, the make handoff-sta on runs 27 and B15 with
     Liberty (revision 0.1.3), which sign-off reads. With the kit          slower in setup and hold, and the final report and sign-off read both revisions: every figure positive, worst
     folder's revision 0.1.4 the hand-off check gave -0.323 ns             0.1.3. Runs 27 and B15 close at both; revision A keeps only      +0.0149 ns (A) and +0.0441 ns (B) setup and
     (A) and -0.426 ns (B) of func setup at the slow corner and            +0.015 ns of setup with 0.1.4.                                   +0.0897 ns and +0.0611 ns hold with 0.1.4;
     hold misses at the fast corner, so a chip team with the                                                                                SIGNOFF PASS on both with 0.1.3.
     kit's current Liberty would see a block that is not closed.
==== ============================================================ ======== ================================================================ ============================================

Fault found in revision B beyond 2 kHz
--------------------------------------

A reading of revision B on layout run B15 against its Doppler-rate profile
found the case below. Layout run B20 carries its fix.

==== ============================================================ ======== ================================================================ ============================================
Case Failing case                                                 Severity Fix or status                                                    Test or run
==== ============================================================ ======== ================================================================ ============================================
F4   A chain that slipped while revision B followed a residual    high     Fixed in the specification, the model and revision B's RTL. A    Case phase_step_b (+test=phase_step_b, and
     carrier beyond about 2 kHz stayed wrong for as long as the            block that counts as noise by the distance of its decided        in revision B's +test=false_lock): 90 label
     residual stayed there, because it started each pass with no           points restarts its chain with no frequency, as before. Any      errors from block 264, against 7098 on the
     frequency, 33 degrees behind the carrier at 8 kHz. After a            other slip keeps a frequency: the one that the chain started     RTL before the fix, which failed the run.
     40-degree phase step at 8 kHz, 7098 of the 9216 labels from           with, or its final one with the false lock's pull taken out,     Reference-model draws (Run records, Phase
     48 blocks after the step were wrong, as were 95 of the 96             whichever is nearer to the previous chain's final frequency      step at a residual carrier beyond 2 kHz).
     blocks from block 240.                                                (Sequence estimator specification, Revision B, Start of a
                                                                           block). After some steps a chain loses one block more, seldom
                                                                           two (Sequence estimator specification, False lock); the case's
                                                                           allowance admits the one block of its draw.
==== ============================================================ ======== ================================================================ ============================================

Fault found in revision B at start-up
-------------------------------------

A reading of revision B on layout run B20 against the integration notes'
start-up window found the case below. Layout runs B22 and B23 carry its fix.

==== ============================================================ ======== ================================================================ ============================================
Case Failing case                                                 Severity Fix or status                                                    Test or run
==== ============================================================ ======== ================================================================ ============================================
F5   Revision B did not start up under revision A's conditions. A high     Fixed in the specification, the model and revision B's RTL. A    Case startup_b (+test=startup_b, and in
     block that starts cold (the fixed start after a core reset,           block whose chain's previous block started cold starts with no   revision B's +test=frequency_cases): 0 label
     or a restart after noise) ends with a frequency that holds            frequency from that block's phase, as in revision A, whatever    errors from block 24, against 94 on the RTL
     the pull of its start offset, and the next block of its               its slip; its own start is not cold, and its final frequency     before the fix, which failed the run.
     chain advanced its start by that frequency. With the carrier          passes on (Sequence estimator specification, Revision B, Start   tests/startup_draws.py: no lost block in the
     5 degrees from INITIAL_PHASE and a residual of -1140 Hz,              of a block).                                                     same 800 starts (Run records, Start-up of
     block 24 started 13.6 degrees ahead of the carrier, locked                                                                             revision B).
     falsely and lost 94 of its 128 labels; over the documented
     window 32 of 400 starts within 1.5 kHz and 49 of 400 within
     2 kHz lost blocks among blocks 24 to 59, where revision A
     lost none.
==== ============================================================ ======== ================================================================ ============================================

Fault found in revision B's sign-off on run B22
-----------------------------------------------

Revision B's whole sign-off on layout run B22 found the case below. Layout
run B23 carries its fix.

==== ============================================================ ======== ================================================================ ============================================
Case Failing case                                                 Severity Fix or status                                                    Test or run
==== ============================================================ ======== ================================================================ ============================================
F6   Sign-off's electrical check failed on run B22: one buffer of high     Fixed in the flow. After its repair rounds the ECO stage reads   Run B23: headroom +0.100 after one upsizing
     the ECO stage's limit repair drove 682.5 fF against 600 fF,           every pin's slew and capacitance on the extracted wires, gives   round; sign-off's electrical check 19 of 19
     and its load and another buffer's saw slews of 3.07 and               the driver of each net within a tenth of a limit the next        and revision B's whole sign-off (Run
     2.69 ns against 2.507 ns. The repair plans buffers on                 stronger cell of its kind, legalizes it with every other cell    records, Limits on the routed wires). With
     straight wires, the router took two nets from the                     locked and routes only its nets again, for up to four rounds,    the upsizing rounds bound to none the stage
     distributor to engine 0 round the SRAM rows of engines 1              and stops with an error while any limit is still broken.         stops with FLW-946 on run B22's database.
     and 2 in five times their span, and the stage wrote its
     database with the limits broken.
==== ============================================================ ======== ================================================================ ============================================

Fault found in revision B after a loss of signal
------------------------------------------------

Draws of revision B's return from a loss of signal in the reference model
found the case below. Layout run B24 carries its fix.

==== ============================================================ ======== ================================================================ ============================================
Case Failing case                                                 Severity Fix or status                                                    Test or run
==== ============================================================ ======== ================================================================ ============================================
F7   After a loss of signal revision B now and then lost one more high     Fixed in the specification, the model and revision B's RTL. A    Case noise_pass_b (+test=noise_pass_b, and
     block of one chain after the 48-block bound. A block of               block whose block m counts as noise starts with no frequency,    in revision B's +test=false_lock): 0 label
     noise alone that the false-lock test passed (S = 0) handed            whatever S(m), and its start is cold, so the chain's next block  errors from block 108, against 94 on the RTL
     its wandered final frequency on. With a residual of -449 Hz,          starts with none as well (Sequence estimator specification,      before the fix, which failed the run.
     block 71 took block 47's and started 43 degrees off the               Revision B, Start of a block). The trust flag U, which only      tests/loss_draws.py window: no draw of 1200
     carrier, block 95 decoded, and block 119, after the bound,            deferred the restart to the chain's next slip, is gone.          loses a block after the bound, against 12
     lost 94 of its 128 labels. Over 1200 draws with the residual                                                                           before (Run records, Noise that passes the
     within 1.5 kHz, 12 lost a block after the bound, where                                                                                 false-lock test).
     revision A lost none.
==== ============================================================ ======== ================================================================ ============================================
