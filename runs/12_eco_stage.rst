Runs 14 to 17: port buffers, limit margins and the ECO stage
============================================================

Cause
-----

The sign-off checks on run 13 found three faults that the flow's own reports
did not show (see *Sign-off excerpts*):

- ``scan_in[0]`` met logic with no port buffer. The stitching connects the
  chains' first flops to the scan inputs after the flow has buffered the
  ports, so those inputs had none.
- One repair buffer drove 331.6 fF against the Liberty limit of 300 fF at the
  slow corner: the flow's repair works to the limit itself, and the sign-off's
  extraction reads more capacitance than the flow's estimate.
- 16 nets had no or partial parasitics, all at the scan ports. Their buffers
  were named after the port, with brackets (``scan_out[0]_scan_buffer``), which
  the SPEF escapes and timing then fails to find.

Fixes
-----

- The stitching now buffers every ``scan_in`` and ``scan_out`` port, names its
  objects without brackets, and marks the input buffers so that repair keeps
  them (run 14 left four of them removed by repair; run 15 keeps all eight).
- ``CAP_MARGIN`` and ``SLEW_MARGIN`` are 20%, so repair leaves a fifth of each
  limit for the difference between the flow's wires and the sign-off's.
- ``flow/eco.tcl`` adds a scripted ECO stage on the routed database. It
  extracts the routed wires, repairs setup with a 0.15 ns margin and hold with
  0.03 ns, legalizes, frees and routes again every net of a new, resized or
  moved cell, refills the rows and writes the database that finishing reads.
  It reports the timing before and after on extracted wires.

Results
-------

Slack is at the slow corner (setup) and the fast corner (hold) in ns, from the
flow's timing on extracted wires. "Final" is the flow's report on the finished
database. Run 16 repeated run 15 on a new machine from the same committed
inputs, with the thread count pinned, and gave the same figures; its
global routing ended with an overflow of 1298 tracks on 1050 edges, which
detailed routing cleared.

=============================== ========== ========== ========== ==========
Figure                          Run 14     Run 15     Run 16     Run 17
=============================== ========== ========== ========== ==========
Routed setup, before the ECO    -0.141     +0.208     +0.208     +0.208
Routed setup, after the ECO     +0.054     +0.208     +0.208     +0.208
Routed hold, after the ECO      +0.082     +0.077     +0.077     +0.077
Final setup                     +0.008     +0.186     +0.186     +0.192
Final hold                      +0.082     +0.078     +0.078     +0.078
Router DRC after the ECO        0          0          0          0
Scan input buffers kept         4 of 8     8 of 8     8 of 8     8 of 8
Utilization                     71.6%      71.58%     71.58%     71.58%
Sign-off setup / hold           +0.0008 /  not run    met, 39 of +0.401 /
                                +0.095                39 items   +0.076
Sign-off electrical             port       not run    4 items    pass
                                buffers               fail
=============================== ========== ========== ========== ==========

In run 15 the flow's repair after the tree already met setup, so the ECO
added only hold buffers (128) and changed no setup path. The sign-off's
timing on run 14 (``--only slack,electrical,parasitics``) gave +0.0008 ns of
setup and +0.095 ns of hold, passed capacitance and parasitics, and failed
only the port buffers, which run 15 fixed. That is why the ECO aims 0.15 ns
above zero: sign-off's extraction read run 14 about 0.05 ns worse than the
flow.

Run 17: limits on the extracted wires
-------------------------------------

The whole sign-off on run 16 failed its electrical check at the slow corner,
in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst g_engine[3].u_engine.u_traceback.symbol_data[23]$_DFF_P_/D 2.649 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew201789/X 328.6 fF (at most 300), fanout144782/X 308.3 fF (at most 300)

Both buffers are ``sg13g2_buf_1`` cells that repair placed on the nets from
the distributor into the engine strips. The flow's repair saw those nets
within its 20% margin on estimated wires, but the routed wires are longer,
and the sign-off also derates the nominal extraction by 1.12 at the slow
corner. The ECO stage now runs the slew and capacitance repair again on the
extracted wires, with the same margins, before it repairs timing. On run 17
that resized 13 cells for 13 capacitance violations and routed 260 nets
again. The sign-off's ``--only electrical,slack`` on run 17 then passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 953 s
   PASS  slack        39 of 39 items passed, 954 s
   figures: period_ns=8 setup_slack_ns=0.40051 hold_slack_ns=0.076256

The whole run on run 16 was stopped by the machine running out of memory in
its DRC and LVS phase, so its other figures are not kept. The whole run on
run 17 is in *Sign-off excerpts*.
