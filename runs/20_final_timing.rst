Final timing against sign-off
=============================

Release 1.0's flow read its final setup up to 0.24 ns below sign-off's, by a
margin that changed from run to run (run 23: -0.025 ns against +0.184 ns;
B10: +0.040 against +0.036; B11: -0.258 against -0.059). The hand-off's
parasitics and timing models came from that same final report, so a chip
team timing the block from the hand-off would have seen a setup miss on a
block that sign-off passed. This record finds the cause on run 23's routed
design and fixes the final report, the parasitics, the views and the
hand-off constraints. The layouts stay those of runs 23 and B10: the final
DEFs of this build have the release's MD5 (``a94e2c9b1f4be267232881b9be679f3d``
and ``48fcefb041f99a42e50585675830bb82``).

Method
------

Sign-off's timing check was run alone on each layout, in its own output
folder, so that its timing scripts, command lines, logs and facts could be
read:

.. code-block:: text

   signoff run signoff/rsse.toml --only slack -j 4 --out OUT_A        (revision A, run 23)
   PASS  slack        39 of 39 items passed, 611 s
   figures: period_ns=8 setup_slack_ns=0.18428 hold_slack_ns=0.096887

   signoff run signoff/rsse.toml --only slack -j 2 --out OUT_B        (revision B's copy, run B10)
   PASS  slack        39 of 39 items passed, 838 s
   figures: period_ns=8 setup_slack_ns=0.036179 hold_slack_ns=0.091569

Both equal the release run's figures. Sign-off exports the final DEF to a
database, extracts it once in OpenROAD with the kit's OpenRCX rules
(``define_process_corner -ext_model_index 0``, ``extract_parasitics``, with
the technology LEF's cut resistances), writes one SPEF per corner with
``*C_UNIT`` of 1.12, 1 and 0.88 pF, and times each mode and corner in a
session of its own. Each session reads the corner's cell Liberty from the
flow platform (``$FLOW_HOME/platforms/ihp-sg13g2/lib``) and the SRAMs' from
the kit, reads the SPEF, sources the committed SDC after setting
``clock_tree_built``, propagates the clocks, and reads the SPEF again.

The flow's final report did three things differently. It ran in the
router's own session on the filled database, with the router's own
extraction. It read the cell Liberty from the kit's own folder
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``), as every stage of the
layout does. And it read the SDC that the flow had written at the fill stage,
which leaves ``scan_en`` free and fixes the port budgets' reference pin from
the flow's own session, with both corners loaded.

``make compare-final-timing`` (``scripts/compare_final_timing.py``, with
``scripts/timing_paths.tcl`` for each session) takes the router's ten worst
setup endpoints at the slow corner and ten worst hold endpoints at the fast
corner in each mode, and times the router's worst path to each of them with
one input changed at a time, up to sign-off's. In shift the router's report
read no constraints at all, so its column there uses the committed shift SDC
with the router's other inputs. The last column is sign-off's own slack at
the endpoint (from its ``sta.tsv``), whose worst path may start elsewhere.
The fragments below are generated; revision A's is the one that the issue
asked for, on run 23.

Cause
-----

- **Constraints: no part.** The columns ``router`` and ``sdc`` agree within
  0.001 ns: freeing ``scan_en`` and the flow's written SDC change no
  slack among these endpoints. Derates (5% early and late on cells and nets)
  and clock uncertainty are the same in both.
- **Cell Liberty: most of it.** The kit's own folder holds revision 0.1.4 of
  the cells' Liberty; the platform copy that sign-off reads is revision
  0.1.3. Revision 0.1.4 adds pin capacitance ranges and changes table entries
  in the last digits. On the ten worst func setup endpoints of run 23 it
  costs 0.24 to 0.32 ns, and 0.012 to 0.016 ns of hold at the fast corner.
- **Extraction: the rest.** With the same rules file, DEF and cut
  resistances, the router's extractor gives 3 to 6% more capacitance on the
  nets of the worst path and less wire resistance than the OpenROAD extractor
  that sign-off runs. It costs 0.07 to 0.14 ns on the same endpoints (the
  columns ``liberty`` and ``final``). The stage table of revision A sets the
  router's timing beside the final one, so it shows both differences: every
  cell delay is larger in the router's timing and every wire delay smaller.
  Between the two, the launch and capture clocks of the worst hold paths
  arrive 0.12 to 0.15 ns later at the fast corner, which cancels in the slack
  to within 0.04 ns.
- **Pessimism removal and margins** move with the clock arrivals and the
  Liberty; they account for no separate part.
- The run-to-run spread came from where each layout's worst paths lie: the
  Liberty and extraction differences scale with a path's cell count and
  wiring, so a layout whose worst path is an SRAM read (B10) read close to
  sign-off, and one whose worst path is a long trellis cone (run 23, B11) read
  0.2 to 0.3 ns low.

The ``final`` column, sign-off's Liberty and sign-off's extraction in the
router's timer, lies within 0.001 ns of sign-off's slack wherever the worst
path is the same one.

.. include:: 20_compare_a.inc

.. include:: 20_compare_b.inc

Fix
---

- ``make parasitics`` extracts the final DEF with ``flow/extract.tcl`` in
  OpenROAD, as sign-off does, and writes ``rsse_slow.spef``,
  ``rsse_typ.spef`` and ``rsse_fast.spef`` beside the final DEF with
  sign-off's capacitance scaling and an empty date. Run 23's slow file equals
  sign-off's line for line but for the date, and a second extraction gave
  the same SHA-256 (``0c92cda7b6b6...`` for the slow file).
- ``make final-timing`` runs ``flow/final_timing.tcl`` once for each mode and
  corner, as sign-off does, with sign-off's Liberty, and writes
  ``final_timing/summary.txt`` and each session's ten worst paths in the
  layout's reports folder. It replaces the hook in the flow's final report;
  that report's own figures (``6_report.log``) are no longer read.
- The views (timing models) are written from the same Liberty and corner
  files, one session a corner, and the hand-off takes the three corner SPEF
  files and, from the final timing sessions, each mode's constraints per
  corner (Hand-off constraints below).
- The timing ECO stage still times with the router's extraction and the kit's
  revision 0.1.4 Liberty, so it repairs against a view that reads 0.3 to
  0.4 ns of setup below sign-off's. Moving it changes the layout, so it is
  recorded here and left to the next layout release.

The final report of this build against sign-off's figures, read from
``final_timing/summary.txt`` and sign-off's ``report.json`` of the two runs
above:

==== ===== ====== ===== ======== ======== =======
Rev. Mode  Corner Check Sign-off Final    Diff.
==== ===== ====== ===== ======== ======== =======
A    func  slow   setup +0.1843  +0.1841  -0.0002
A    func  slow   hold  +0.3211  +0.3204  -0.0007
A    func  typ    setup +1.9953  +1.9954  +0.0001
A    func  typ    hold  +0.2093  +0.2092  -0.0001
A    func  fast   setup +2.7706  +2.7707  +0.0001
A    func  fast   hold  +0.0969  +0.0971  +0.0002
A    shift slow   setup +14.3832 +14.3807 -0.0025
A    shift slow   hold  +0.3211  +0.3204  -0.0007
A    shift typ    setup +17.7669 +17.7675 +0.0006
A    shift typ    hold  +0.2093  +0.2091  -0.0002
A    shift fast   setup +18.4371 +18.4365 -0.0006
A    shift fast   hold  +0.0969  +0.0971  +0.0002
B    func  slow   setup +0.0362  +0.0363  +0.0001
B    func  slow   hold  +0.2609  +0.2614  +0.0005
B    func  typ    setup +1.7692  +1.7692  +0.0000
B    func  typ    hold  +0.1677  +0.1680  +0.0003
B    func  fast   setup +2.6178  +2.6179  +0.0001
B    func  fast   hold  +0.0916  +0.0915  -0.0001
B    shift slow   setup +13.1375 +13.1350 -0.0025
B    shift slow   hold  +0.2610  +0.2615  +0.0005
B    shift typ    setup +17.3898 +17.3880 -0.0018
B    shift typ    hold  +0.1677  +0.1680  +0.0003
B    shift fast   setup +18.5468 +18.5469 +0.0001
B    shift fast   hold  +0.0916  +0.0915  -0.0001
==== ===== ====== ===== ======== ======== =======

Every figure lies within 0.003 ns of sign-off's, against the 0.03 ns asked.
The remaining difference is the router's timer against OpenROAD's on the
same inputs, and the register that each picks as the port budgets'
reference pin where two lie equally near the mean arrival.

The timing models were not compared with sign-off arc by arc: they are
written from the inputs above, and no check reads their figures against a
flat timing of the block.

Hand-off constraints
--------------------

The committed constraints source sign-off's SDC helper by its absolute path,
so the hand-off copies stopped a chip team's timing tool at that line. Each
final timing session now writes ``rsse_MODE_CORNER.sdc``: the committed file
with the helper's line dropped, the two ``at_mean_arrival`` results written
as ``[list -clock clk -reference_pin [get_pins {...}]]``, and the
``clock_tree_built`` test replaced by ``set_propagated_clock [all_clocks]``.
The session stops if any word of the helper, an environment variable or an
absolute path is left. The reference pin differs by corner (sign-off's own
sessions chose, for ``clk`` in func, a different register at each of the
three corners), so each mode comes as three files.

``make handoff`` now searches every file that a tool reads for a path
outside the folder. On a bad copy, with the committed ``constraints/func.sdc``
in place of ``rsse_func_slow.sdc`` in a scratch views folder, it failed and
kept nothing:

.. code-block:: text

   handoff: revision A: 2 references outside the folder, first ones:
     rsse_func_slow.sdc:34: /opt/signoff/sdc.tcl
     rsse_func_slow.sdc:34: source
   handoff: revision A: FAIL, staging folder removed

The hand-off folders read as a chip team would
----------------------------------------------

``make handoff-sta`` (``scripts/handoff_sta.py``) runs a plain ``sta``
session for each revision, mode, and the slow and fast corners: the corner's
cell and SRAM Liberty, the folder's ``rsse.v`` linked as ``rsse``, the
corner's constraints and then its parasitics, and no project file.
``check_setup -verbose`` printed nothing in all 32 sessions. It runs each
case twice, with the cell Liberty that sign-off reads and with the kit's own
revision 0.1.4:

.. include:: 20_handoff_sta.inc

With sign-off's Liberty the hand-off reads sign-off's figures within
0.0014 ns. The check fails when it should: given revision A's folder against
revision B's sign-off figures, it ended with exit 1 and
``Hand-off figures more than 0.03 ns from sign-off's: 6.`` (revision A's
func setup at the slow corner, +0.1843 ns, against +0.0362 ns). With the kit folder's revision 0.1.4 every figure is lower, by up
to 0.116 ns of func setup and 0.30 ns of shift setup (whose slack is over
12 ns), 0.06 ns of slow-corner hold and 0.021 ns of fast-corner hold;
revision B's func setup at the slow corner falls to +0.001 ns. That is the
Liberty difference above, not a fault of the hand-off, and the integration
notes state it. The warnings name the antenna diodes, which the netlist
leaves out as sign-off's does while the parasitics keep their pins.
