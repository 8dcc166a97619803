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
with the change of ``2ff251b`` (section 3).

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

4 Sign-off
==========

The full ``signoff run signoff/alytus_pic_final.toml -D variant=final
--record -j 7`` on the GDS, both modes and every corner, failed one check::

   fail slew/func/typ_1p20V_25C: 384.94 ps (at most 150), u_datapath/u_accumulation_network/pipe_word[0][5]$_DFF_P_/CLK; 1 of 11931 pins over
   SIGNOFF FAIL alytus_pic-final (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

Every other check passed, ``frozen`` among them (outline, pins and pin
order of ``route_base_l8_lists`` unchanged). Of the nine own checks, eight
passed and ``check-floorplan`` failed (section 1).

.. table:: Sign-off figures of the final revision, release 1.2 and this run

   ===============================  =======================  =======================
   Figure                           route_final_l8_mends     route_final_l8_lists
   ===============================  =======================  =======================
   setup, slow corner               +0.128 ns                +0.334 ns
   hold, slow, typical, fast        +0.136, +0.135, +0.035   +0.118, +0.118, +0.050
   clock slew, typical corner       102.5 ps                 384.9 ps (over)
   port skew, slow corner (func)    0.176 ns                 0.104 ns
   clock insertion (own check)      2.938 ns                 2.605 ns
   static IR drop, VDD and VSS      0.104%, 0.104%           0.120%, 0.111%
   power, workload, typical         113.6 mW                 114.0 mW
   cell area                        1,733,082 um2            1,733,928 um2
   synthesized cells (sign-off)     93,295                   93,517
   wire length                      5,900,768 um             5,959,440 um
   mutants, default draw            26 of 30, 19 of 20       26 of 30, 19 of 20
   coverage, lines and branches     99.0%, 98.2%             99.0%, 98.2%
   DRC, LVS                         clean                    clean
   ===============================  =======================  =======================

The register ``pipe_word[0][5]`` hangs 510 um from its driver
(``clkbuf_4_5__f_u_datapath/network_clk``) on a branch net that runs 500 um
further on to four leaf buffers south-west of it, with the leaf buffer that
the repair stage gave ``pipe_word[0][1]``. It is within the stage's
distance of 600 um, so the stage did not take it, but it sees the slew of
the whole branch. The mutants' survivors are those of release 1.2 (9, 23,
30, 31 and control 92, ``runs/route_final_l8_mends.rst`` section 4).

5 Repair of the clock pin
=========================

The repair stage now holds a register on a branch net, one that also feeds
buffers or clock gates, to 400 um from its driver (commit ``9519f9e``). On
the filled routed databases this takes ``pipe_word[0][5]`` and
``pipe_word[0][1]`` in the final revision and no register in the base,
whose registers on branch nets lie within 375 um. The stage with this rule
has not yet been run to a sign-off of the final revision.

6 Not run
=========

The flow ran once, at 7 threads, and its repair stage twice from the same
routed and filled database, the first time stopped in its reroute. It
was not rebuilt from a clean checkout. No new placement was tried for the
regions over their bounds.
