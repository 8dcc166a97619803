.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

============================
Alytus-PIC integration notes
============================

1 Block
=======

``alytus_pic`` is one flat hard block of 2,649.60 x 1,761.48 um, and the chip
places four copies, one for each 5 MHz return-link carrier. Both revisions
(base and final) use one outline, one pin set, one macro placement and one
power grid, and the chip floorplan does not change between them.

Measured figures are given for each revision from its run of record,
``route_base_l8_lists`` for the base and ``route_final_l8_caps`` for the
final revision. Both are signed off with ``SIGNOFF PASS`` and every own
check passing.

2 Ports and budgets
===================

The sample port faces the channelizer on the west edge, the descriptor port
the acquisition block on the north edge, the soft-symbol port the FEC decoder
on the east edge and the test port the chip's scan access on the south edge.
The table gives each port group with the clock it is timed against and its
external delays from ``flow/constraints/func.sdc``, as maximum and minimum.
The same figures stand in ``signoff/alytus_pic.limits.toml``.

.. table:: Ports and external delays, functional mode

   ===========  ==============================  =====  ===  =========  ===========  ============
   Interface    Ports                           Edge   Dir  Clock      Input (ns)   Output (ns)
   ===========  ==============================  =====  ===  =========  ===========  ============
   sample       ``smp_valid``, ``smp_data``     west   in   smp_clk    6.5, 0.0
   descriptor   ``desc_valid``, ``desc_data``   north  in   clk        5.65, 0.0
   descriptor   ``desc_ready``                  north  out  clk                     5.65, 0.0
   soft symbol  ``sym_ready``                   east   in   clk        3.5, 0.0
   soft symbol  ``sym_valid``, ``sym_data``     east   out  clk                     3.5, 0.0
   scan         ``scan_in[6:0]``                south  in   clk        10.0, 0.0
   scan         ``scan_out[6:0]``               south  out  clk                     10.0, 0.0
   scan         ``scan_in[7]``                  south  in   smp_clk    10.0, 0.0
   scan         ``scan_out[7]``                 south  out  smp_clk                 10.0, 0.0
   scan         ``scan_en``, ``scan_mode``      south  in   static
   clock        ``clk``                         north  in
   clock        ``smp_clk``                     west   in
   reset        ``rst_n``                       north  in   async
   reset        ``smp_rst_n``                   west   in   async
   ===========  ==============================  =====  ===  =========  ===========  ============

The delays count from the clock edge as it reaches the block's registers
(section 3). The chip's path from its launching register to an input pin must
fit in the input delay, and its path from an output pin to its capturing
register, setup included, must fit in the output delay. A minimum of 0.0 ns
means that no input may change, and no output be required to hold, before
that edge. The share of each period left inside the block is derived in
section 9.2 of the specification.

Inputs are timed with a ``sg13g2_buf_4`` driver and outputs with a 20 fF
load, and each port is buffered inside the block. In the shift mode
(``flow/constraints/shift.sdc``) the functional ports keep the budgets above.
In the functional mode the scan ports keep their budgets for hold, while
setup from ``scan_in`` and to ``scan_out`` is false because ``scan_en`` is
low. ``scan_en`` and ``scan_mode`` are static in each mode and must be 0 in
functional operation. The reset pins carry no clocked budget. Their path to
the first synchronizer stage is bounded at 8.0 ns inside the block.

3 Clocks
========

The two clocks are asynchronous to each other. The table gives their periods
and uncertainties, which both revisions share.

.. table:: Clocks

   ===============================  ==================  ==================
   Item                             clk                 smp_clk
   ===============================  ==================  ==================
   period, functional mode          8.695 ns (115 MHz)  16.276 ns
                                                        (61.44 MHz)
   period, shift mode               40 ns (25 MHz)      40 ns (25 MHz)
   uncertainty, setup and hold      0.26 ns, 0.05 ns    0.26 ns, 0.05 ns
   ===============================  ==================  ==================

The next table gives the clock latencies inside the block, from
``route_base_l8_lists`` for the base and ``route_final_l8_caps`` for the
final revision. They are measured at the slow corner (1.08 V, 125 C)
with 5% OCV and extracted parasitics unless a corner is named.

.. table:: Clock latencies

   ==============================================  =======  ==========  ==========
   Item                                            Limit    Base        Final
   ==============================================  =======  ==========  ==========
   clk, largest insertion delay                    3.0 ns   2.646 ns    2.703 ns
   clk, mean register arrival, slow corner                  2.260 ns    2.308 ns
   clk, mean register arrival, typical corner               1.452 ns    1.480 ns
   clk, mean register arrival, fast corner                  0.999 ns    1.018 ns
   smp_clk, largest insertion delay                3.0 ns   0.681 ns    0.656 ns
   smp_clk, mean register arrival, slow corner              0.615 ns    0.595 ns
   smp_clk, mean register arrival, typical corner           0.394 ns    0.386 ns
   smp_clk, mean register arrival, fast corner              0.266 ns    0.265 ns
   port register skew to the mean, largest         0.5 ns   0.188 ns    0.284 ns
   ==============================================  =======  ==========  ==========

The largest insertion delays are those of ``scripts/clock_insertion.tcl``
(``make clock-insertion-final``), taken over all register and SRAM clock
pins. The means and the port register skew come from the sign-off port-skew
items. A mean covers all registers of its clock, and the skew covers the
port registers of both clocks.

The port budgets are referenced to the mean. Both SDC files call
``at_mean_arrival`` from the sign-off tool's SDC procedures. Once the tree is
built, it takes the latency of the active edge at each register clock pin of
the clock, midway between early and late, leaves out clock gates and SRAMs,
and averages them at each corner. It then names the register clock pin
nearest that mean, and each ``set_input_delay`` and ``set_output_delay`` of
the clock takes that pin as its ``-reference_pin``. Before the tree exists the
delays count from the ideal clock at the pin.

The chip must therefore treat ``clk`` and ``smp_clk`` of the block as clock
sinks with the mean register arrival of the revision in use as their
insertion delay at each corner. A chip tree that reaches the block's ``clk``
pin earlier than the neighbours' registers by that mean presents the edge to
both at the same time, and the budgets of section 2 then hold as written.
Any other offset adds to or takes from them.

4 Resets
========

``rst_n`` resets the ``clk`` domain and ``smp_rst_n`` the ``smp_clk``
domain. Both are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Section 6.2 of the specification
sets the minimum length of each reset, alone or together, at 8 cycles of
``smp_clk`` (130.2 ns), which covers every synchronizer and the sample FIFO's
pointers. The table gives what each reset does at the ports.

.. table:: Resets at the ports

   ==============  ==========================================================
   Reset           Behaviour at the ports
   ==============  ==========================================================
   rst_n alone     ``desc_ready`` and ``sym_valid`` are low while it lasts,
                   and unsent output is dropped. The sample port keeps
                   taking samples, which are counted on the window grid but
                   not stored up to the first, or in some cases the second,
                   edge of ``smp_clk`` after release.
   smp_rst_n       The sample port takes no samples while it lasts and
   alone           ignores ``smp_valid`` for at least 14 cycles of
                   ``smp_clk`` after release. The window in progress is
                   aborted and its status word is sent on the soft-symbol
                   port, as is the output of finished windows.
   both            Both of the above.
   ==============  ==========================================================

After either reset the descriptor port takes and discards packets until a
grid-restart packet arrives. The acquisition block must send one after every
reset, power-on included, and the channelizer must hold ``smp_valid`` low for
16 cycles of ``smp_clk`` after ``smp_rst_n`` rises. A packet offered in the
first cycle after ``desc_ready`` rises is accepted normally. In the shift mode
both reset pins must be held high, because ``scan_mode`` routes them
directly to the flip-flops and a pulse would clear the chains.

5 Scan
======

The block has full scan in eight chains, with clock gates opened by
``scan_en``. No chain crosses between clock domains. Chains 0 to 6 hold the
registers of ``clk`` and chain 7 those of ``smp_clk``. The table gives each
chain of both revisions, with its flops as the floorplan check counts them
from ``scan_in`` to ``scan_out`` in the placed database of
``route_base_l8_lists`` for the base and of ``route_final_l8_caps`` for the
final revision. Routing does not change the chains. Both revisions use the
same pins.

.. table:: Scan chains

   =====  =========  ================================  ===================  ===========  ===========
   Chain  Clock      Pins                              South edge (x, um)   Flops, base  Flops, final
   =====  =========  ================================  ===================  ===========  ===========
   0      clk        ``scan_in[0]``, ``scan_out[0]``   761 to 861           1,510        1,658
   1      clk        ``scan_in[1]``, ``scan_out[1]``   761 to 861           1,509        1,657
   2      clk        ``scan_in[2]``, ``scan_out[2]``   761 to 861           1,509        1,657
   3      clk        ``scan_in[3]``, ``scan_out[3]``   1,788 to 1,888       1,509        1,657
   4      clk        ``scan_in[4]``, ``scan_out[4]``   1,788 to 1,888       1,509        1,657
   5      clk        ``scan_in[5]``, ``scan_out[5]``   1,788 to 1,888       1,509        1,657
   6      clk        ``scan_in[6]``, ``scan_out[6]``   1,788 to 1,888       1,509        1,657
   7      smp_clk    ``scan_in[7]``, ``scan_out[7]``   761 to 861           331          331
   =====  =========  ================================  ===================  ===========  ===========

The final revision has more flops than the base, so its chains are longer,
and a shift must use the chain lengths of the revision under test. Shift
runs with ``scan_en`` and ``scan_mode`` at 1 and both clocks at 25 MHz.
Capture runs with ``scan_en`` at 0 and ``scan_mode`` at 1.
``make scan-shift`` (``scripts/scan_shift.sh``) shifts a pattern through all
eight chains of a revision's routed netlist, and also checks the chains with
``scan_mode`` low and over one capture edge. It passes on both runs of
record.

6 Power
=======

The block's supply pins are its TopMetal1 straps, which run north to south
over the height of the core. The table gives them as built by
``flow/scripts/pdn.tcl``, in die coordinates. Both revisions have the same
straps (``make compare-floorplans``).

.. table:: Supply pins

   =====  =========  ======  ========  ====================  =========
   Net    Layer      Straps  Width     First centre (x, um)  Pitch
   =====  =========  ======  ========  ====================  =========
   VSS    TopMetal1  35      2.2 um    21.6                  75.6 um
   VDD    TopMetal1  35      2.2 um    59.4                  75.6 um
   =====  =========  ======  ========  ====================  =========

The chip's TopMetal2 straps are expected to cross the block from east to
west, one VDD and one VSS strap every 151.2 um, and to connect to each
TopMetal1 strap of the same net that they cross. In block coordinates the
VDD straps are centred at y 37.8 um and the VSS straps at y 113.4 um, each
repeating every 151.2 um. The chip aligns its TopMetal2 grid to these
positions. The crossings are the feed points of the static IR-drop
analysis. ``scripts/power_sources.tcl`` (``make power-sources``) writes them
into ``signoff/alytus_pic.sources.toml``.

.. table:: Feed points

   =====  ====================  ===========  ============
   Net    TopMetal2 rows        Rows         Feed points
   =====  ====================  ===========  ============
   VDD    y 37.8 to 1,701.0     12           420
   VSS    y 113.4 to 1,625.4    11           385
   =====  ====================  ===========  ============

Sign-off analyses the static drop with ideal supplies at these points, at
the workload's power. The table gives the results of
``route_base_l8_lists`` for the base and of ``route_final_l8_caps`` for the
final revision. Power is counted without glitches.

.. table:: Static IR drop and power

   ==============================  =======  ============  ============
   Item                            Limit    Base          Final
   ==============================  =======  ============  ============
   VDD drop                        3%       0.118%        0.140%
   VSS drop                        3%       0.118%        0.116%
   VDD worst point (x, y um)                2,164, 1,307  847, 1,097
   VSS worst point (x, y um)                2,639, 1,735  1,949, 556
   power, workload, typical                 109.9 mW      113.8 mW
   ==============================  =======  ============  ============

The 3% per rail is the block's share of the supply budget, counted from the
feed points. In a hierarchy the IR-drop limit is shared out between the
levels, since their drops add. The chip's drop from its pads to the feed
points must therefore fit in what its budget leaves beside the block's 3%.

7 Layers and keep-out
=====================

The block keeps its signals on Metal1 to Metal5 and its grid on Metal1,
Metal5 and TopMetal1. TopMetal2 belongs to the chip, and the block has no
shape on it. The table gives what the block uses on each layer, with the
routed signal wire of ``route_base_l8_lists`` for the base and of
``route_final_l8_caps`` for the final revision.

.. table:: Layer use

   ==========  ===========================================  =============  =============
   Layer       Block use                                    Wire, base     Wire, final
   ==========  ===========================================  =============  =============
   Metal1      cell rails, SRAM interiors                   0 um           0 um
   Metal2      signals, north and south pins, SRAM          1,490,784 um   1,573,938 um
               interiors
   Metal3      signals, west and east pins, SRAM interiors  2,230,829 um   2,377,988 um
   Metal4      signals, clock wires, SRAM interiors and     812,192 um     917,913 um
               supply pins
   Metal5      signals, supply straps over the SRAMs        891,281 um     1,082,810 um
   TopMetal1   70 supply straps (section 6)                 0 um           0 um
   TopMetal2   none                                         0 um           0 um
   all                                                      5,425,085 um   5,952,649 um
   ==========  ===========================================  =============  =============

Over the block the chip may use TopMetal2 only, with vias to TopMetal1 at
the supply crossings of section 6. ``scripts/check_routed.tcl`` fails on any
shape on TopMetal2 and on any signal wire above Metal5, and it passes on
both runs of record.

8 Pin order
===========

Each edge faces one neighbour: the acquisition block on the north (the
descriptor port, with ``clk`` and ``rst_n``), the channelizer on the west
(the sample port, with ``smp_clk`` and ``smp_rst_n``), the FEC decoder on the
east (the soft-symbol port) and the chip's scan access on the south. The
machine-readable order is ``flow/pin_order.txt``, from which the flow places
the pins and which is handed to the neighbours. Each line gives an edge, a
layer, a span and the pins spread evenly over it on the nearest tracks. The
pins are 0.24 um wide and 1.0 um deep, on Metal2 at the north and south
edges and on Metal3 at the west and east edges.

The table below is written from the routed base database by
``scripts/pin_table.tcl`` (``make pin-table``), one row for each line of
``flow/pin_order.txt`` and in its order. Its columns give the edge and layer,
the first and last pin of the line, the number of pins, the first and last
pin centre in um from the die's lower left corner, and the mean step between
neighbouring pins in um. North and south edges run west to east, west and
east edges south to north, and buses run from their high bit to bit 0.
The final revision has the same pins (section 11).

.. include:: pin_table.inc

9 Hand-off views
================

``make handoff VARIANT=base`` and ``make handoff VARIANT=final`` build the
views below for that revision into ``build/handoff/<variant>/``. The table gives each file.

.. table:: Hand-off views

   =========================================  ==================================================
   File                                       Content
   =========================================  ==================================================
   ``alytus_pic.gds``                         layout with fill
   ``alytus_pic.lef``                         abstract with pins and obstructions
   ``alytus_pic_slow.lib``, ``_typ.lib``,     timing views at the slow, typical and fast
   ``_fast.lib``                              corners, each written in a session of its own
   ``alytus_pic_functional.v``                synthesis netlist, before scan
   ``alytus_pic_scan.v``                      routed netlist with the scan chains
   ``alytus_pic_slow.spef``, ``_typ.spef``,   extracted parasitics of the routed netlist, with
   ``_fast.spef``                             the kit's maximum, nominal and minimum RC rules
   ``alytus_pic_func.sdc``,                   functional and shift constraints, standalone, with
   ``alytus_pic_shift.sdc``                   every port delay written as a number
   ``pin_order.txt``                          copy of ``flow/pin_order.txt``
   =========================================  ==================================================

None of the views is committed. The views of this release are built from
the runs of record by ``make handoff``, which was not run on them; those of
release 1.1 passed the target's own check, 13 files for each revision, with
the two LEF abstracts identical byte for byte, since the revisions share
outline, pins and obstructions.

10 Estimates
============

The kit has SRAM Liberty files at all three corners for the three masters
of the block (slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -55 C).
No figure here rests on a typical-only SRAM model. Note that the fast SRAM
model is characterised at -55 C, against -40 C for the standard cells. The
table lists the figures that rest on an abstract and are therefore
estimates.

.. table:: Figures that are estimates

   ======================================  ===================================================
   Figure                                  Abstract it rests on
   ======================================  ===================================================
   static IR drop (section 6)              the SRAMs enter as current at their supply pins,
                                           and the drop inside an SRAM is left out
   DRC and LVS clean                       the SRAMs are checked as the kit's black boxes
   chip timing through the Liberty views   the block's abstract, not its netlist and SPEF
   chip checks against the LEF view        the block's abstract, not its GDS
   ======================================  ===================================================

The chip's final timing and layout checks should use ``alytus_pic_scan.v``
with its SPEF and ``alytus_pic.gds``.

11 Revisions
============

The final revision adds the channel re-estimation of section 12 of the
specification. It shares the base's outline, pin set, macro placement and
power grid. Its ports are those of the base. The configuration write gains
``blend_weight`` in bits [46:39], which the base ignores. The final
revision's sign-off configuration (``signoff/alytus_pic_final.toml``) holds
the outline, pins and pin order frozen to the base, and
``scripts/compare_floorplans.tcl`` compares the macro placement and grid.

The table gives the sign-off figures that the sections above do not give,
from ``route_base_l8_lists`` for the base (``runs/route_base_l8_lists.rst``)
and ``route_final_l8_caps`` for the final revision
(``runs/route_final_l8_caps.rst``).

.. table:: Sign-off by revision

   ===========================================  ==========================  ==========================
   Item                                         Base                        Final
   ===========================================  ==========================  ==========================
   verdict                                      SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
   setup slack, slow corner                     +0.381 ns                   +0.207 ns
   hold slack, slow, typical and fast corners   +0.002, +0.071, +0.057 ns   +0.145, +0.093, +0.049 ns
   DRC, LVS and antennas                        clean                       clean
   cell area                                    1,575,600 um2               1,731,600 um2
   ===========================================  ==========================  ==========================
