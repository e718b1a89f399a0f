Integration notes
=================

The block is one flat hard macro, ``rsse``, with two clocks, 18 SRAMs inside
and its supply pins on TopMetal1. This page lists what the chip must provide
and what it receives. The function and the ports are given in
*Sequence estimator specification* and *Interface*, and the outline in
*Floorplan*.

Hand-off views
--------------

``make views`` writes the views into ``build/layout/views/``:

==================== ==================================================================
File                 Contents
==================== ==================================================================
``rsse.lef``         abstract, with the L as its OVERLAP outline, signal pins on Metal2 and Metal3, supply pins on TopMetal1
``rsse_slow.lib``    timing model at slow, 1.08 V, 125 C
``rsse_typ.lib``     timing model at typical, 1.20 V, 25 C
``rsse_fast.lib``    timing model at fast, 1.32 V, -40 C (SRAMs at their -55 C view)
``rsse.v``           routed netlist
``rsse.spef``        extracted parasitics
``rsse.sdc``         the functional constraints as the flow last read them
==================== ==================================================================

``make gds`` writes ``build/layout/final/rsse.gds``. The pin order is set by
``flow/pins.tcl`` and frozen in ``flow/pin_order.txt``, which
``scripts/pin_order.py`` wrote from revision A's final DEF at RTL freeze.
Each line of that file after its two comment lines is one pin:

============ ==================================================================
Column       Meaning
============ ==================================================================
``edge``     the outline edge that holds the pin: ``west``, ``south``,
             ``east``, ``north``, or the notch's ``notch_west`` and
             ``notch_south``; revision A's 120 pins use ``west`` (36),
             ``south`` (42), ``notch_west`` (21) and ``notch_south`` (21)
``index``    the pin's place along that edge, from 0, counted from the edge's
             lower or left end
``pin``      the port name, with its bit in brackets
``layer``    the pin's metal layer
``x_um``     the pin shape's centre, in um from the block's lower left corner
``y_um``
============ ==================================================================

``make check-pins`` writes the same list from a new layout into the views
folder and compares it with the frozen file line by line, so a layout that
moves, renames or re-layers a pin fails. Revision B's layout keeps this order.

Placement in the chip
---------------------

The bounding box is 3258.72 x 2411.64 um. The notch at the northeast corner,
696.00 x 1239.84 um, is free for the demapper: no cell, wire or pin of the
block lies in it. Signal pins on the west edge and the notch's west edge are on Metal3,
those on the south edge and the notch's south edge on Metal2.

TopMetal2 belongs to the chip. The block's TopMetal1 straps must be fed from
the chip's TopMetal2 grid at their crossings. The IR budget of 3% per rail
is shared out as 2% for the block, fed at the assumed TopMetal2 straps given
in *Floorplan*, and 1% for the chip's grid above it.

Clocks and resets
-----------------

=============== ======================================= ===========================================
Pin             Requirement                             Note
=============== ======================================= ===========================================
``clk``         125 MHz from the chip's tree            driven like an ``sg13g2_buf_8``
``ring_clk``    20 MHz, asynchronous to ``clk``         must run for the core to leave reset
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

* The block is not signed off. Its open items are listed in
  ``signoff/pending`` and in the README.
* The phase loop pulls in from about 10 degrees, and revision A is specified
  for a residual carrier of at most 2 kHz (specification, Phase alignment).
* The last 160 symbols of a stream stay inside the block until more symbols
  arrive (specification, End of a stream).
