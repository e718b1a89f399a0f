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
