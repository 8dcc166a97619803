.. ============================================================================
.. route_final_l8.rst : final revision routed in the base floorplan
.. ============================================================================

===========================================
Final revision routed in the base floorplan
===========================================

1 The run
=========

``route_final_l8`` (``build/flow/final``) is the first run of the final
revision from synthesis to GDS: the base RTL with ``eco/final/rtl.patch``
applied by ``make final-rtl``, built by ``make VARIANT=final`` with the
base's configuration and scripts of commit ``d01bdec`` unchanged, 8 threads
to placement and 7 from the tree on, side by side with the base run
``route_base_l8_release``. Its floorplan is built by the base's own
scripts, and ``scripts/compare_floorplans.tcl`` shows it equal to the
base's: the 14 SRAMs at the same origins and orientations, and the 8,882
supply shapes on Metal5 and the 70 on TopMetal1 the same.

2 Stages
========

The table sets the final revision beside the base run of the same scripts.

.. table:: Stages of the two revisions

   ===============================  =====================  =====================
   Item                             route_base_l8_release  route_final_l8
   ===============================  =====================  =====================
   synthesized cells (sign-off)     83,624                 93,347
   utilization                      44.1%                  49.5%
   largest region density           62.1%                  70.1% (top strip east)
   far registers moved, leaves new  45, 1                  48, 2
   hold buffers of the tree         678                    694
   global-route overflow            0                      0
   Metal2 and Metal3 usage          48.5%, 54.3%           50.5%, 57.3%
   setup at global route            +0.36 ns               +0.07 ns, after repair
                                                           of 79 endpoints
   hold buffers at global route     164                    181
   detailed route                   51 min, 0 violations   62 min, 0 violations
   setup, flow's final report       +0.93 ns               +0.64 ns
   ===============================  =====================  =====================

The final revision places at 49.5% against the about 48% of the
specification, because its patch adds 11.9% of synthesized area against
about 8% planned. Four regions stand above the base's bound of 62.5%
(``make VARIANT=final check-floorplan``):

::

   FAIL  utilization                  49.5% (1277827 um2 of cells over 2581455 um2 outside the SRAMs; target 47 to 49%)
   FAIL  density channel smp1/smp0         80064      50665    63.3%
   FAIL  density top strip west           166946     116806    70.0%
   FAIL  density top strip east           189857     133095    70.1%
   FAIL  density field                   1458558     969452    66.5%

They route globally with no overflow and in detail with no violation, and
DRC is clean, so the base floorplan stands for the final revision.

3 Sign-off
==========

The full ``signoff run signoff/alytus_pic_final.toml -j 7`` on this run's
GDS, both modes, every corner:

::

   SIGNOFF FAIL alytus_pic-final (not signed off): 28 passed; failed: slack, electrical, record;
   not applicable: rebuilt, levels, faults
   figures: bench_sweep_cycles=1078 bench_window_cycles=29639 synth_cells=93347 die_area_um2=4.6672e+06
   cell_area_um2=1.7401e+06 wire_length_um=5.8816e+06 power_mw=116.61 setup_slack_ns=0.35038 hold_slack_ns=-0.01203

``frozen`` passed: outline, pins and pin order are the base's, with no
change. ``record`` failed because ``runs/signoff.csv`` had no row for the
final revision yet. The misses are:

::

   fail hold/func/fast_1p32V_m40C: -0.012018 ns (at least 0),
     u_datapath/u_accumulation_network/write_address[1]$_DFF_P_/Q to u_datapath/u_rs5/u_macro/A_ADDR[1];
     2 of 25812 endpoints miss, by 0.01454 ns in all
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
     u_datapath/u_residual/replica_captured[249]$_DFF_P_/Q 361 fF (at most 300), output10843/X 360 fF (at most 300)

Both are of the kind the base showed before: a hold miss at an SRAM input
at the fast corner, and long nets whose extracted load exceeds what repair
at global route saw with half the limit as margin. ``output10843`` is the
``sg13g2_buf_1`` that drives ``sym_data[4]``, placed at (2,637.1,
1,595.2) um. Setup (+0.350 ns), clock slew (111.3 ps), port skew
(0.281 ns), IR drop (0.168% VDD, 0.223% VSS), DRC, LVS, antennas,
equivalence, crossings, the gate-level bench, coverage (98.9% of lines,
98.3% of branches) and mutants (26 of 30, 19 of 20) pass. Power in the
workload is 116.6 mW at the typical corner, 6.0% above the base.

The own checks: clock insertion 2.589 ns, routed layers, placement, the
four-state run and the floorplan comparison pass. The scan shift passes in
all eight chains. Its capture run first failed in 7 chains, on a fault of
the testbench that unequal chain lengths (1,719 and 1,720 flops) exposed
(``runs/route_base_l8_release.rst`` section 5), and passes since.
``check-floorplan`` fails on the utilization and the four regions above.

4 Next
======

``route_final_l8_hold`` routes this run's tree again with the hold margin of
0.12 ns at global route, as the base does in ``route_base_l8_hold``.
