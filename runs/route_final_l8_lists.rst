.. ============================================================================
.. route_final_l8_lists.rst : final revision with the list-slot mend
.. ============================================================================

==============================================
Final revision with the list-slot mend
==============================================

1 Synthesis and placement
=========================

The final revision carries the base's mend of the list slots
(``runs/route_base_l8_lists.rst`` section 1); its patch only moved one hunk
by two lines. The flow is ``make VARIANT=final FLOW_CORES=7 final`` from an
empty folder (``build/flow/final``) on the RTL and flow of ``9086fb5``,
beside the base's flow. The repair stage on the routed database ran again
with the changes of ``2ff251b`` (section 3) and ``9519f9e`` (section 5).

.. table:: Synthesis and placement against release 1.2's final revision

   ==================================  =======================  =======================
   Item                                route_final_l8_mends     route_final_l8_lists
   ==================================  =======================  =======================
   synthesized cells (sign-off)        93,295                   93,517
   utilization at floorplan            48.8%                    48.9%
   field, top strip east, top strip    66.1%, 67.3%, 66.3%      66.5%, 66.9%, 65.1%
   west
   strip rs7/rs3, strip rs5/rs1,       64.1%, 60.6%, 58.0%      64.5%, 63.7%, 66.2%
   channel sym1/sym0
   scan chains 0 to 6, chain 7         1,658 and 1,657, 331     1,658 and 1,657, 331
   ==================================  =======================  =======================

The placer is not fenced, and this placement is denser than the last one
in the strips beside the replica banks rs5/rs1 and rs7/rs3 and in the
channel between the symbol banks, and lighter in the top strips. ``make
VARIANT=final check-floorplan`` fails on three regions::

   FAIL  density strip rs5/rs1             49498      31542    63.7%    62.5%
   FAIL  density strip rs7/rs3             49638      32039    64.5%    64.5%
   FAIL  density channel sym1/sym0         47445      31429    66.2%    62.5%

The bounds were not changed. The run was carried through routing and
sign-off because the region bound is a routability estimate, and the route
below shows how these regions route. The miss stands in ``signoff/pending``
(``region_density_final``).

2 Global and detailed route
===========================

The global route had no overflow on any layer, with 50.5% of Metal2, 57.4%
of Metal3, 19.4% of Metal4 and 19.6% of Metal5 in use. Its repair left
setup at -0.15 ns on the estimate write-back's slot shift, with placement
parasitics, and hold met::

   worst slack max -0.15
   worst slack min 0.12

The detailed route ended with no violation after two antenna rounds (3
violations found after the first route).

3 Repair on the routed database
===============================

The repair stage read the extracted routed database with no setup, hold,
slew or load miss, and found the accumulation network's ``pipe_word[0][1]``
far from its clock driver again, as in release 1.2. Its first form also
took two antenna diodes on that branch net (``ANTENNA_101``,
``ANTENNA_103``) for far registers and gave each a leaf buffer of its own.
The stage was stopped, changed to skip antenna diodes (commit ``2ff251b``),
and run again from the same routed and filled database::

   worst slack max 0.33
   worst slack min 0.04
   [INFO FLW-0502] violations on the extracted routed database: setup 0 hold 0 slew 0 load 0 {far clock} 1; fanout over the limit, diodes counted, 9
   [INFO FLW-0506] u_datapath/u_accumulation_network/pipe_word\[0\]\[1\]$_DFF_P_: own leaf buffer clkbuf_leaf_eco_1_u_datapath\/network_clk on clknet_4_5__leaf_u_datapath\/network_clk
   [INFO RSZ-0038] Inserted 10 buffers in 8 nets.
   [INFO RSZ-0032] Inserted 32 hold buffers.
   [INFO FLW-0501] 43 cells new, resized or moved; 84 nets rerouted
   worst slack max 0.33
   worst slack min 0.05
   [INFO FLW-0504] repaired database written to 5_route.odb

Its round also buffered the 8 nets that OpenSTA reads over the fanout of 8
with their diodes counted, and repaired hold to its margin of 0.08 ns. Its
reroute needed one antenna round (377, 100, 97 and 0 violations, 2 antenna
violations, then 40, 7, 1 and 0).

4 First sign-off
================

The full ``signoff run signoff/alytus_pic_final.toml -D variant=final
--record -j 7`` on the GDS of the repair stage of ``2ff251b``, both modes
and every corner, failed one check::

   fail slew/func/typ_1p20V_25C: 384.94 ps (at most 150), u_datapath/u_accumulation_network/pipe_word[0][5]$_DFF_P_/CLK; 1 of 11931 pins over
   SIGNOFF FAIL alytus_pic-final (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

Every other check passed, ``frozen`` among them. The register
``pipe_word[0][5]`` hangs 510 um from its driver
(``clkbuf_4_5__f_u_datapath/network_clk``) on a branch net that runs 500 um
further on to four leaf buffers south-west of it, with the leaf buffer that
the repair stage gave ``pipe_word[0][1]``. It is within the stage's
distance of 600 um, so the stage did not take it, but it sees the slew of
the whole branch.

5 Repair of the clock pin and sign-off
======================================

The repair stage now holds a register on a branch net, one that also feeds
buffers or clock gates, to 400 um from its driver (commit ``9519f9e``). On
the filled routed databases this takes ``pipe_word[0][5]`` and
``pipe_word[0][1]`` in the final revision and no register in the base,
whose registers on branch nets lie within 375 um. ``make VARIANT=final
FLOW_CORES=7 final`` ran the changed stage from the same routed and filled
database, and the finish after it::

   [INFO FLW-0502] violations on the extracted routed database: setup 0 hold 0 slew 0 load 0 {far clock} 2; fanout over the limit, diodes counted, 9
   [INFO FLW-0506] u_datapath/u_accumulation_network/pipe_word\[0\]\[5\]$_DFF_P_: own leaf buffer clkbuf_leaf_eco_1_u_datapath\/network_clk on clknet_4_5__leaf_u_datapath\/network_clk
   [INFO FLW-0506] u_datapath/u_accumulation_network/pipe_word\[0\]\[1\]$_DFF_P_: own leaf buffer clkbuf_leaf_eco_2_u_datapath\/network_clk on clknet_4_5__leaf_u_datapath\/network_clk
   [INFO FLW-0501] 44 cells new, resized or moved; 85 nets rerouted
   worst slack max 0.31
   worst slack min 0.01
   [INFO FLW-0504] repaired database written to 5_route.odb

Its reroute needed one antenna round (385, 100, 99 and 0 violations, 1
antenna violation, then 29 and down to 0). The full sign-off run with
``--record -j 12`` on the new GDS ended as follows::

   figures: bench_sweep_cycles=1078 bench_window_cycles=29675 synth_cells=93517 die_area_um2=4.6672e+06
   core_area_um2=4.6303e+06 cell_area_um2=1.734e+06 wire_length_um=5.9595e+06 power_mw=114.02
   SIGNOFF PASS alytus_pic-final: 30 passed; not applicable: rebuilt, levels, faults, record

The ``frozen`` check passed on the outline, pins and pin order of
``route_base_l8_lists``. Of the nine own checks, eight passed on this
database and ``check-floorplan`` failed (section 1), so the final revision
is not signed off. ``runs/signoff.csv`` holds the run's figures.

.. table:: Sign-off figures of the final revision

   ============================  =====================  =====================  =====================
   Figure                        route_final_l8_mends   first sign-off         route_final_l8_lists
                                                        (``2ff251b``)          (``9519f9e``)
   ============================  =====================  =====================  =====================
   setup, slow corner            +0.128 ns              +0.334 ns              +0.314 ns
   hold, slow, typical, fast     +0.136, +0.135,        +0.118, +0.118,        +0.118, +0.118,
                                 +0.035                 +0.050                 +0.011
   clock slew, typical corner    102.5 ps               384.9 ps (over)        71.8 ps
   port skew, slow corner        0.176 ns               0.104 ns               0.104 ns
   clock insertion (own check)   2.938 ns               2.605 ns               2.651 ns
   static IR drop, VDD and VSS   0.104%, 0.104%         0.120%, 0.111%         0.120%, 0.111%
   power, workload, typical      113.6 mW               114.0 mW               114.0 mW
   cell area                     1,733,082 um2          1,733,928 um2          1,733,968 um2
   synthesized cells             93,295                 93,517                 93,517
   wire length                   5,900,768 um           5,959,440 um           5,959,510 um
   mutants, default draw         26 of 30, 19 of 20     26 of 30, 19 of 20     26 of 30, 19 of 20
   coverage, lines, branches     99.0%, 98.2%           99.0%, 98.2%           99.0%, 98.2%
   DRC, LVS                      clean                  clean                  clean
   ============================  =====================  =====================  =====================

The fast corner's hold fell to +0.011 ns, on the accumulation network's
tree into ``write_data[46]`` (``runs/route_final_l8_lists/hold_func_fast.txt``),
and the repair stage acts only below zero. The
mutants' survivors are those of release 1.2 (9, 23, 30, 31 and control 92,
``runs/route_final_l8_mends.rst`` section 4).

6 Not run
=========

The flow ran once, at 7 threads, and its repair stage three times from the
same routed and filled database: the first time stopped in its reroute, the
second with the stage of ``2ff251b`` and the third with that of
``9519f9e``. It was not rebuilt from a clean checkout. No new placement was tried for the
regions over their bounds.
