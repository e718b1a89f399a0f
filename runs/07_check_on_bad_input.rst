The floorplan check on a damaged layout
=======================================

To see the check fail, run 4's placed DEF was copied with two faults: merge
buffer MB0 turned to R90, as the first plan drew it, and ``out_valid`` moved
from the notch to the south edge. The check was run with the settings of that
run and exited with 1::

    FAIL macro: u_merge.u_bank0.u_mem R90 at (2532.48, 7.56), pins east:
    orientation R90, pins on the east edge, where no Metal5 strap meets the
    supply stripes
    FAIL macro: u_merge.u_bank1.u_mem R0 at (2532.48, 718.20), pins south:
    pin edge within 40 um of u_merge.u_bank0.u_mem
    FAIL pin_sides: west 36 notch 41 south 43 ; out_valid on south (wanted
    notch, routing level 2)
    check_floorplan: 3 item(s) failed

The turned macro also covered MB1's keep-out, which the check found as a
second fault. The first version of the check could not name a pin edge on the
east or west side and called it "more than one edge". It now names each side.
The same check on the undamaged DEF passed every item.

The other checks on bad inputs
------------------------------

Each of the project's other checks was run once on a damaged copy of run
17's results, in a scratch folder outside the checkout, and failed with a
non-zero exit. The same checks on the undamaged results pass.

=================== ================================================ ===================================================
Check               Damage                                           What it printed
=================== ================================================ ===================================================
``make scan-shift`` ``scan_in[0]`` and ``scan_in[1]`` swapped at     ``scan: chain 0 carries the pattern of scan_in[1]
                    their port buffers in the routed netlist         after 2319 clocks, expected scan_in[0] after
                                                                     2319`` and ``SCAN FAIL: 2 of 8 chains``
``make check-pins`` ``in_i0[0]`` moved 5.2 um along the west edge    the differing line of the pin order, exit 2
                    in a copy of the views' pin order
``make xcheck``     the reset of ``out_valid`` deleted in a copy     ``XCHECK FAIL 873 unknown values on the control
                    of the merge's output stage                      outputs``
=================== ================================================ ===================================================

Both equivalence checks failed on a netlist with one gate changed, the
synthesized one on run 17's and the routed one on run 13's (*Tools*,
Equivalence).
