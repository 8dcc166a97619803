.. ============================================================================
.. route_base_l8.rst : west passage, clock layers and the first route to GDS
.. ============================================================================

===========================================
Base revision from placement to GDS
===========================================

1 West passage
==============

The clock-tree run ``cts_base_l8`` stopped at global route with 4,131 of
overflow, all of it over the west column. The congestion report of a
diagnostic run named the nets in the gcells that have no vertical capacity:
123 nets, up to 58 gcells each, all crossing an SRAM upright.

::

   violation type: Vertical congestion   capacity:0 usage:1 overflow:1
   nets crossing without capacity, by the regions of their pins:
     55  sample channel + top strip west   (sample FIFO storage above smp0,
                                            capture and packer below it)
     36  rs5/rs1 channel + sample channel  (residual sample registers)
      9  rs5/rs1 channel + rs0/rs4 pins    (repair buffers on shared nets)
      5  rs4/rs0 channel + rs5/rs1 channel

Every west channel opened only eastward, because the column stood against
the core edge, and the placer, which does not see that no vertical layer
crosses an SRAM, split units across the banks. The west column now stands
48 um off the core edge behind a placement blockage, so every west channel
also opens westward, and the sample channel is 120 um wide, so that the
whole sample input fits in it. Global route on the new placement (commit
``918af6a``) ended with no overflow at all.

.. table:: Global route before and after the passage

   ==============================  ==============  ==============
   Item                            cts_base_l8     with passage
   ==============================  ==============  ==============
   overflow                        4,131           0
   wire length                     7,309,260 um    7,219,749 um
   highest region at placement     60.8%           61.6%
   ==============================  ==============  ==============

A fence that held the sample input in its channel was tried first and
dropped. The placer diverged (GPL-0305) after counting 190,014 um2 of fixed
area inside the 79,527 um2 fence:

::

   [INFO GPL-0015] Region area:                 79527.360 um^2
   [INFO GPL-0017] Fixed instances area:       190014.854 um^2
   [INFO GPL-0019] Utilization:                   -43.314 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

2 Repair at global route
========================

With the flow's own repair inside global routing, 265 hold endpoints
(-0.353 ns, mostly SRAM data inputs) took more than 20 minutes and reached
-0.042 ns at iteration 60, because every move is routed again. The run was
stopped. ``SKIP_INCREMENTAL_REPAIR`` is now set, and
``flow/scripts/eco_repair.tcl`` repairs slew, setup and hold on the routed
database with extracted parasitics, as a stage of its own.

3 Clock insertion delay
=======================

The latest clock pin arrived at 3.573 ns with placement parasitics and at
3.519 ns with global-route parasitics, against 3.0 ns. The tree builder
puts the 22 SRAM clock pins and 11 clock gates on one macro tree and delays
every branch to match the latest gated tree: ten delay buffers (1.0 ns)
stand before the register tree, and five to seven before each lane gate.
The residual and accumulation gates see no delay buffer, and their trees,
2.6 mm wide, take 1.9 ns from the gate to the registers. Four trials were
measured on the same placement with ``scripts/clock_insertion.tcl``.

.. table:: Clock insertion trials (latest clk pin, slow corner, ns)

   ==========================================  ==========  =============
   Trial                                       Placement   Global route
   ==========================================  ==========  =============
   flow settings (Metal2 to Metal5)            3.573       3.519
   a clone of each wide clock gate per column  3.525       -
   a buffer beside the clock pin, before CTS   4.996       -
   the same buffer, after CTS                  3.487       -
   ``-no_insertion_delay``                     4.352       -
   clock nets on Metal4 and Metal5             -           2.933
   ==========================================  ==========  =============

Placement estimates use the platform's clock wire of 2.49 ohm/um; global
route uses each layer's own figure, 2.54 ohm/um on Metal2 and 0.63 on
Metal4. Routing the clock nets on Metal4 and Metal5 is the fix, set in
``flow/scripts/route_capacity.tcl``; global route still had no overflow.
The two trial scripts are kept in ``runs/route_base_l8/``.

4 Detailed route of the first routed run
========================================

The first detailed route (commit ``fb4580e``, clock nets still on Metal2 to
Metal5) converged to 9 to 24 violations and then stayed there through the
stubborn-tile iterations. All lay on Metal2 along the pin edges of rs0 and
rs2:

::

   violation type: Short
     srcs: net:VDD net:net459
     bbox = (2327.9450, 302.3000) - (2328.3200, 302.5000) on Layer Metal2
   violation type: Short
     srcs: net:net76 net:u_datapath/net37224
     bbox = (136.2200, 303.1400) - (136.4200, 303.3400) on Layer Metal2

The pin edges of rs0 and rs2 lie at y 303.55 um, 0.93 um above the rail of
the row below, and the rows under the pin keep-out still carried rails, so
the grid's via stacks from TopMetal1 stood among the pin escapes. The rows
under every pin keep-out and under the west passage are now cut
(``flow/scripts/rows.tcl``).

5 Run of record
===============

``route_base_l8`` ran the flow of commit ``55bf50a`` on the synthesized
netlist of 0436181, on 8 threads. The floorplan and placement checks pass,
with a largest region density of 61.9%. After the tree and its repair,
setup slack was +0.06 ns and hold +0.03 ns on placement parasitics, with
1,488 hold buffers. Global route ended with no overflow and the latest
clock pin at 2.873 ns. Detailed route ended with no violation:

::

   [INFO DRT-0199]   Number of violations = 108.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The repair stage of section 6 printed setup slack +0.21 ns and hold
-1.06 ns at 984 endpoints before its repair, mostly SRAM data inputs. Those
figures were read without wire parasitics (section 7); sign-off read -4.189
ns of setup and -0.412 ns of hold.

6 Repair on the routed database
===============================

``flow/scripts/eco_repair.tcl`` repaired slew, setup and hold on the routed
database (34 buffers for fanout, 703 hold buffers) and then failed in its
detailed route. The first try stopped on wires that the router had written
itself into off-grid SRAM and port pins:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2626.32, 746.74)
                    end=(2626.08, 747.18), layer Metal2 on net net1743

With every SRAM and port net routed afresh as well (8,454 nets), the route
diverged, with 878,103 violations after its first iteration, and was
stopped. The stage is therefore left out of ``make final`` until it works,
and the hold misses stand.

7 After this record
===================

Fill, GDS, the full sign-off run in both modes and the own checks on the
final netlist were made afterwards on this run's layout; they are recorded
in ``runs/signoff_base_l8.rst``. The slack figures of section 5 were read
by ``eco_repair.tcl`` before it read its extracted parasitics back into
timing, so they were without wire parasitics: sign-off read setup -4.189 ns
and hold -0.412 ns on the same layout.
