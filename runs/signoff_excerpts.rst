Sign-off excerpts
=================

These lines come from ``signoff run signoff/rsse.toml --only ...`` on layout
run 13, whose netlist is the synthesis of this commit's RTL. Each block names
the checks that were run. Checks not named here were not run on this layout.

Function (``--only lock,design,bench,mutants``)
-----------------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 22 s
   PASS  mutants      2 of 2 items passed, 347 s
   figures: bench_symbols_per_kcycle=2000 bench_symbols_per_kcycle_after_stall=2000 bench_startup_label_errors=4

Before the last constraint change (``--only placement,macros,grid,routing,slack``)
------------------------------------------------------------------------------------

.. code-block:: text

   PASS  placement    3 of 3 items passed, 68 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  macros       11 of 11 items passed, 618 s
   FAIL  slack        36 of 39 items passed, 651 s
           fail hold/shift/slow_1p08V_125C: -0.36877 ns (at least 0), u_ring.copy_fields[26]$_DFFE_PP_/Q to u_field_copy.fields[26]$_DFFE_PP_/D; 119 of 38058 endpoints miss, by 32.11 ns in all
   PASS  routing      6 of 6 items passed, 1571 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   figures: die_area_um2=7.8589e+06 core_area_um2=7.7613e+06 cell_area_um2=3.5237e+06 wire_length_um=1.1047e+07 period_ns=8 setup_slack_ns=0.22233 hold_slack_ns=-0.36877

The shift mode timed the ring's held fields into the core's field copy as a
hold path between two trees that are not balanced against each other. With
``scan_en`` at 1 those data pins carry no value, so shift mode now drops their
hold checks (``constraints/shift.sdc``, field copy between the clocks).

After it (``--only slack,sdc,exceptions,constrained``)
------------------------------------------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 668 s
   PASS  constrained  19 of 19 items passed, 1074 s
   PASS  exceptions   3 of 3 items passed, 1074 s
   PASS  sdc          21 of 21 items passed, 1074 s
   figures: period_ns=8 setup_slack_ns=0.22233 hold_slack_ns=0.063054 timed_endpoints=79368 exceptions=21 excepted_endpoints=3565 max_delays_ns=98

Further checks (``--only structure,crossings,clocks,electrical,corners,parasitics``)
------------------------------------------------------------------------------------

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 91 s
           fail latch: 6 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_2, scan_lockup_3, scan_lockup_4, scan_lockup_5 and 1 more
   FAIL  crossings    1 of 2 items passed, 146 s
           fail unlisted/func: 127 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_reset_sync.u_sync.q (ring_clk), ...
   FAIL  electrical   16 of 19 items passed, 715 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew231282/X 331.6 fF (at most 300)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   FAIL  parasitics   0 of 3 items passed, 720 s
           fail slow_1p08V_125C: 16 of 269305 loaded nets have no or partial parasitics (unrouted or open?): scan_out[0], scan_out[1], ...
   PASS  corners      12 of 12 items passed, 722 s
   PASS  clocks       16 of 16 items passed, 1077 s

The lockup latches were then allowed, and the crossings given their schemes
(``signoff/rsse.toml``), after which ``--only structure,crossings`` gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 81 s
   PASS  crossings    5 of 5 items passed, 134 s

Not run on this layout: gatesim, coverage, size, equiv, rtl, antenna, power,
ir, drc, lvs, goals, faults and record.
