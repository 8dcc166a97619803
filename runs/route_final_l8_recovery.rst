.. ============================================================================
.. route_final_l8_recovery.rst : final revision's area recovered and routed
.. ============================================================================

=============================================
Final revision's area recovered and routed
=============================================

1 The patch's area
==================

The first patch of the final revision (``route_final_l8_recheck``) placed at
49.5% utilization against the specification's about 48%, because it added
138,391 um2 of synthesized cells, 12.2% of the base's 1,138,979 um2 (the
figures of this record are from ``flow/scripts/unit_report.tcl`` and
``unit_kinds.tcl`` on ``1_synth.odb``, buffers and tie cells left out). The
target was about 1,239,000 um2, so about 38,700 um2 less. The table gives
where the patch's area went, by unit and by kind of cell.

.. table:: First patch against the base, synthesized area (um2)

   ======================  ==========  ========  ========  ========  ==========
   Unit                    Flip-flops  Muxes     XOR       Other     Total
   ======================  ==========  ========  ========  ========  ==========
   lanes (x8)              +39,583     -3,484    +2,714    +37,330   +76,143
   symbol processor        +29,394     +1,325    +3,281    +22,630   +56,628
   sequencer and loader    +1,715      +328      +44       +320      +2,406
   others                  +1,517      +341      +217      +1,136    +3,214
   total                   +72,209     -1,490    +6,256    +61,416   +138,391
   ======================  ==========  ========  ========  ========  ==========

Flip-flops are half of it: 808 more in the lanes (101 a lane) and 600 more
in the symbol processor. Of a lane's 101, 80 held the previous stage's
estimates, 40 in the shadow for the next sweep and 40 in the active set,
beside the 80 that the base already spends on the stage's own estimates.
Each of them also needs a hold multiplexer, which synthesis builds from
other logic. In the symbol processor, 384 are the slot sums (two 24 bits
for each of 8 lanes), which the specification's format fixes, 119 carry D',
the estimate and the lane number to the decision, and 67 held the slot total
for one cycle before the measured estimate.

2 The changes
=============

The sweep and window budgets left room: the bench measured 1,078 of 1,088
cycles a sweep and 29,639 of 30,666 a window. Two changes were made
(specification 12.3, 12.7 and 12.12, reviewed as section 7 of
``doc/design_review.rst``):

- Estimate loads at the start of each sweep. The lanes' shadows keep only
  the descriptor fields, which the code expansion needs 70 cycles ahead.
  The sequencer reads each lane's estimates for the running sweep into its
  active sets in the cycles right after sweep_start, then the next sweep's
  descriptors. A lane starts a respread product once its own estimate has
  arrived. This removes both shadow estimate sets, 80 flip-flops a lane,
  and the one-group window's second read of its estimates after each
  despread sweep.
- The slot sum starts from the rounding term 2^10 of the measured estimate,
  so g is saturated from the sum of the slot's last symbol in the same
  cycle, and the register stage of the slot total (67 flip-flops) goes.

The schedule left the loads enough time. A scratch probe in the lanes over
the 14 runs of ``make final-bench`` (not committed) measured when each
lane's estimate word arrives and when it is first used:

.. table:: Estimate arrival against first use, cycles after sweep_start

   ================  ==================  =========================
   Sweep             Last lane's word    Earliest first use
   ================  ==================  =========================
   despread          12                  25 (result of symbol 0)
   respread          20                  48 (first replica sample)
   ================  ==================  =========================

The same probe found no abort and no window start while loads were still
running in any of the 14 runs, so the case of finding G1 (loads cut by the
next window) is covered by argument only.

3 Synthesis and placement
=========================

The final revision was synthesized and placed in the base floorplan, at 8
threads (``build/flow/final_a``) and again at 7 from an empty folder
(``build/flow/final_b``); both placements gave the same figures.

.. table:: Before and after the changes

   ==================================  ===================  ===================
   Item                                First patch          Recovered
   ==================================  ===================  ===================
   patch, synthesized                  +138,391 um2         +91,767 um2 (8.1%)
   synthesized cells (unit report)     87,336               85,328
   utilization at floorplan            49.5%                47.7%
   largest region density              70.1%                66.9%
   setup at placement (ideal clocks)   +0.65 ns             +1.00 ns
   final bench, longest sweep          1,078                1,078
   final bench, longest window         29,639               29,630
   final mutants, default draw         27 of 30, 19 of 20   26 of 30, 20 of 20
   ==================================  ===================  ===================

The floorplan check then read:

::

   PASS  utilization                  47.7% (1231203 um2 of cells over 2581455 um2 outside the SRAMs; target 47 to 49%)
   FAIL  density strip rs7/rs3             49638      31273    63.0%    62.5%
   FAIL  density top strip west           166946     111616    66.9%    62.5%
   FAIL  density top strip east           189857     126747    66.8%    62.5%
   FAIL  density field                   1458558     925444    63.4%    62.5%

The utilization target is met with the first attempt, so no second one was
made. What limits the regions is the placer, which fills the free rows to a
nearly uniform density, so that their densities follow the total area: four
regions stay above 62.5%, as the region budget's estimate for an 8% patch
foresaw (doc/floorplan.rst, section 4). The run was routed to show their
routability.

4 Route and sign-off
====================

``route_final_l8_recovery`` is the run of record of the final revision:
``make VARIANT=final final`` from an empty folder (``build/flow/final_b``,
7 threads, 1 h 40 min), with the RTL patch of commit ``9cb58aa`` and the
flow scripts of commit ``d55011e`` unchanged. The table sets it beside the
first patch's run of record.

.. table:: Stages of the final revision, first and recovered patch

   ===============================  =======================  =======================
   Item                             route_final_l8_recheck   route_final_l8_recovery
   ===============================  =======================  =======================
   hold buffers of the tree         694                      759
   (repair after the tree)
   global-route overflow            0                        0
   Metal2 and Metal3 usage          50.5%, 57.3%             50.0%, 56.6%
   setup at global route            +0.09 ns                 +0.12 ns
   cells after global route         106,687                  104,296
   first detailed route             45 min, 0 violations     40 min, 0 violations
   repair stage on the routed db    nothing to repair        nothing to repair
   worst slack, flow's final        +0.67 ns                 +0.59 ns
   report
   ===============================  =======================  =======================

The repair stage read the extracted routed database and found nothing to
repair::

   [INFO FLW-0502] violations on the extracted routed database: setup 0 hold 0 slew 0 load 0; fanout over the limit, diodes counted, 2
   [INFO FLW-0503] nothing to repair: 5_route.odb is 5_3_fillcell.odb unchanged

The full ``signoff run signoff/alytus_pic_final.toml -D variant=final
--record -j 4`` on the GDS, both modes and every corner, ended as follows::

   figures: bench_sweep_cycles=1078 bench_window_cycles=29630 synth_cells=91122 die_area_um2=4.6672e+06
   core_area_um2=4.6303e+06 cell_area_um2=1.6886e+06 wire_length_um=5.8326e+06 power_mw=113
   period_ns=8.695 setup_slack_ns=0.46219 hold_slack_ns=0.04131
   SIGNOFF PASS alytus_pic-final: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Sign-off figures of the final revision, first and recovered patch

   ===============================  =======================  =======================
   Figure                           route_final_l8_recheck   route_final_l8_recovery
   ===============================  =======================  =======================
   setup, slow corner               +0.445 ns                +0.462 ns
   hold, slow, typical, fast        +0.137, +0.094, +0.032   +0.094, +0.095, +0.041
   worst slew (SRAM pin, limit      0.501 ns                 0.376 ns
   0.595 ns)
   clock slew, typical corner       112.7 ps                 134.4 ps
   port skew, slow corner           0.270 ns                 0.300 ns
   static IR drop, VDD and VSS      0.266%, 0.222%           0.155%, 0.114%
   power, workload, typical         116.8 mW                 113.0 mW
   cell area                        1,750,800 um2            1,688,600 um2
   synthesized cells (sign-off)     93,347                   91,122
   mutants, default draw            27 of 30, 19 of 20       26 of 30, 20 of 20
   coverage, lines and branches     98.9%, 98.3%             99.0%, 98.5%
   ===============================  =======================  =======================

``frozen`` passed with no change to outline, pins or pin order, and
``make compare-floorplans`` found the SRAM placement and supply grid equal
to the base's. The worst paths, the layout, the congestion map and the
clock tree are in ``runs/route_final_l8_recovery/``.

5 Regions
=========

Global routing ended with no overflow on any layer and detailed routing
with no violation, and sign-off's DRC of the GDS is clean, so the four
regions above 62.5% route at their placement densities. The congestion map
(``congestion.png``) is heaviest at the mouths of the replica channels and
around the descriptor SRAM between the top strips, as in the base. These
figures are the final revision's region bounds in ``doc/floorplan.rst``
section 4, and the floorplan check holds the final revision to them::

   PASS  density strip rs7/rs3             49638      31273    63.0%    63.5%
   PASS  density top strip west           166946     111616    66.9%    67.0%
   PASS  density top strip east           189857     126747    66.8%    67.0%
   PASS  density field                   1458558     925444    63.4%    63.5%

A bound below a region's density makes the check fail on that region, seen
with ``make VARIANT=final check-floorplan-bad-region`` (a field bound of
50%), and an unknown region name in the bounds makes it fail as unable to
run.

6 Memory
========

Memory was sampled every 10 s as the sum of the resident sizes of each
run's processes, which counts shared pages more than once, beside the
machine's memory in use. The table gives the peaks.

.. table:: Peak memory of each run

   ==========================================  ============  ========
   Run                                         Threads       Peak
   ==========================================  ============  ========
   final revision's flow (ORFS's own figure,   7             6.1 GB
   detailed route)
   base sign-off, ``--release``                7             15.0 GB
   final sign-off, ``--record``                4             23.7 GB
   final sign-off, ``--release``               4             18.5 GB
   clean checkout's base sign-off beside its   7 and 7       22.5 GB
   final flow
   machine, in use, over all of the above      -             33.9 GB
   ==========================================  ============  ========

The ``signoff`` process itself held up to 10 GB. The machine has 47 GB, and
two sign-offs side by side had reached about 40.5 GB before, once ending in
the kernel's out-of-memory killer. ``make signoff`` therefore runs the
base's sign-off beside the final revision's flow and the final revision's
sign-off after both, and ``make release`` runs its two sign-offs one after
the other, so that no two sign-offs run at once.

7 Clean checkout
================

``make signoff`` ran once in a clone of ``41450cb`` with no build folder,
brought to ``0e2e7fa`` before its sign-offs (that commit adds only the
final revision's rows of ``runs/signoff.csv``), with an empty ``HOME``. It
ended after 3 h 20 min::

   SIGNOFF PASS alytus_pic-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS alytus_pic-final: 30 passed; not applicable: lock, rebuilt, levels, faults
   make signoff: base PASS, final PASS

Both flows rebuilt the runs of record's ``6_final.odb``, ``6_final.def``
and ``6_final.v`` byte for byte (sha1 ``801a016f`` base, ``db7e7f0a``
final), and all 14 own checks passed. ``lock`` had no lock beside the clone
to compare with. The run's shell was held for 6 minutes after the base's
sign-off ended, while the final revision's release run was in its heaviest
part.

8 Not done
==========

- No directed test aborts a sweep while its start loads run (finding G1):
  the locked bench's aborts all fall at 205 cycles or more into a sweep.
- The timeline of the loads at LANES = 16 is by argument only, since the
  vectors and the build are at LANES = 8.
