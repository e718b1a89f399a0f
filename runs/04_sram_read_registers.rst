Run 6: SRAM read registers at their pins
========================================

After placement of the trial synthesis (run T1) the worst paths all ran from
an SRAM's DOUT into its read register, with six inverters of wire between
them. The register had followed its loads into the band. The worst one, into
``g_engine[1].u_engine.u_even_buffer.b_read_data[2]``, arrived at 7.43 ns
after a read of 6.74 ns and missed by 0.03 ns.

A read takes 6.6 to 6.9 ns at the slow corner, so the register must stand at
the pin. The floorplan script now fixes every register that a DOUT pin drives
alone two rows in front of that pin, global placement gathers the register's
loads round it, and the hook after global placement releases it for
legalization (``flow/post_global_place.tcl``)::

    floorplan: 768 SRAM read registers fixed at their pins
    post global placement: 768 SRAM read registers released

The trial synthesis has 464 such registers.

=============================== ========== ========== ========== ==========
WNS after placement (ns)        Run 5      Run 6      T1         T2
=============================== ========== ========== ========== ==========
Read registers fixed at pins    no         yes        no         yes
WNS                             +0.046     +0.502     -0.032     +0.202
=============================== ========== ========== ========== ==========

Registers behind a DOUT pin with more than one load are not moved. None of
them is on a critical path of the trial synthesis.
