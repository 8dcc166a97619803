.. ============================================================================
.. route_final_l8_caps.rst : final revision placed under density caps
.. ============================================================================

==========================================
Final revision placed under density caps
==========================================

1 Placement
===========

The free placement of ``route_final_l8_lists`` put three regions of the
final revision over the bounds of ``make VARIANT=final check-floorplan``
(strip rs5/rs1 63.7%, strip rs7/rs3 64.5% and channel sym1/sym0 66.2%),
while the same flow had met them on release 1.2's netlist. The placed cells
fill the 13 regions to 64.9% on average, and the bounds allow 1,518,199 um2
of cells in their 2,306,974 um2 of rows (65.8%), so there is about 1% of
room in all, and small changes of the netlist move single regions by one to
eight points.

The global placer counts the rest of a partial placement blockage as taken,
so a blockage with a maximum density caps the cells that settle under it.
``flow/scripts/place_density.tcl`` (a PRE_GLOBAL_PLACE hook) lays one over
each region named in ``PLACE_DENSITY_CAPS``, which ``flow/flow.mk`` sets
for the final revision only, and ``flow/scripts/after_global_place.tcl``
removes them before the scan chains are stitched, so the placed database
holds the base's blockages only. The base's placement has no caps. A
global placement at three threads of the netlist of ``9086fb5`` with the
three failing regions capped at 90% put them at 55 to 58% and showed that
the caps work. The global placer's result depends on its thread count, so
the hook holds it to three threads, the count at which the caps were set.

Each trial placed the floorplan of ``route_final_l8_lists``
(``3_2_place_iop.odb``) with one set of caps, through global placement,
resizing and legalisation, and was read with the floorplan check. Caps on
the three failing regions alone moved their cells into the field and the
top strips, and later rounds capped the regions that the round before had
filled. The table gives the rounds, the caps in percent and the regions
over their bounds.

.. table:: Placement trials (caps: S sym1/sym0, A strip rs5/rs1, B strip rs7/rs3, F field, E and W top strips, M smp1/smp0, P and Q strips rs4/rs0 and rs6/rs2)

   =====  ===================================================  =================================================
   Trial  Caps (%)                                             Over their bounds
   =====  ===================================================  =================================================
   v1     S 90, A 90, B 90                                     top strips 67.3%, 67.5%, field 67.4%
   v2     v1 and F 98                                          top strips 67.2%, 68.7%
   v4     S 90, A 92, B 92, F 98, E 98                         top strip west 68.1%
   w4     S 90, A 92, B 92, F 97, E 97, W 97                   channel smp1/smp0 63.4%
   x2     w4 and M 96                                          strips rs4/rs0 63.7%, rs6/rs2 63.5%
   x3     S 90, A 92, B 92, F, E, W, M 96.5                    field 66.5% (over before rounding)
   y3     S 93, A 94, B 95, F 96.5, E 97, W 97, M 98, P, Q 97  channel sym1/sym0 64.0%
   y4     S 92, A 94, B 94, F, E, W 96, M 97                   field 66.7%
   z1     x2 and P 97, Q 97                                    none
   z2     x3 and P 97, Q 97                                    field 67.2%
   z3     y3 and S 91                                          channel smp1/smp0 64.2%
   z4     x2 and P 96, Q 96                                    channel smp1/smp0 62.7%
   =====  ===================================================  =================================================

Twenty trials were placed in five rounds of four; the table leaves out
eight that failed in the same way as a neighbour (v3, w1 to w3, x1, x4, y1
and y2). One cap changed by half a point to a point moved other regions by
up to two points, so the caps are a setting that holds, not a margin. The
flow uses the caps of z1. ``make VARIANT=final FLOW_CORES=12 final`` from
an empty folder (``build/flow/final``) on the RTL of ``9086fb5`` and the
flow of ``a1c2775`` placed the netlist exactly as trial z1 (the same sha1
of ``3_3_place_gp.odb``, ``3_4_place_resized.odb`` and ``3_5_place_dp.odb``),
since the floorplan and the stages after global placement gave the same
databases at 3 and 12 threads. ``make VARIANT=final check-floorplan``
passes on it:

.. table:: Region densities at placement of the final revision

   ====================  ==========  =======================  =======================  ========
   Region                Rows (um2)  route_final_l8_lists     route_final_l8_caps      Bound
   ====================  ==========  =======================  =======================  ========
   channel rs4/rs0       41,458      56.2%                    57.1%                    62.5%
   strip rs4/rs0         49,498      55.7%                    61.7%                    62.5%
   channel rs5/rs1       41,458      55.4%                    57.9%                    62.5%
   strip rs5/rs1         49,498      63.7% (over)             61.4%                    62.5%
   channel rs6/rs2       41,458      55.8%                    56.7%                    62.5%
   strip rs6/rs2         49,638      55.4%                    60.6%                    62.5%
   channel rs7/rs3       41,458      59.1%                    60.4%                    62.5%
   strip rs7/rs3         49,638      64.5% (over)             59.4%                    64.5%
   channel smp1/smp0     80,064      60.6%                    62.1%                    62.5%
   channel sym1/sym0     47,445      66.2% (over)             60.4%                    62.5%
   top strip west        166,946     65.1%                    66.8%                    67.0%
   top strip east        189,857     66.9%                    66.4%                    67.5%
   field                 1,458,558   66.5%                    65.6%                    66.5%
   ====================  ==========  =======================  =======================  ========

The regions hold 1,488,926 um2 of cells against 1,498,078 um2 before. The
rows beside smp2 and desc, which belong to no region, hold 47,053 um2
against 39,068 um2, and the placed cells total 1,535,979 um2 against
1,537,146 um2.
Setup at placement with ideal clocks is +0.47 ns (-0.10 ns before).

The base's global placement with the flow of ``a1c2775``, run again at 7
threads from the floorplan of ``route_base_l8_lists``, wrote the same
``3_3_place_gp.odb`` as that run (sha1 ``45d64929``), so the hook leaves
the base as it was.

2 Global and detailed route
===========================

The global route had no overflow on any layer, with 50.7% of Metal2, 57.0%
of Metal3, 19.3% of Metal4 and 19.8% of Metal5 in use (50.5%, 57.4%, 19.4%
and 19.6% before), and 7,700,781 um of wire. Its repair and the check of
the final global routes ended with setup at -0.45 ns with global-route
parasitics, hold met and no slew or load violation at the limits::

   Total          2398819        807528           33.66%             0 /  0 /  0
   [INFO FLW-0511] final global routes, after the second repair: 0 slew and 0 load violations at the limits
   worst slack max -0.45
   worst slack min 0.12

The detailed route ended with no violation after two antenna rounds (54
antenna violations after the first route, 6 after the second, none after
the third), in 35 minutes at 12 threads. The whole flow took 85 minutes
from the empty folder.

3 Repair on the routed database
===============================

The repair stage read the extracted routed database with nothing to repair,
no register far from its clock driver among them, and handed the routed and
filled database to the finish unchanged::

   worst slack max 0.21
   worst slack min 0.05
   [INFO FLW-0502] violations on the extracted routed database: setup 0 hold 0 slew 0 load 0 {far clock} 0; fanout over the limit, diodes counted, 13
   [INFO FLW-0503] nothing to repair: 5_route.odb is 5_3_fillcell.odb unchanged

4 Sign-off
==========

The full ``signoff run signoff/alytus_pic_final.toml -D variant=final
--record -j 12`` on the GDS of the finish, both modes and every corner,
ended as follows::

   figures: bench_sweep_cycles=1078 bench_window_cycles=29675 synth_cells=93517 die_area_um2=4.6672e+06
   core_area_um2=4.6303e+06 cell_area_um2=1.7316e+06 wire_length_um=5.9526e+06 power_mw=113.84
   SIGNOFF PASS alytus_pic-final: 30 passed; not applicable: rebuilt, levels, faults, record

The ``frozen`` check passed on the outline, pins and pin order of
``route_base_l8_lists``, and all nine own checks passed on this database,
``check-floorplan`` and ``compare-floorplans`` among them. ``runs/signoff.csv``
holds the run's figures. The table gives them against the run before.

.. table:: Sign-off figures of the final revision

   ============================  =======================  =======================
   Figure                        route_final_l8_lists     route_final_l8_caps
   ============================  =======================  =======================
   own checks                    8 of 9 (check-floorplan  9 of 9
                                 failed)
   setup, slow corner            +0.314 ns                +0.207 ns
   hold, slow, typical, fast     +0.118, +0.118, +0.011   +0.145, +0.093, +0.049
   clock slew, typical corner    71.8 ps                  97.0 ps
   port skew, slow corner        0.104 ns                 0.284 ns
   clock insertion (own check)   2.651 ns                 2.703 ns
   static IR drop, VDD and VSS   0.120%, 0.111%           0.140%, 0.116%
   power, workload, typical      114.0 mW                 113.8 mW
   cell area                     1,733,968 um2            1,731,625 um2
   wire length                   5,959,510 um             5,952,649 um
   mutants, default draw         26 of 30, 19 of 20       26 of 30, 19 of 20
   coverage, lines, branches     99.0%, 98.2%             99.0%, 98.2%
   DRC, LVS                      clean                    clean
   ============================  =======================  =======================

The worst setup path runs from the sequencer's ``sweep[23]`` to a partial
sum of the residual (``runs/route_final_l8_caps/setup_func_slow.txt``), and
the worst hold path at the fast corner from the accumulation network's
``write_data[70]`` into replica bank rs6
(``runs/route_final_l8_caps/hold_func_fast.txt``). The mutants' survivors
are those of release 1.2 (9, 23, 30, 31 and control 92).

With ``signoff/pending`` empty, the release bars ran on both runs of
record, with the command lines of ``make release`` but by hand, the base's
at 3 threads beside this flow's route and the final revision's at 10
threads after its sign-off::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alytus_pic-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alytus_pic-final: 31 passed; not applicable: rebuilt, levels, faults

5 Not run
=========

The flow ran once, from an empty folder at 12 threads, with the global
placer held to 3. The base was not laid out again, since its placement has
no caps; its run of record stays ``route_base_l8_lists``. No ``make
signoff`` from a clean checkout was run on this flow. The caps were not
tried on any other netlist.
