Repairs to the floorplan and four-state checks
==============================================

Two of the project's own checks guarded less than the README says. The
floorplan check gave one exit status for all its items, and
``signoff/pending`` listed the whole check as ``floorplan`` for its
utilization miss, so CI and ``make signoff`` counted any failed item as that
listed miss. The four-state check sent 600 cycles of traffic, but the first
output pair leaves 1417 to 1419 cycles after the first input pair, so
``out_valid`` was only ever seen at its reset value.

Floorplan check
---------------

The check now ends with status 3 and the line ``check_floorplan: utilization
failed, every other item passed`` when utilization is its only failed item.
It ends with 1 when any other item failed, and with 1 after a ``stopped``
line when an input cannot be used. CI and ``make signoff`` pass the floorplan
step on a full pass or on that line only, and judge utilization as a step of
its own, ``utilization``, from its line in the check's log. The miss is
listed under ``utilization`` with the same figures, and ``floorplan`` is no
longer listed.

The placed DEF of revision A was placed from commit ``66911c3`` in a scratch
checkout. It is not a numbered layout run, and its utilization reads 71.11%,
as run 26's does. Copies of it were damaged in one
item each: merge buffer 0 turned from MX to R90, and ``out_valid`` moved from
the notch to the south edge. Each copy was checked by ``make
check-floorplan`` in a scratch tree with the checkout's Makefile, flow
settings and scripts, with make told not to remake the DEFs (``-o``). Each
result was judged by the lines of ``scripts/ci.sh`` and ``scripts/signoff.sh``
that define their steps, their floorplan and utilization steps and their
summary, taken from the scripts unchanged, for revision A only. On the turned
buffer the check printed::

    FAIL utilization: 71.11% (251096 cells, 3.3434 mm2 over 4.7017 mm2 = L core 6.9160 less SRAMs 2.2144), target 57.4% +- 1.5
    FAIL macro: u_merge.g_bank\[0\].u_buffer.u_macro R90 at (2562.72, 7.56), pins east: orientation R90, pins on the east edge, where no Metal5 strap meets the supply stripes
    check_floorplan: 2 item(s) failed, 1 of them other than utilization

and on the moved pin ``FAIL pin_sides: west 36 notch 41 south 43 ; out_valid
on south (wanted notch, routing level 2)``. The undamaged copy ended with
``check_floorplan: utilization failed, every other item passed`` and status 3.

============= ======= ============================================ =======================================================
Copy          Scripts CI                                           ``make signoff``
============= ======= ============================================ =======================================================
undamaged     before  floorplan listed, exit 0                     check-floorplan FAIL (listed), 0 not listed
undamaged     after   floorplan passed, utilization listed, exit 0 check-floorplan PASS, utilization listed, 0 not listed
buffer at R90 before  floorplan listed, exit 0                     check-floorplan FAIL (listed), 0 not listed
buffer at R90 after   floorplan failed, exit 1                     check-floorplan FAIL, 1 not listed
pin moved     after   floorplan failed, exit 1                     check-floorplan FAIL, 1 not listed
no placed DEF after   floorplan failed, exit 1                     check-floorplan FAIL, 1 not listed
truncated DEF after   floorplan failed, exit 1                     check-floorplan FAIL, 1 not listed
============= ======= ============================================ =======================================================

In every case after the change, utilization was listed under its own key.
Without a placed DEF the check printed ``FAIL inputs: build/layout/placed.def
cannot be read`` and ``check_floorplan: stopped, 1 item(s) failed``. On a DEF
cut off after 250,000 lines the DEF reader stopped with ``[ERROR ODB-0421] DEF
parser returns an error!``, so the check printed no outcome line and the
step failed.

Both whole scripts were also run in their dry-run mode in the scratch tree.
CI, with acquisition and utilization failing as stand-ins, reported
``floorplan passed``, ``utilization listed`` and ``15 passed, 0 failed``.
With floorplan failing as well it reported ``failed steps: floorplan`` and
``14 passed, 1 failed``. ``make signoff`` reported ``rsse-a utilization``
and ``rsse-b utilization`` as listed in ``signoff/pending`` under
``utilization``.

The pin copy and the two broken inputs were not run with the old scripts.
No placed DEF of revision B was built, so its check ran only as a dry-run
stand-in. Damage to the scan chains, the channel or the routing layers was not
tried. Those items reach the same outcome lines. No whole CI or ``make
signoff`` was run.

Four-state check
----------------

The locked testbench now sends 3000 cycles of traffic after ``in_ready``
rises, counts the cycles with ``out_valid`` high, and fails with
``out_valid never rose`` when there are none. It was run in a scratch
checkout of commit ``66911c3`` with ``make xcheck``, and for revision B with
``make revb-source`` and then ``make xcheck`` in its copy. The 600-cycle case
is a copy of the locked file outside the checkout with only
``TRAFFIC_CYCLES`` changed, given to the same target in ``XCHECK_FILES``.

======================= ======== ====================== ============== ===========
Testbench               Revision Cycles checked         out_valid high Result
======================= ======== ====================== ============== ===========
committed, 600 cycles   A        873 clk, 140 ring_clk  not counted    XCHECK PASS
locked, with 600 cycles A        873 clk, 140 ring_clk  0              XCHECK FAIL
locked, with 600 cycles B        873 clk, 140 ring_clk  0              XCHECK FAIL
locked, 3000 cycles     A        3273 clk, 524 ring_clk 1294           XCHECK PASS
locked, 3000 cycles     B        3273 clk, 524 ring_clk 1294           XCHECK PASS
======================= ======== ====================== ============== ===========

With 600 cycles both revisions printed::

    rsse_xcheck_tb: [896] 873 clk and 140 ring_clk cycles checked, out_valid high in 0
    XCHECK FAIL out_valid never rose, so the output side went unchecked

and with 3000::

    rsse_xcheck_tb: [3296] 3273 clk and 524 ring_clk cycles checked, out_valid high in 1294
    XCHECK PASS

The runs used the RTL of commit ``66911c3``, which this change does not touch.
