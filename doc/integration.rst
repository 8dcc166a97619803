.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

============================
Alytus-PIC integration notes
============================

1 Block
=======

``alytus_pic`` is one flat hard block. The chip places four copies, one for
each 5 MHz return-link carrier. Both revisions (base and final) use one
outline, one pin set, one macro placement and one power grid, so the chip
floorplan does not change between them.

2 Pins
======

The pin order on each edge is given in ``flow/pin_order.txt``, which is the
file handed to the neighbouring blocks. The table summarizes the sides.

.. table:: Pin sides

   ==============  =====================================================
   Edge            Pins
   ==============  =====================================================
   north           descriptor port, then ``rst_n`` and ``clk``
   west            sample port with ``smp_clk`` and ``smp_rst_n``
   east            soft-symbol port
   south           ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   ==============  =====================================================

Signal pins lie on Metal2 (north and south) and Metal3 (west and east). The
block routes signals on Metal1 to Metal5 only.

Each edge faces one neighbour: the acquisition block on the north (the
descriptor port, with ``clk`` and ``rst_n``), the channelizer on the west
(the sample port), the FEC decoder on the east (the soft-symbol port) and
the chip's scan access on the south. The table below gives every group of
``flow/pin_order.txt`` as placed in the routed base revision
(``route_base_l8_closure``), in the file's order: north and south edges run
west to east, west and east edges south to north, and buses run from their
high bit to bit 0. Coordinates are pin centres from the die's lower left
corner, and the pitch is the mean step between neighbouring pins. Every pin
is 0.24 um wide and 1.0 um deep. ``make pin-table`` writes the table from the
routed database.

.. include:: pin_table.inc

3 Timing at the boundary
========================

Port budgets count from the mean clock arrival at the block's registers. The
chip must deliver each input within its external delay and take each output
within the same budget.

.. table:: External delays

   ==============  ========  ==============  ===============
   Interface       Clock     Input delay     Output delay
   ==============  ========  ==============  ===============
   sample          smp_clk   6.5 ns          none
   descriptor      clk       5.65 ns         5.65 ns
   soft symbol     clk       3.5 ns          3.5 ns
   scan (shift)    both      10 ns           10 ns
   ==============  ========  ==============  ===============

Inputs are timed with a ``sg13g2_buf_4`` driver and outputs with a 20 fF
load. ``rst_n`` and ``smp_rst_n`` are asynchronous, and each must be held low
for at least 8 cycles of ``smp_clk``. After every reset the acquisition block
sends a grid-restart packet before its first list (``doc/interface.rst``).

4 Power
=======

The block's supply pins are its TopMetal1 straps (VDD and VSS), which run
north to south at a pitch of 75.6 um. TopMetal2 belongs to the chip. The
chip's TopMetal2 straps are expected to cross the block from east to west,
one VDD and one VSS pair every 151.2 um, and to connect to every TopMetal1
strap they cross. In block coordinates the first VDD strap is centred at
y 37.8 um above the die's south edge and the first VSS strap at y 113.4 um,
so the chip aligns its TopMetal2 grid to the block's origin. The static
IR-drop target of 3% per rail is the block's own drop, measured from those
crossings as feed points. ``scripts/power_sources.tcl`` (``make
power-sources``) writes them, one for each crossing of a strap of the same
net, into ``signoff/alytus_pic.sources.toml``.

5 Hand-off views
================

``make handoff`` writes the views below for each revision.

.. table:: Hand-off views

   ==============  ===================================================
   View            Content
   ==============  ===================================================
   GDS             layout with fill
   LEF             abstract with pins and obstructions
   Liberty         timing views at the slow, typical and fast corners
   netlist         scan netlist after routing
   SPEF            parasitics at each corner
   SDC             ``flow/constraints/func.sdc`` and ``shift.sdc``
   ==============  ===================================================

The views are not built yet. Section 6 of the README lists what is open.
