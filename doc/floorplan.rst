.. ============================================================================
.. floorplan.rst : outline, regions, SRAM placement, pins and grid
.. ============================================================================

=====================
Alytus-PIC floorplan
=====================

1 Floorplan
===========

The block is a rectangle with two columns of SRAMs against its west and east
edges and a centre field between them. Metal1 to Metal4 are blocked over
every SRAM and Metal5 runs horizontally, so a signal can cross an SRAM only
from west to east. The banks therefore stand in pairs whose pins face one
another across an 80 um channel, and every channel opens sideways into the
field. The data flow follows the same order: samples enter the west edge at
the sample channel, the replica sums live in the four replica channels
beside the field, the lanes fill the field, and symbols leave the east edge
at the symbol channel.

The core is counted in placement sites (0.48 um) and rows (3.78 um). The
table below gives the outline.

.. table:: Outline

   ==========================  ===========================  =================
   Item                        Size                         Derivation
   ==========================  ===========================  =================
   Core                        2,400.00 x 1,598.94 um       5,000 sites x 423 rows
   Core area                   3.837 mm2
   Die                         2,409.60 x 1,606.50 um       ten sites and one row around the core
   Aspect ratio                1.50
   SRAM area                   2.049 mm2                    5 x 150,102 + 8 x 150,650 + 93,181 um2
   Area outside the SRAMs      1.789 mm2
   ==========================  ===========================  =================

The utilization is the synthesized standard-cell area, before scan and
without the synthesis buffers that the floorplan removes, over the core
area outside the SRAMs. The base revision is sized for 44%, which is
787,000 um2 of cells in this core. Scan adds about 12% to the cell area,
and the clock tree and repair another 15%.

2 Regions
=========

The regions are derived from the placed SRAMs by ``flow/scripts/regions.tcl``,
so they follow any change to the macro placement. A channel lies between the
pin edges of a facing pair, a strip lies beside a pair that is narrower than
its column, a top strip lies above a column, and the field lies between the
columns and between smp2 and desc. The table gives each region and the area
of the rows inside it, after the halos and pin keep-outs.

.. table:: Regions

   ==================  ============================  ==========  ==========
   Region              Box (um)                      Box (um2)   Rows (um2)
   ==================  ============================  ==========  ==========
   channel rs4/rs0     685.49 x 80.00                54,839      51,823
   channel rs5/rs1     685.49 x 80.00                54,839      51,823
   channel rs6/rs2     685.49 x 80.00                54,839      51,823
   channel rs7/rs3     685.49 x 80.00                54,839      51,823
   strip rs4/rs0       98.99 x 519.54                51,429      50,812
   strip rs5/rs1       98.99 x 519.54                51,429      50,812
   strip rs6/rs2       98.88 x 519.54                51,372      50,733
   strip rs7/rs3       98.88 x 519.54                51,372      50,733
   channel smp1/smp0   784.48 x 80.00                62,758      59,307
   channel sym1/sym0   784.48 x 80.00                62,758      59,307
   top strip west      784.48 x 89.62                70,305      68,203
   top strip east      784.80 x 89.62                70,334      68,231
   field               830.72 x 1,288.82             1,070,649   1,066,816
   ==================  ============================  ==========  ==========

The field holds about 60% of the free area. The rest (about 56,000 um2)
lies in the gaps beside smp2 and desc and under the keep-outs.

The placer is not fenced, and each unit settles next to the SRAMs and pins
that it serves. The intended homes are these: the lanes in the field;
accumulation tree k and residual unit k in replica channel k and the strip
beside it; the sample input in the sample channel, next to the sample pins;
the symbol output in the symbol channel; the descriptor input and the
sequencer in the west top strip, under the descriptor pins; the symbol
processor and the room for the final revision's re-estimation in the east
top strip and the symbol channel, next to desc.

No region may exceed 62% cell density at placement, which is the density
after scan, tree and repair growth with the final revision's logic included.
The floorplan check measures every region of the placed database against
that limit.

3 Macro placement
=================

``flow/scripts/macro_placement.tcl`` finds the SRAMs by master and wrapper
instance name and stacks each column from the south edge. Every SRAM has its
pins on one long edge: R0 puts them south, MX north. In a pair the lower
bank is MX and the upper bank R0, so both face the channel. Pairs meet back
to back with one row between them. Column banks stand flush with their core
edge, or within one site where the site grid does not allow it.

.. table:: SRAM placement

   =====  ==================================  ======  ======================  =====================
   Bank   Master                              Orient  Lower left (um)         Pins face
   =====  ==================================  ======  ======================  =====================
   rs4    RM_IHPSG13_2P_512x32_c2_bm_bist     MX      4.80, 3.78              channel rs4/rs0
   rs0    RM_IHPSG13_2P_512x32_c2_bm_bist     R0      4.80, 303.55            channel rs4/rs0
   rs5    RM_IHPSG13_2P_512x32_c2_bm_bist     MX      4.80, 527.10            channel rs5/rs1
   rs1    RM_IHPSG13_2P_512x32_c2_bm_bist     R0      4.80, 826.87            channel rs5/rs1
   smp1   RM_IHPSG13_1P_512x64_c2_bm_bist     MX      4.80, 1,050.42          sample channel
   smp0   RM_IHPSG13_1P_512x64_c2_bm_bist     R0      4.80, 1,321.76          sample channel
   rs6    RM_IHPSG13_2P_512x32_c2_bm_bist     MX      1,718.88, 3.78          channel rs6/rs2
   rs2    RM_IHPSG13_2P_512x32_c2_bm_bist     R0      1,718.88, 303.55        channel rs6/rs2
   rs7    RM_IHPSG13_2P_512x32_c2_bm_bist     MX      1,718.88, 527.10        channel rs7/rs3
   rs3    RM_IHPSG13_2P_512x32_c2_bm_bist     R0      1,718.88, 826.87        channel rs7/rs3
   sym1   RM_IHPSG13_1P_512x64_c2_bm_bist     MX      1,620.00, 1,050.42      symbol channel
   sym0   RM_IHPSG13_1P_512x64_c2_bm_bist     R0      1,620.00, 1,321.76      symbol channel
   smp2   RM_IHPSG13_1P_512x64_c2_bm_bist     MX      812.16, 3.78            field
   desc   RM_IHPSG13_1P_256x64_c2_bm_bist     R0      812.16, 1,483.94        field
   =====  ==================================  ======  ======================  =====================

A replica pair is 2 x 219.77 + 80 = 519.54 um tall and a sample or symbol
pair 2 x 191.34 + 80 = 462.68 um, so a column with its two back-to-back rows
reaches 1,509.32 um above the core's lower edge and leaves a top strip of
89.62 um. The 2-port banks are 98.99 um narrower than the 1-port banks,
which leaves the strips beside the replica pairs.

Rows are cut 1 um around every SRAM. Along the pin edge a placement
blockage two rows deep (7.56 um) keeps cells away, so that the 350 to 380
pins of a bank fan out on Metal2 and Metal3 before they meet a cell.

4 Pins
======

``flow/pin_order.txt`` states the order of the pins on each edge and is the
file handed to the neighbouring blocks. ``flow/scripts/pin_placement.tcl``
spreads the pins of each line evenly over its span, each on the nearest
track, 0.24 um wide and 1.0 um deep. The table gives the spans.

.. table:: Pin spans

   =====  ======  ========================  =================================================
   Edge   Layer   Span (um)                 Pins, in order
   =====  ======  ========================  =================================================
   north  Metal2  x 24.0 to 744.0           desc_valid, desc_ready, desc_data[63:0]
   north  Metal2  x 760.0 to 780.0          rst_n, clk
   west   Metal3  y 1,252.0 to 1,312.0      smp_clk, smp_rst_n, smp_valid, smp_data[15:0]
   east   Metal3  y 1,250.0 to 1,314.0      sym_ready, sym_valid, sym_data[31:0]
   south  Metal2  x 700.0 to 800.0          scan_mode, scan_en, then scan_in and scan_out of
                                            chains 7, 0, 1 and 2
   south  Metal2  x 1,608.0 to 1,708.0      scan_in and scan_out of chains 3 to 6
   =====  ======  ========================  =================================================

The descriptor pins stand over the west top strip, where the descriptor
input registers every bit next to its pin. The sample and symbol pins stand
in the mouths of their channels. The test pins use the two openings of the
south edge beside smp2.

5 Power grid
============

The grid has three layers, and TopMetal2 is left to the chip.

.. table:: Power grid

   ==========  ===========  ================================  ==========================
   Layer       Direction    Width and pitch                   Joins
   ==========  ===========  ================================  ==========================
   Metal1      horizontal   0.44 um, on every row             standard-cell rails
   Metal5      horizontal   2.0 um, VDD and VSS every 10 um   SRAM Metal4 pins, only
                            over each SRAM                    over the SRAMs
   TopMetal1   vertical     2.2 um, VDD and VSS 37.8 um       rails and SRAM straps;
                            apart, 75.6 um pitch              block supply pins
   ==========  ===========  ================================  ==========================

The SRAM supply pins stand upright on Metal4: VDD! covers the 39 to 47 um
beside the signal pins, VDDARRAY! the rest of the height and VSS! the whole
height. VDD! and VDDARRAY! are both joined to VDD. The Metal5 straps repeat
every 20 um, so each VDD! pin is crossed by at least one VDD strap. The
TopMetal1 straps are the block's supply pins, and the chip's TopMetal2
straps cross them from above.

6 Clock structure
=================

``clk`` enters on the north edge beside the descriptor pins and ``smp_clk``
on the west edge in the sample channel. The ``clk`` tree is built from a
root at the centre of the field, with at most eight sinks a buffer, since
the kit's Liberty limits every fanout to eight. Clock gates (``sg13g2_slgcp_1``)
stand in front of each lane, the residual unit, the accumulation network and
the symbol processor. The SRAM clock pins lie in the channels. The
``smp_clk`` tree serves only the sample capture and the write side of the
sample FIFO, which lie in the sample channel.

7 Scan chains
=============

Every flop is replaced by its scan twin (``sg13g2_sdfrbp*``) at the
floorplan, before the power grid is built, and the chains are stitched by
location after global placement. Chains 0 to 6 shift on ``clk`` and chain 7
on ``smp_clk``. The ``clk`` flops are ordered in a serpentine over 40 um
columns from west to east and cut into seven runs of nearly equal length, so
chains 0 to 2 lie in the west half and 3 to 6 in the east half, like their
pins. The first stage of every synchronizer is followed in its chain by its
own second stage, so that no chain ends on a first stage.

8 Floorplan check
=================

``scripts/check_floorplan.tcl`` holds the placed database and the flow
settings to the targets below, and ``make check-floorplan`` runs it.
``make check-floorplan-bad`` runs it against
``tests/cases/pin_order_sample_east.txt``, which moves the sample port to the
east edge, and passes only when the check fails on the pin sides.

.. table:: Floorplan check targets

   ==================  =================================================================
   Item                Target
   ==================  =================================================================
   utilization         42 to 46%, as defined in section 1
   macros              14, inside the core, on the 5 nm grid, R0 or MX, flush with a core
                       edge, pins facing free rows, none overlapping
   keep-outs           pin-side blockage 7.56 um deep over every SRAM; no cell within
                       1 um of an SRAM or on a blockage
   pins                every port on the edge and layer of ``flow/pin_order.txt``, in
                       its order
   signal layers       Metal2 to Metal5 in the configuration and the database
   supply              block pins on TopMetal1 only, nothing on TopMetal2, every SRAM
                       supply pin connected
   scan                no flop without scan, eight chains from scan_in to scan_out,
                       chains 0 to 6 on clk and 7 on smp_clk, every scan flop in one
                       chain, no chain ending on a synchronizer's first stage
   region density      at most 62% in every region of section 2
   ==================  =================================================================
