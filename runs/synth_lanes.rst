.. ============================================================================
.. synth_lanes.rst : first synthesis and the lane count
.. ============================================================================

==================================
First synthesis and the lane count
==================================

1 Runs
======

The first synthesis ran the full RTL through the flow's Yosys
(``SYNTH_HIERARCHICAL = 1``, ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``)
at LANES = 12, the plan's value. The RTL of that run was the first complete
drop, before commit ``ab82aed``, so it was not committed in that exact form.
The LANES = 8 figures come from commit ``4f57b4e`` (run ``place_base_l8``).
Logic cells leave out buffers and tie cells.

.. table:: Cell count by lane count

   ======  ===============  ================  ===============  =====================
   LANES   Logic cells      All cells         Cell area (um2)  Source
   ======  ===============  ================  ===============  =====================
   8       76,994           82,381            1,124,943        ``place_base_l8``
   12      about 112,600    119,688           1,687,000        ``synth_lanes12``
   16      about 121,000    not synthesized   not synthesized  estimate: 8 more lanes
                                                               of 5,532 logic cells
   ======  ===============  ================  ===============  =====================

One lane is 5,532 logic cells and 79,387 um2 at LANES = 8. The logic outside
the lanes is about 32,700 cells, so no lane count from 8 to 16 comes near the
planned 32,000 cells. LANES = 8 comes nearest and is set as the top's
default. The capacity is then 32 bursts a window in four groups.

2 Why the design is larger than planned
=======================================

The plan estimated 1,800 cells a lane, 2,500 for the residual unit and 4,000
for the accumulation network. The measured figures are about three times
higher, for these reasons:

- The kit has no full-adder cell, so every adder bit costs about five cells,
  and the lanes, trees and multipliers are mostly adders.
- Every flip-flop has a reset pin and no enable, so a register that holds
  its value costs a multiplexer as well (about 400 cells a lane).
- The residual unit needs eight exact 16 x 8 multipliers, pipelined over two
  stages.
- The output FIFO of 16 words and the two-entry result buffers are flip-flops.

No function was cut and no logic was added to reach a size. The lane was
reduced from about 4,900 to 4,200 cells (plain Yosys mapping) by generating
code chips on the fly, forming ``(1 + j) h d`` bit-serially and adding the
inversion corrections once a symbol.

3 Outline
=========

At LANES = 12 the cells would fill 98% of the planned 2,400 x 1,600 um core
outside the SRAMs, and the macro placer stopped (MPL-0065). At LANES = 8 they
fill 62.9%, against the 44% target (``place_lanes8_planned``). The outline
was therefore grown, as ``runs/place_base_l8.rst`` describes.
