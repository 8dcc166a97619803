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
another across a channel of 80 um (120 um for the samples), and every
channel opens sideways into the field. The west column stands 48 um off the
west edge, and the passage between them carries only routes, so every west
channel also opens westward. The data flow follows the same order: samples enter the west edge at
the sample channel, the replica sums live in the four replica channels
beside the field, the lanes fill the field, and symbols leave the east edge
at the symbol channel.

.. image:: ../runs/place_base_l8/layout.png
   :width: 100%

The picture shows the base revision after detailed placement, with the pin
spans marked on the die edges.

2 Outline
=========

The outline is derived from the first synthesis of the base revision at
eight lanes (``runs/place_base_l8``). Utilization is the synthesized
standard-cell area, before scan and without the synthesis buffers that the
floorplan removes, over the core area outside the SRAMs. The base revision
is sized for 44%.

The outline was sized for a synthesized cell area of 1,124,943 um2, and the
SRAMs cover 2,048,894 um2.
At 44% the area outside the SRAMs must be 2,556,689 um2, so the core needs
4,605,582 um2, or 2,628.4 x 1,752.3 um at 1.5:1. The core is counted in
placement sites (0.48 um) and rows (3.78 um), and this size is rounded up to
5,500 sites and 464 rows. The table below gives the outline.

.. table:: Outline

   ==========================  ===========================  ==============================
   Item                        Value                        Derivation
   ==========================  ===========================  ==============================
   Core                        2,640.00 x 1,753.92 um       5,500 sites x 464 rows
   Core area                   4.630 mm2
   Die                         2,649.60 x 1,761.48 um       ten sites and one row around
                                                            the core
   Aspect ratio                1.505
   SRAM area                   2.049 mm2                    5 x 150,102 + 8 x 150,650
                                                            + 93,181 um2
   Area outside the SRAMs      2.581 mm2
   Row area                    2.539 mm2                    after halos and row cuts
   Utilization                 44.2%                        1,140,151 / 2,581,455 um2
   ==========================  ===========================  ==============================

The residual's select register, added after the outline was fixed, raised
the synthesized area to 1,140,151 um2, or 44.2%, as the floorplan check
measures it. The final revision adds about 8% of logic in the same outline,
which is about 48% by the same definition.

3 Regions
=========

The regions are derived from the placed SRAMs by ``flow/scripts/regions.tcl``,
so they follow any change to the macro placement. A channel lies between the
pin edges of a facing pair, a strip lies beside a pair that is narrower than
its column, a top strip lies above a column, and the field lies between the
columns and between smp2 and desc. The table gives each region, its box and
the area of the rows inside it after the halos and pin keep-outs.

.. table:: Regions

   ==================  ==============================  ============  ==========
   Region              Box (um)                        Box (um2)     Rows (um2)
   ==================  ==============================  ============  ==========
   channel rs4/rs0     685.49 x 80.00                  54,839        41,458
   channel rs5/rs1     685.49 x 80.00                  54,839        41,458
   channel rs6/rs2     685.49 x 80.00                  54,839        41,458
   channel rs7/rs3     685.49 x 80.00                  54,839        41,458
   strip rs4/rs0       98.99 x 519.54                  51,429        50,806
   strip rs5/rs1       98.99 x 519.54                  51,429        50,806
   strip rs6/rs2       98.88 x 519.54                  51,372        50,733
   strip rs7/rs3       98.88 x 519.54                  51,372        50,733
   channel smp1/smp0   784.48 x 120.00                 94,138        80,064
   channel sym1/sym0   784.48 x 80.00                  62,758        47,445
   top strip west      832.48 x 204.60                 170,325       166,955
   top strip east      784.80 x 244.60                 191,962       189,859
   field               1,022.72 x 1,443.80             1,476,603     1,460,810
   ==================  ==============================  ============  ==========

The field holds 59% of the row area. The remaining rows lie beside smp2 and
desc, in the single rows between pairs and in the west passage (48.00 x
1,549.32 um), where a placement blockage keeps every cell out. These belong
to no region, and the check does not judge them.

4 Region budget
===============

Growth from the synthesized netlist to the final revision is estimated as
+12% for scan, +15% for the clock tree and repair, and +8% for the final
revision's logic, or 1.391 times the synthesized area in all. The table
gives each unit's synthesized area and its estimated area after growth.

.. table:: Unit areas (estimates after growth)

   ====================  ==============  ==================  ===================
   Unit                  Synthesized     Base after tree     Final revision
                         (um2)           and repair (um2)    (um2)
   ====================  ==============  ==================  ===================
   lanes (8)             635,093         818,000             883,440
   residual              138,105         177,879             192,110
   symbol processor      87,637          112,876             121,907
   accumulation network  81,396          104,838             113,225
   symbol output         73,458          94,614              102,183
   sample input          38,454          49,529              53,491
   descriptor input      30,277          38,997              42,117
   sequencer             29,956          38,583              41,670
   descriptor bank       8,368           10,778              11,640
   other                 2,198           2,831               3,058
   total                 1,124,943       1,448,925           1,564,839
   ====================  ==============  ==================  ===================

The symbol processor includes its feed, both arbiters and its clock gate,
and the symbol output includes the two bank ports. Other covers the top
level, the reset synchronizers, the bank wrappers and the tie cells of
synthesis.

The placer is not fenced, and each unit settles next to the SRAMs and pins
that it serves. The table gives the measured density of every region at
placement in ``route_base_l8`` and in ``route_base_l8_closure``, whose
placement shares tie cells between neighbouring loads and keeps every SRAM
side edge free of rows (section 5), and the estimate for the final
revision. The estimate scales the closure run's density by 1.08, the final
revision's added logic, with scan and placement buffers growing in the same
proportion.

.. table:: Region budget

   ====================  ==========  ============  ============  ============
   Region                Rows (um2)  route_base    closure       Final
                                     _l8           run           estimate
   ====================  ==========  ============  ============  ============
   channel rs4/rs0       41,458      54.1%         48.0%         51.8%
   strip rs4/rs0         49,527      48.1%         56.6%         61.1%
   channel rs5/rs1       41,458      56.3%         50.2%         54.2%
   strip rs5/rs1         49,527      56.5%         56.4%         60.9%
   channel rs6/rs2       41,458      57.8%         46.7%         50.4%
   strip rs6/rs2         49,667      49.9%         54.6%         59.0%
   channel rs7/rs3       41,458      58.6%         48.3%         52.2%
   strip rs7/rs3         49,667      56.3%         54.4%         58.8%
   channel smp1/smp0     80,064      59.9%         57.8%         62.4%
   channel sym1/sym0     47,445      56.5%         54.8%         59.2%
   top strip west        166,955     61.2%         62.1%         67.1%
   top strip east        189,859     61.9%         61.2%         66.1%
   field                 1,458,726   61.8%         59.3%         64.0%
   ====================  ==========  ============  ============  ============

The row areas are those of the closure run, after the well keep-out. In
``runs/place_base_l8`` the placed cells were 1.259 times the synthesized
area: scan flops added 13.8%, one tie cell for every tied pin 6.3% and
placement buffers 5.9%. Two thirds of the tied pins are the reset pins of
registers that have no reset in the RTL, since every flip-flop of the kit
has one, and a third are the SRAMs' static pins. Sharing a tie cell among up
to eight loads within 30 um (``flow/scripts/tie_share.tcl``) took the tie
cells from 9,978 to 2,774 in the closure run and returned 52,284 um2.

The region bound of about 62% at placement is a routability estimate of
the plan, not a limit of the specification, and the well keep-out at the
SRAM edges comes first. The floorplan check reads it as at most 62.5%. The
closure run placed the top strip west at 62.1% and routed globally with no
overflow after repair (``runs/route_base_l8_closure.rst``), and
``route_base_l8_leaves`` routed at 62.0%. For the final revision the
estimate puts both top strips at 66 to 67%, the field at 64% and the
sample channel at 62.4%, so the final revision needs its placement and
global route to show that these regions route, or area returned elsewhere.

The final revision's patch adds 10.3% of synthesized area (specification
section 12.12) and places at 48.9%. The table gives the measured densities
at placement of both revisions in their runs of record
(``route_base_l8_lists`` and ``route_final_l8_caps``).

.. table:: Region densities of both revisions, measured

   ====================  ==============  ==============
   Region                Base            Final
   ====================  ==============  ==============
   utilization           44.3%           48.9%
   channel rs4/rs0       46.6%           57.1%
   strip rs4/rs0         54.7%           61.7%
   channel rs5/rs1       46.5%           57.9%
   strip rs5/rs1         54.4%           61.4%
   channel rs6/rs2       46.8%           56.7%
   strip rs6/rs2         50.2%           60.6%
   channel rs7/rs3       46.0%           60.4%
   strip rs7/rs3         55.7%           59.4%
   channel smp1/smp0     57.1%           62.1%
   channel sym1/sym0     53.6%           60.4%
   top strip west        60.6%           66.8%
   top strip east        61.6%           66.4%
   field                 60.6%           65.6%
   ====================  ==============  ==============

The base's placer is not fenced and fills the free rows to a nearly
uniform density. The final revision's cells fill the regions to 64.5% on
average, and the region bounds together allow 65.8%, so a free placement
leaves some regions over their bounds, as ``route_final_l8_lists`` did in
three. Its
global placement therefore runs under partial placement blockages, one over
each of nine regions, each with a maximum density in percent
(``PLACE_DENSITY_CAPS`` in ``flow/flow.mk``, laid by
``flow/scripts/place_density.tcl`` and removed after global placement). The
caps are 90% in channel sym1/sym0, 92% in the strips rs5/rs1 and rs7/rs3,
96% in channel smp1/smp0 and 97% in the field, both top strips and the
strips rs4/rs0 and rs6/rs2. They come from placement trials of the final
netlist (``runs/route_final_l8_caps.rst`` section 1), in which a change of
one cap by a point moved other regions by up to two points, so a change of
the netlist needs the caps set again. The global placer runs at three
threads, since its result depends on the thread count.

``make VARIANT=final check-floorplan`` holds four regions of the final
revision to the bounds in the table below (``REGION_LIMITS`` in
``flow/flow.mk``) and every other region to 62.5%.

.. table:: Region bounds of the final revision

   ====================  ========  ========
   Region                Measured  Bound
   ====================  ========  ========
   strip rs7/rs3         59.4%     64.5%
   top strip west        66.8%     67.0%
   top strip east        66.4%     67.5%
   field                 65.6%     66.5%
   ====================  ========  ========

Three regions of the final revision stand above the floorplan's 62.5%, as
the estimate of the region budget above foresaw for the top strips and the
field. The four bounds are densities at which earlier placements of the
final revision routed with no overflow (``runs/route_final_l8_recovery.rst``
and ``runs/route_final_l8_mends.rst``), and a change that raises one of
these densities must show its routability again before its bound is
raised.

5 Macro placement
=================

``flow/scripts/macro_placement.tcl`` finds the SRAMs by master and wrapper
instance name and stacks each column from the south edge. Every SRAM has its
pins on one long edge: R0 puts them south, MX north. In a pair the lower
bank is MX and the upper bank R0, so both face the channel. Pairs meet back
to back with one row between them. East column banks stand flush with the
core edge, or within one site where the site grid does not allow it. West
column banks stand 48 um off the core edge, behind the west passage. smp2 stands
on the south edge and desc under the north edge, both centred between the
columns. The table gives the placement.

.. table:: SRAM placement

   =====  ==================================  ======  ======================  =====================
   Bank   Master                              Orient  Lower left (um)         Pins face
   =====  ==================================  ======  ======================  =====================
   rs4    RM_IHPSG13_2P_512x32_c2_bm_bist     MX      52.80, 3.78             channel rs4/rs0
   rs0    RM_IHPSG13_2P_512x32_c2_bm_bist     R0      52.80, 303.55           channel rs4/rs0
   rs5    RM_IHPSG13_2P_512x32_c2_bm_bist     MX      52.80, 527.10           channel rs5/rs1
   rs1    RM_IHPSG13_2P_512x32_c2_bm_bist     R0      52.80, 826.87           channel rs5/rs1
   smp1   RM_IHPSG13_1P_512x64_c2_bm_bist     MX      52.80, 1,050.42         sample channel
   smp0   RM_IHPSG13_1P_512x64_c2_bm_bist     R0      52.80, 1,361.76         sample channel
   rs6    RM_IHPSG13_2P_512x32_c2_bm_bist     MX      1,958.88, 3.78          channel rs6/rs2
   rs2    RM_IHPSG13_2P_512x32_c2_bm_bist     R0      1,958.88, 303.55        channel rs6/rs2
   rs7    RM_IHPSG13_2P_512x32_c2_bm_bist     MX      1,958.88, 527.10        channel rs7/rs3
   rs3    RM_IHPSG13_2P_512x32_c2_bm_bist     R0      1,958.88, 826.87        channel rs7/rs3
   sym1   RM_IHPSG13_1P_512x64_c2_bm_bist     MX      1,860.00, 1,050.42      symbol channel
   sym0   RM_IHPSG13_1P_512x64_c2_bm_bist     R0      1,860.00, 1,321.76      symbol channel
   smp2   RM_IHPSG13_1P_512x64_c2_bm_bist     MX      932.16, 3.78            field
   desc   RM_IHPSG13_1P_256x64_c2_bm_bist     R0      932.16, 1,638.92        field
   =====  ==================================  ======  ======================  =====================

A replica pair is 2 x 219.77 + 80 = 519.54 um tall, the sample pair
2 x 191.34 + 120 = 502.68 um and the symbol pair 462.68 um. With its two
back-to-back rows the west column reaches 1,549.32 um above the core's lower
edge and leaves a top strip of 204.60 um, the east column 1,509.32 um and
244.60 um. The 2-port banks are 98.99 um narrower than the 1-port banks,
which leaves the strips beside the replica pairs. smp2 leaves an opening of
about 242 um on the south edge between itself and each replica column.

The sample channel is 40 um wider than the others because the whole sample
input (capture, FIFO and packer, 38,454 um2 synthesized) belongs in it.
Rows are cut 1 um around every SRAM. Along the pin edge a placement
blockage two rows deep (7.56 um) keeps cells away, so that the 350 to 380
pins of a bank fan out on Metal2 and Metal3 before they meet a cell.

Every SRAM side edge that rows meet keeps 3.84 um free of rows (16 edges).
The SRAMs' N-wells reach their side edges, and a cell's N-well reaches
0.24 um beyond the cell, so cells 1.28 to 1.44 um from a side edge broke the
deck's well rules at four edges of one run and at another edge of the run
before, depending on how the rows' wells fell against each macro. The width
is the deck's widest well rule (NBL.c, 3.2 um between n-buried-layer
regions; NW.b1 is 1.8 um and NBL.d 2.2 um) plus the 0.24 um overhang,
rounded up to whole sites. ``flow/scripts/place_wells.tcl`` reads the rule
values from the kit at run time and cuts the rows just before
legalisation, so that the global placement stays as it was and only the
cells in the strips move (``runs/signoff_base_l8.rst``). The north and
south edges keep the 1 um row cut and the pin keep-out, and have shown no
well marker in any run.

6 Pins
======

``flow/pin_order.txt`` states the order of the pins on each edge and is the
file handed to the neighbouring blocks. ``flow/scripts/pin_placement.tcl``
spreads the pins of each line evenly over its span, each on the nearest
track, 0.24 um wide and 1.0 um deep. The table gives the spans in die
coordinates.

.. table:: Pin spans

   =====  ======  ========================  =================================================
   Edge   Layer   Span (um)                 Pins, in order
   =====  ======  ========================  =================================================
   north  Metal2  x 24.0 to 744.0           desc_valid, desc_ready, desc_data[63:0]
   north  Metal2  x 760.0 to 780.0          rst_n, clk
   west   Metal3  y 1,272.0 to 1,332.0      smp_clk, smp_rst_n, smp_valid, smp_data[15:0]
   east   Metal3  y 1,250.0 to 1,314.0      sym_ready, sym_valid, sym_data[31:0]
   south  Metal2  x 761.0 to 861.0          scan_mode, scan_en, then scan_in and scan_out of
                                            chains 7, 0, 1 and 2
   south  Metal2  x 1,788.0 to 1,888.0      scan_in and scan_out of chains 3 to 6
   =====  ======  ========================  =================================================

The descriptor pins stand over the west top strip, where the descriptor
input registers every bit next to its pin. The sample and symbol pins stand
in the mouths of their channels (y 1,241.76 to 1,361.76 and 1,241.76 to
1,321.76); the sample pins reach their channel across the west passage. The test pins are
centred in the two south openings beside smp2, which run from x 690.29 to
932.16 and from 1,716.64 to 1,958.88.

7 Power grid
============

The grid has three layers, and TopMetal2 is left to the chip. The table
gives the layers.

.. table:: Power grid

   ==========  ===========  ================================  ==========================
   Layer       Direction    Width and pitch                   Joins
   ==========  ===========  ================================  ==========================
   Metal1      horizontal   0.44 um, on every row             standard-cell rails
   Metal5      horizontal   2.0 um, VDD and VSS every 10 um   SRAM Metal4 pins, only
                            over each SRAM                    over the SRAMs
   TopMetal1   vertical     2.2 um, VDD and VSS 37.8 um       rails and SRAM straps,
                            apart, 75.6 um pitch              block supply pins
   ==========  ===========  ================================  ==========================

The first TopMetal1 strap is centred 16.8 um from the core's west edge. At
this offset every strap lies either over whole rows or over an SRAM, so each
rail that it crosses gets its via, also beside smp2 and desc.

The SRAM supply pins stand upright on Metal4: VDD! covers the 39 to 47 um
beside the signal pins, VDDARRAY! the rest of the height and VSS! the whole
height. VDD! and VDDARRAY! are both joined to VDD. The Metal5 straps repeat
every 20 um, so each VDD! pin is crossed by at least one VDD strap.

The TopMetal1 straps are the block's supply pins. The chip's TopMetal2
straps are expected to cross them from east to west, and the static IR
drop is analysed with the feed points at those crossings. Their pitch is
stated in ``doc/integration.rst``.

8 Clock structure
=================

``clk`` enters on the north edge beside the descriptor pins and ``smp_clk``
on the west edge in the sample channel. The ``clk`` tree is built from a
root at the centre of the field, with at most eight sinks a buffer, since
the kit's Liberty limits every fanout to eight, and leaf clusters at most
50 um across. Clock gates (``sg13g2_slgcp_1``) stand in front of each lane,
the residual unit, the accumulation network and the symbol processor. The
tree builder puts the 22 SRAM clock pins and the 11 gates on one macro tree
and the ungated registers on a register tree, and delays every branch to
the latest gated tree. The ``smp_clk`` tree serves only the sample capture
and the write side of the sample FIFO.

The residual and accumulation registers stand in the replica channels of
both columns, so their gated trees are the widest, and the delay buffers
that match the other branches to them carried the insertion delay above
3.0 ns in the first routed runs (``runs/route_base_l8.rst``).

Two corrections follow the tree builder (``flow/scripts/cts_fanout.tcl``,
called from the tree's repair hook). A buffer that drives more than eight
loads is cloned beside itself and the loads are split between the two by
position; the top buffer of the symbol processor's gated tree drove
sixteen. Legalisation after the tree moves leaf buffers that land on an
SRAM or in a full row out to the next free rows, up to 305 um away, so a
leaf buffer more than 20 um outside the box of its clock pins is moved
back to their centre and legalised again: 172 to 188 such buffers a run,
and 0 to 7 left after the second legalisation. The positions are those of
the clock pins, since an SRAM's clock pin lies far from its centre.

The tree builder times clock wires as Metal4, on which they are routed
(``flow/scripts/cts_tree.tcl``). With the platform's model, near Metal2, it
put the wide gated trees 0.6 to 0.9 ns later than the routed layout and the
register tree only 0.3 to 0.4 ns later, so it delayed the register tree
too far. Three more corrections follow the tree
(``flow/scripts/cts_balance.tcl``):

- A leaf buffer that reaches its parent only round an SRAM column moves to
  a buffer of the same tree and depth with a shorter route. The symbol
  output registers' leaves hung so in ``route_base_l8_leaves``, 0.6 ns late.
- A register more than 300 um from its clock driver moves to a near leaf
  buffer of the same tree, or gets a leaf of its own under a branch near
  it. The tree builder hung three sweep registers straight on branch
  buffers 1,170 to 1,270 um away (301.6 ps of clock slew in
  ``route_base_l8_closure``).
- The delay chains that the tree builder puts in front of the register
  tree and the SRAM clock pins are shortened, never lengthened, so that the
  register tree sits at the mean of the registers and every SRAM clock pin
  0.4 ns ahead of the registers that launch into it. In the routed layout
  the SRAM pins come about 0.3 ns later than this estimate against the
  gated registers, and specification 9.3 allows a lead of up to 0.5 ns.

In ``route_base_l8_closure`` the largest insertion delay was 2.639 ns and
the port skew 0.226 ns, against 3.041 and 0.599 ns before these
corrections.

9 Scan chains
=============

Every flop is replaced by its scan twin (``sg13g2_sdfrbp*``) at the
floorplan, before the power grid is built, and the chains are stitched by
location after global placement. Chains 0 to 6 shift on ``clk`` and chain 7
on ``smp_clk``. The ``clk`` flops are ordered in a serpentine over 40 um
columns from west to east and cut into seven runs of nearly equal length, so
chains 0 to 2 lie in the west half and 3 to 6 in the east half, like their
pins. The first stage of every synchronizer is followed in its chain by its
own second stage, so that no chain ends on a first stage.

Scan stitching and timing repair add cells after the power grid is built.
``flow/scripts/supply_connect.tcl`` joins their supply pins at the end of
detailed placement.

10 Checks
=========

Two scripts hold the placed database (``3_place.odb``) to the floorplan and
constraint targets. ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
checks the targets in the table below.

.. table:: Floorplan check targets

   ==================  =================================================================
   Item                Target
   ==================  =================================================================
   utilization         43 to 45%, as defined in section 2
   macros              14, inside the core, on the 5 nm grid, R0 or MX, flush with a core
                       edge or with a passage that a blockage fills from the core edge,
                       pins facing free rows, none overlapping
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
   region density      at most 62.5% in every region of section 3 (about 62%, section 4),
                       or the final revision's bound of section 4 where one is stated
   ==================  =================================================================

``scripts/check_placed.tcl`` (``make check-placed``) reads the constraints
afresh with the flow's libraries and corners, ``func.sdc`` and ``shift.sdc``
in separate passes, and checks the items in the table below.

.. table:: Placement check items

   ======================  ===============================================================
   Item                    Fails on
   ======================  ===============================================================
   stage logs              a stage log from synthesis to detailed placement that is
                           missing or unfinished
   stage logs unmatched    an OpenSTA warning in those logs for an object that was not
                           found or a list that matched nothing
   sdc read                any other tool warning or error while the SDC is read
   sdc unmatched           the same warnings as in the stage logs, while the SDC is read
   sdc timed               no clock, or no timed path, once the SDC is read
   endpoints               an unconstrained endpoint, an unclocked register, a register
                           on more than one clock, a combinational loop or a bad
                           generated clock
   input and output        a port without a delay, unless every path through it is
   delays                  bounded by set_max_delay (``rst_n`` and ``smp_rst_n`` in the
                           functional mode)
   macro legal             a block instance that is not fixed, lies outside the core, is
                           off the manufacturing grid or overlaps another
   cell placement          an unplaced instance, or any finding of ``check_placement``
   supply pins             a supply pin without a net or on a net of the other kind
   grid                    a supply net without pins, or ``check_power_grid`` failing on
                           VDD or VSS
   ======================  ===============================================================

Four more checks run on the final layout in ``make signoff``. The table
gives each one.

.. table:: Checks of the final layout

   ====================================  ====================================================
   Check                                 Fails on
   ====================================  ====================================================
   ``scripts/check_routed.tcl``          a signal wire, via or pin above Metal5; anything on
   (``make check-routed``)               TopMetal2; a supply wire off Metal1, Metal5 over an
                                         SRAM or TopMetal1; a signal net without wires
   ``scripts/clock_insertion.tcl``       a register or SRAM clock pin whose late arrival at
   (``make clock-insertion-final``)      the slow corner, with OCV and extracted parasitics,
                                         exceeds 3.0 ns
   ``scripts/scan_shift.sh``             a chain that does not run from its scan_in to its
   (``make scan-shift``)                 scan_out in the final netlist, or that does not
                                         shift a pattern through unchanged (Icarus, kit
                                         cell models)
   ``scripts/four_state.sh``             ``desc_ready``, ``sym_valid`` or a ``scan_out``
   (``make four-state``)                 unknown after both resets of the RTL, or
                                         ``sym_data`` unknown while ``sym_valid`` is high
   ====================================  ====================================================

Each check is seen to fail on a bad input. ``make check-floorplan-bad``,
``make check-placed-bad``, ``make check-routed-bad``, ``make
clock-insertion-bad``, ``make scan-shift-bad`` and ``make four-state-bad``
pass only when the check fails on the item that the input breaks. The
inputs are listed below.

.. table:: Bad inputs

   ====================================================  ============================================
   Input                                                 Item that must fail
   ====================================================  ============================================
   ``tests/cases/pin_order_sample_east.txt``             pin sides and order (sample port on the
                                                         east edge)
   ``tests/cases/placement/sdc_unmatched.sdc``           SDC unmatched (a false path to a
                                                         register that does not exist)
   ``tests/cases/placement/sdc_no_input_delay.sdc``      input delays (``sym_ready`` without one)
   ``tests/cases/placement/stage_log_unmatched.txt``     stage logs unmatched
   ``tests/cases/placement/macro_illegal.tcl``           macros (rs0 not fixed, desc 1 nm off the
                                                         grid, smp2 over rs4, sym0 outside the
                                                         core)
   ``tests/cases/placement/supply_open.tcl``             supply (one flop without supply pins, and
                                                         the VDD vias over smp2 removed)
   ``tests/cases/check_routed/topmetal2_wire.tcl``       chip layer and signal layers (a signal
                                                         wire copied onto TopMetal2)
   ``tests/cases/check_routed/grid_open.tcl``            grid layers and signal routing (a VDD
                                                         strap on Metal3, a signal wire removed)
   database before routing (``4_cts.odb``)               signal routing (no net routed)
   clock insertion bound of 1.0 ns                       clock insertion
   final netlist copy, written by the target             chains 2 (one SCD open) and 5 (one SCE
                                                         tied low), while the other six pass
   ``tests/cases/four_state/sym_valid_no_reset.patch``   ``sym_valid`` unknown after reset
   ====================================================  ============================================
