Slew miss on a detoured net: the ECO at sign-off's corner scaling
===================================================================

The whole sign-off of revision B on run B6 failed its electrical check at the
slow corner in both modes:

.. code-block:: text

   fail max_slew load_slew152855/A: 2.697 ns against 2.507 ns

The pin ends net219838, which runs from a repair buffer at (1130.9, 1640.5) um
to one at (1267.2, 903.4) um. The router took it about 3.4 mm west round the
middle SRAM rows. The flow's ECO stage had repaired slew on its own
extraction and reported no miss afterwards.

Cause
-----

Sign-off extracts once and times the slow corner with every capacitance
scaled by 1.12 and the fast corner by 0.88 (the capacitance unit of its
corner SPEF files). The flow read its extraction at nominal capacitance at
both corners, so a net within 7% over its limit at sign-off could pass in the
flow, whatever the repair margin, once the router had lengthened it after
the repair.

Fix
---

``flow/eco.tcl`` writes the extraction and reads it back per corner with the
capacitance unit scaled as sign-off scales it, and ``flow/final_timing.tcl``
does the same for the final report. After routing the changed nets, the ECO
repairs slew and capacitance again on the new extraction, for up to three
rounds, while any net keeps less than a tenth of a limit. The macros were not
moved and no routing gap was opened through the middle rows: a detoured net
is buffered where it was routed.

Runs
----

Run B7 is B6's routed database taken through the new ECO stage and
finishing, with nothing before the ECO changed.

==================================== ============ ============
Figure                               B6           B7
==================================== ============ ============
ECO start, setup (flow)              +0.089       -0.114
ECO end, setup (flow)                +0.153       0.000
Final, setup / hold (flow)           +0.115 / +0.092  -0.052 / +0.078
Final slew and capacitance misses    not read     0 and 0
Sign-off electrical                  17 of 19     19 of 19
Sign-off setup / hold                +0.172 / +0.082  +0.185 / +0.091
==================================== ============ ============

B7's sign-off figures come from ``signoff run signoff/rsse.toml --only
slack,electrical`` in revision B's copy; the other checks were not run on it.

In a later trial of revision B (run B10 before its last ECO), the loop then
stopped at the first round with no miss, and the final report, after the
metal fill, showed one net over its limit:

.. code-block:: text

   max_cap265339/X                         0.60    0.62   -0.02 (VIOLATED)

The fill adds capacitance after the ECO, so the loop now repairs while any
net keeps less than a tenth of a limit. In the release runs the second round
took the least headroom from 0.019 (B10) and 0.091 (run 23) to over 0.7, and
both final reports show no slew or capacitance miss.

The flow's final setup reads up to 0.24 ns below sign-off's in these runs.
The cause of that difference was not found, and the flow's figure is not
used for sign-off. (It was found later: the kit folder's cell Liberty and the
router's extraction; see *Run records*, Final timing against sign-off.)
