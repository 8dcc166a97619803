.. ============================================================================
.. signoff_base_l8.rst : the first full sign-off run and what it changed
.. ============================================================================

===================================================
First full sign-off run of the base revision
===================================================

1 The run
=========

``signoff run signoff/alytus_pic.toml -j 10`` ran every check, in both
modes (``func`` and ``shift``) and at the three corners of the limits file,
on the GDS of the run ``route_base_l8`` (flow of commit ``55bf50a``, RTL of
``0436181``, no repair after routing). It took 3,508 s, most of it in the
kit's DRC deck. Its verdict was ``SIGNOFF FAIL``: 24 checks passed, six
failed, and four had nothing to judge.

.. table:: Checks that passed

   ============  =============================================================
   Check         Figure
   ============  =============================================================
   lock          2 of 2 items
   design        14 of 14 items
   bench         12 of 12 items
   coverage      lines 99.391% (1,306 of 1,314), branches 98.694% (529 of 536)
   mutants       26 of 30 caught, 18 of 20 control mutants caught
   gatesim       16 of 16 (eight tests on the synthesized and the final
                 netlist, four seeds each)
   equiv         34 of 34 outputs, 10,887 registers and 4,198 macro inputs
                 proved equal to the synthesized netlist (scan_en = 0,
                 scan_mode = 0)
   crossings     5 of 5: reset crossings, the sample FIFO's Gray pointers
                 and its 264 qualified storage crossings
   size          2 of 2 items
   placement     3 of 3 items
   antenna       0 nets break an antenna rule
   structure     6 of 6 items
   grid          7 of 7 items
   parasitics    3 of 3 items
   corners       12 of 12 items
   macros        15 of 15 items
   constrained   19 of 19 items
   exceptions    3 of 3 items
   sdc           23 of 23 items
   power         111.2 mW, workload run, ``func``, typical corner; 100% of
                 326,363 pins annotated
   routing       6 of 6 items
   lvs           0 opens, 0 shorts, 0 faults at the macros' edges
   rtl           6 of 6 items
   goals         2 of 2 items
   ============  =============================================================

``levels`` and ``faults`` had nothing to judge (no hardened block, no fault
list), and ``frozen`` and ``rebuilt`` were not configured.

2 Misses
========

.. table:: Checks that failed, with their figures and causes

   ===========  ==================================================  ==========================================
   Check        Figure                                              Cause
   ===========  ==================================================  ==========================================
   slack        setup -4.189 ns at the slow corner, 571 of 22,792   the flow skipped repair at global route
                endpoints, 746.3 ns in all; 425 of them in          (``SKIP_INCREMENTAL_REPAIR = 1``), so the
                ``u_symbol_path/u_output``                          long nets of the symbol output path kept
                                                                    weak drivers: ``_0971_`` (a221oi_1) drove
                                                                    0.27 pF at a 5.3 ns slew
   slack        hold -0.412 ns (slow), -0.248 (typical), -0.224     hold was repaired only after the tree, on
                (fast); 130, 133 and 229 endpoints, nearly all      placement parasitics, with 0.03 ns of
                SRAM data, address and enable pins                  margin; the routed clock to the SRAM pins
                                                                    arrives later than that estimate
   electrical   slew 304 pins over at the slow corner (6.59 ns      the same missing repair at global route;
                worst), capacitance 92 pins (450.9 fF worst),       the fanout is the top buffer of the gated
                fanout 1 pin: ``clkbuf_0_u_symbol_path/             symbol clock, which drove sixteen branch
                processor_clk`` drove 16 (at most 8)                buffers
   clocks       clock slew 275.4 ps at the typical corner, 137 of   legalisation after the tree moved 172 leaf
                10,887 clock pins over 150 ps                       buffers more than 20 um outside their
                                                                    registers' box (up to 305 um), out of the
                                                                    channels to the next free rows beyond an
                                                                    SRAM; the worst leaf net carried 0.32 pF
   drc          NW.b1 428, NBL.d 225, NBL.c 29, all along the east  cells stand 1.28 um from that edge, where
                edge of ``u_descriptor_bank/u_desc`` (x 1,716.64)   the SRAM's wells reach the boundary; at
                                                                    the other side edges the same gap passed,
                                                                    by the rows' phase against the macro
   ir           configuration error: feed point TopMetal1 (29.0,    the feed points were generated from a
                37.8) lies on no VDD wire                           floorplan before the west passage, which
                                                                    removed that strap
   record       ``runs/signoff.csv`` had no row                     no run had been made with ``--record``
   ===========  ==================================================  ==========================================

The run's figures line: ``synth_cells=83520 die_area_um2=4.6672e+06
core_area_um2=4.6303e+06 cell_area_um2=1.5998e+06 wire_length_um=5.5483e+06
power_mw=111.22 period_ns=8.695 setup_slack_ns=-4.1886 hold_slack_ns=-0.4118
timed_endpoints=49747``.

The flow's own final report had read -3.08 ns of setup on the same layout,
and the routed-database stage ``flow/scripts/eco_repair.tcl`` had printed
+0.21 ns "before repair": that script extracted parasitics but never read
them into timing, so its figure was without wire parasitics. It now writes
and reads the extracted SPEF.

3 Re-runs and own checks on the same layout
===========================================

With the feed points generated again from the floorplan of the same run
(``make power-sources``), ``signoff run --only ir`` passed: static drop
0.216% on VSS (2.59 mV) and 0.163% on VDD (1.95 mV), against 3%, at 385 and
420 feed points under the chip's TopMetal2 straps.

The project's own checks on the final layout of ``route_base_l8``:

.. table:: Own checks

   ======================  ======  ================================================
   Check                   Result  Figure
   ======================  ======  ================================================
   check-routed            pass    101,266 nets routed, 0 unrouted; nothing above
                                   Metal5 but the grid's 70 TopMetal1 straps;
                                   nothing on TopMetal2
   clock-insertion-final   pass    2.913 ns at ``u_datapath/u_smp1/u_macro/A_CLK``
                                   (22 SRAM pins 2.408 to 2.913 ns, 10,556
                                   registers 1.975 to 2.897 ns), within 3.0 ns
   scan-shift              pass    8 chains (7 x 1,508 and 331 flops), 512 bits
                                   each, on ``6_final.v``
   four-state              pass    desc_ready, sym_valid and scan_out known in 415
                                   samples after both resets
   ======================  ======  ================================================

4 Changes for the next runs
===========================

- Repair at global route (``SKIP_INCREMENTAL_REPAIR = 0``) and a hold
  margin of 0.08 ns after the tree (``flow/backend.mk``). Global routing asks
  for 0.02 ns (``flow/scripts/route_capacity.tcl``), since with 0.08 ns its
  repair stayed at +0.029 ns on one scan input for 80 buffers.
- Clock buffers over the fanout limit are cloned, and leaf buffers more than
  20 um outside their registers' box are moved back and legalised again
  (``flow/scripts/cts_fanout.tcl``). On the tree of ``route_base_l8_grt``
  this left 7 of 172 such buffers.
- The east edge of ``u_descriptor_bank/u_desc`` keeps 5 um free of rows,
  cut after global placement (``flow/scripts/place_wells.tcl``). Two tries
  that cut the rows at the floorplan changed the global placement and broke
  the region density target of 62%: a keep-out at every SRAM side edge
  raised the sample channel to 62.2%, and one at this edge alone to 63.6%
  with the top strip west at 62.8% (against 59.9% and 61.2% in
  ``route_base_l8``). The design stands at about 62% after placement
  everywhere (the placer's own utilization is 62.1%), so any change to the
  global placement moves a region across the target.
- Feed points generated again (``signoff/alytus_pic.sources.toml``).
- The settings from the tree on moved to ``flow/backend.mk``, so that a
  change to them keeps the placement.

5 Repair on the routed database, second try
===========================================

``flow/scripts/eco_repair.tcl`` was run again on the routed database of
``route_base_l8_grt`` (the placement of ``route_base_l8`` with repair at
global route and the 0.08 ns hold margin after the tree), now with the
extracted parasitics read into timing, unchanged cells locked during
legalisation and only the nets of new, resized or moved cells rerouted.

::

   Before repair
   worst slack max -1.20
   worst slack min -0.16
   tns max -69.17

Its repair reached setup +0.019 ns and hold +0.080 ns with 249 hold
buffers (326 cells new, resized or moved). Its detailed route stopped
before routing:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2641.03, 826.98)
                    end=(2641.44, 826.56), layer Metal2 on net net9757

The router's own wires into off-grid SRAM and port pins hold extended
points (4,429 SRAM nets and 139 port nets), and it reads some of them back
as diagonal steps. With all of them routed afresh on their global-route
guides (5,192 nets), the first iteration reached 479,857 violations at 60%
and the run was stopped, as the first try had diverged at 878,103. The
stage stays out of ``make final``. What it would have repaired is repaired
at global route instead, with the margins below.

6 Global-route repair against routed parasitics
===============================================

On ``route_base_l8_grt`` the repair at global route had closed setup
(-0.02 ns) and left 7 slew pins, but the extracted routed database read
-1.20 ns: the symbol output path's nets were 1.5 to 1.7 times slower than
their global-route estimate (``u_symbol_path/u_output/_1129_`` 2.65 ns at
global route, its neighbours 3.5 to 4.3 ns extracted, against 2.51 ns).
Those registers sit on both sides of sym0, whose nets cross the SRAM on
Metal5 alone. The repair inside global routing now aims at half the slew
and load limits (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 50 in
``flow/scripts/route_capacity.tcl``). Only global routing gets the
margins: set for the whole flow, they would change the placement stage's
repair and with it the region densities.
