.. ============================================================================
.. route_base_l8_recheck.rst : slew and load repaired on the final global routes
.. ============================================================================

===================================================
Slew and load repaired on the final global routes
===================================================

1 The misses
============

Both runs of record, ``route_base_l8_hold`` and ``route_final_l8_hold``,
failed ``electrical`` at the slow corner and nothing else:

::

   base:  fail slew/func/slow_1p08V_125C: 8 pins over; worst u_sequencer/place28572/A 2.781 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sequencer/place28573/X 434.9 fF (at most 300)
   final: fail slew/func/slow_1p08V_125C: 1 pins over; worst u_datapath/u_residual/replica_captured[89]$_DFF_P_/SCD 2.535 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_datapath/u_residual/replica_captured[249]$_DFF_P_/Q 384.4 fF (at most 300)

2 Diagnosis
===========

The nets were read in the routed databases, their guides and wires by
layer (an OpenROAD Python session on ``6_final.odb``):

.. table:: The worst net of each revision

   =========================  ==========================  ==========================
   Item                       u_sequencer/net28572        sym_data[4]
                              (base)                      (final)
   =========================  ==========================  ==========================
   driver                     place28573, sg13g2_buf_1    output10843, sg13g2_buf_1
   loads                      7 cells                     the port (20 fF)
   span of the pins           138 x 246 um                11 x 291 um
   guide box                  x 21.6 to 799.2 um          x 1,843.2 to 2,649.6 um
   routed wire                1,819 um, 1,371 on Metal5   2,001 um, 1,357 on Metal5
   extracted load, slow       434.9 fF                    363.2 fF
   =========================  ==========================  ==========================

Neither net is slow per micron (0.17 to 0.24 fF/um); each is long. Its
global route goes round an SRAM (smp0 on the west, sym0 on the east) rather
than over it, and detailed routing follows the guide. The symbol output
buffer sits beside its register in the top strip, 291 um north of its pin
in the symbol channel, with sym0 between them.

The global-route stage repairs slew and load once, on the routes of the
clocked placement, and then repairs setup and hold (724 hold buffers in the
base, 799 in the final revision). The nets that these repairs change are
routed again incrementally, and nothing checks them afterwards. Read on the
stage's own database (``5_1_grt.odb`` of each run, parasitics estimated
from its global routes with the fitted wire RC), both nets were already
over their limits before detailed routing:

::

   base  (route_base_l8_hold, 5_1_grt.odb):  u_sequencer/place28573/X  0.396 pF, limit 0.30
                                             u_sequencer/_1127_/A2     2.52 ns,  limit 2.51
   final (route_final_l8, 5_1_grt.odb):     output10843/X             0.426 pF, limit 0.30
                                             replica_captured[249]/Q   0.42 pF
                                             output10828/X             0.42 pF

So the miss is the stage's order, not the estimate: repair at half the
limits had never seen these routes.

3 The fix
=========

``flow/scripts/route_recheck.tcl`` (``POST_GLOBAL_ROUTE_TCL``, commit
``2d4b44b``) repairs slew and load again on the final global routes, with
the stage's margins, and routes the changed nets incrementally, until a
round changes no cell (at most four rounds); then it repairs hold again
with the stage's margin of 0.12 ns, repairs antennas on the new nets, and
prints the slew and load violations at the limits before and after. Tried
first on ``route_base_l8_hold``'s ``5_1_grt.odb``: 2 slew and 1 load
violations before, 32 cells new or resized in the first round, none in the
second, 16 hold buffers, then none.

Each revision was then routed again from its own ``4_cts.odb`` (the tree of
``route_base_l8_release`` and of ``route_final_l8``), on 7 threads each, side
by side: ``route_base_l8_recheck`` in ``build/flow/run12`` and
``route_final_l8_recheck`` in ``build/flow/final3``. The flow's scripts are
those of commit ``2d4b44b``; the stages up to the tree are unchanged in
content.

.. table:: The second repair in the runs

   ===============================  =====================  =====================
   Item                             Base                   Final
   ===============================  =====================  =====================
   violations at the limits before  2 slew, 1 load         6 slew, 3 load
   round 1                          37 cells (33 buffers)  28 cells (25 buffers)
   round 2                          2 cells                1 cell
   round 3                          0                      0
   hold buffers after               16                     17
   violations at the limits after   0, 0                   0, 0
   setup, global-route estimate     +0.33 ns               +0.09 ns
   hold, global-route estimate      +0.12 ns               +0.12 ns
   ===============================  =====================  =====================

The stage's first repair came out as in the runs before it (971 buffers and
724 hold buffers in the base), so the second repair is the only change.

4 Results
=========

Both flows ended with no detailed-route violation and no slew or load
violation in the flow's own final report. The base's global-route step took
31 min and its detailed route 47 min; the final revision's 34 and 71 min,
both side by side on 7 threads each.

Each revision was then signed off in full, both modes and every corner, on
7 threads each side by side, with ``--record`` (about 50 min each):

::

   SIGNOFF PASS alytus_pic-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_sweep_cycles=1078 bench_window_cycles=29624 synth_cells=83624 die_area_um2=4.6672e+06
   cell_area_um2=1.5704e+06 wire_length_um=5.4601e+06 power_mw=110.17 setup_slack_ns=0.56871 hold_slack_ns=0.024277

   SIGNOFF PASS alytus_pic-final: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_sweep_cycles=1078 bench_window_cycles=29639 synth_cells=93347 die_area_um2=4.6672e+06
   cell_area_um2=1.7508e+06 wire_length_um=5.8978e+06 power_mw=116.75 setup_slack_ns=0.44503 hold_slack_ns=0.031628

A first full run of the base without ``--record`` had passed every other
check and failed ``record`` only, since ``runs/signoff.csv`` held no row for
the new run; the final revision's first run was stopped for the same reason
and started again with ``--record``.

.. table:: Sign-off against the previous runs of record

   ================================  ==================  ===================  ==================  ===================
   Item                              Base, _hold         Base, _recheck       Final, _hold        Final, _recheck
   ================================  ==================  ===================  ==================  ===================
   verdict                           OPEN, electrical    PASS                 OPEN, electrical    PASS
   setup, slow corner                +0.574 ns           +0.569 ns            +0.417 ns           +0.445 ns
   hold, slow, typical, fast         +0.127, +0.083,     +0.127, +0.084,      +0.148, +0.087,     +0.137, +0.094,
                                     +0.029 ns           +0.024 ns            +0.025 ns           +0.032 ns
   slew and load                     9 pins over         met                  4 pins over         met
   worst signal slew, slow           2.781 ns            0.371 ns (SRAM pin,  2.535 ns            0.501 ns (SRAM pin,
                                                         limit 0.595)                             limit 0.595)
   clock slew, typical corner        86.3 ps             84.5 ps              113.3 ps            112.7 ps
   port skew, slow corner            0.166 ns            0.152 ns             0.281 ns            0.270 ns
   clock insertion (own check)       2.619 ns            2.617 ns             2.607 ns            2.599 ns
   IR drop, VDD and VSS              0.115%, 0.094%      0.115%, 0.094%       0.263%, 0.220%      0.266%, 0.222%
   DRC, LVS, antennas, routing       clean               clean                clean               clean
   power, workload, typical          110.2 mW            110.2 mW             116.7 mW            116.8 mW
   cell area                         1,569,500 um2       1,570,400 um2        1,750,100 um2       1,750,800 um2
   mutants, both draws' bars         27/30, 18/20        27/30, 18/20         26/30, 19/20        26/30, 19/20
   ================================  ==================  ===================  ==================  ===================

``signoff run --release`` on the same databases, on 7 threads each side by
side (27 and 33 min), compared the figures with the record and ended as
follows:

::

   SIGNOFF PASS alytus_pic-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS alytus_pic-final: 31 passed; not applicable: rebuilt, levels, faults

The frozen outline, pins and pin order pass for the final revision against
``route_base_l8_recheck``, and ``make compare-floorplans`` passes. The own
checks pass on both runs, except the final revision's ``check-floorplan``,
whose placement is that of ``route_final_l8`` (utilization 49.5% against 47
to 49%, ``region_budget_final``). ``make handoff`` built the 13 views of
each revision from these runs, and the two LEF abstracts are identical.

The worst paths (``setup_*_slow.txt``, ``hold_*_fast.txt``), the layout,
the congestion map and the clock tree of each run are in
``runs/route_base_l8_recheck/`` and ``runs/route_final_l8_recheck/``.

5 Repair on the routed database
===============================

``make eco`` (``flow/scripts/eco_repair.tcl``) stays out of ``make final``.
This run does not need it, but the stage is the one that the plan of
closure asks for, and the logs of its last attempt (``eco_run3``, on
``route_base_l8``) were read again against the flow's own detailed route:

- In the flow's ``5_2_route`` step, each detailed route after an antenna
  repair reads the routed database in the same session, assigns tracks on
  every guide (238,208 vertical and 384,221 horizontal wires) and starts
  with 757 violations in its first iteration, which it clears in minutes.
  So the router does route incrementally over its own wires within one
  session.
- The ECO, in a session of its own from ``5_3_fillcell.odb``, stopped on
  DRT-1010 (a diagonal step into an off-grid SRAM or port pin) on nets it
  had not touched, and with those 4,522 nets' wires destroyed it assigned
  tracks on as many guides (240,799 and 390,159) but reached 479,857
  violations at 60% of its first iteration.

- ``route_base_l8_recheck``'s ``5_2_route.odb``, read in a session of its
  own and routed again with no change (``detailed_route
  -droute_end_iter 3``, 2 threads), read every wire without DRT-1010: its
  iterations read 63, 63, 63 and 1 violations, in about 20 min. So a
  routed database read from its file routes incrementally too, and the
  diagonal steps of ``eco_run3`` came from that older run's database or
  from the ECO's own edits, not from the reading as such.

The stage is therefore to be tried again on this release's databases.
It was, and it became a stage of ``make final`` at commit ``d55011e``:
``runs/route_eco_stage.rst``.

6 From a clean checkout
=======================

``make signoff`` was started in a clean clone of commit ``5b8d209`` with an
empty build folder, both flows side by side on 7 threads each. The base
flow ended in 1 h 24 min. Every stage's database has the same checksum as
in ``build/flow/run12`` except ``5_1_grt.odb``, and the routed and final
databases are identical byte for byte (sha1 of ``6_final.odb``
``801a016f07e28c52...``, also ``6_final.def``, ``6_final.v`` and
``1_2_yosys.v``), so the base's run of record rebuilds from the committed
files. The final revision's flow ended in 1 h 49 min, side by side with
the base's, and its ``6_final.odb``, ``6_final.def`` and ``6_final.v`` are
identical byte for byte to those of ``build/flow/final3``; its
``1_2_yosys.v`` differs only in the source paths of the ``src`` attributes,
since the patched RTL is named by its absolute path. Both sign-off runs had
not ended when the machine's runs were stopped, which ended them.

The same ``make signoff`` was then run again in that clone (with
``PAIR_CORES=5``, to leave cores for other runs). It found both flows up to
date and ran both revisions' own checks and full sign-off side by side:

- base: ``SIGNOFF PASS alytus_pic-base: 29 passed``; own checks
  ``check-floorplan``, ``check-placed``, ``check-routed``,
  ``clock-insertion-final``, ``scan-shift`` and ``four-state`` all PASS;
- final revision: ``SIGNOFF PASS alytus_pic-final: 30 passed`` (``frozen``
  among them); own checks PASS except ``check-floorplan`` (utilization
  49.5%, four regions from 63.3% to 70.1%, ``region_budget_final``);
- figures line equal to the runs of record's (setup +0.56871 and
  +0.44503 ns, hold +0.024277 and +0.031628 ns, 110.17 and 116.75 mW), and
  ``record`` passed on both;
- the target's last line: ``make signoff: base PASS, final FAIL``, the
  failure being the final revision's ``check-floorplan`` alone.
