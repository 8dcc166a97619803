.. ============================================================================
.. route_base_l8_closure.rst : the base revision with the closure fixes
.. ============================================================================

=============================================
Base revision with the closure fixes by class
=============================================

1 The run
=========

``route_base_l8_closure`` ran the flow of commit ``1f7e7cc`` (placement
from ``4692de6``, the same placement inputs) on the RTL of ``f2b076f``, on
8 threads, from synthesis to GDS, in ``build/flow/run7a``. A second run from
the same placement, ``route_base_l8_closure_tree0``, built the previous
clock tree (the scripts of ``b7cf809``) on 6 threads, in ``build/flow/run7b``,
to separate the tree's effect from the rest. What changed against the run
of record ``route_base_l8_leaves``, class by class:

.. table:: Changes by class

   =============  ==========================================================  ========================
   Class          Change                                                      Commit
   =============  ==========================================================  ========================
   drc            every SRAM side edge that rows meet keeps 3.84 um free      ``4692de6``
                  (16 edges): the deck's NBL.c of 3.2 um plus the cells'
                  0.24 um well overhang, in whole sites
   area           tie cells shared by up to eight loads within 30 um          ``4692de6``
   slack          add-stage selects of the accumulation network registered    ``f2b076f``
                  beside each position from the sequencer's ``sweep_next``
   slack          wire RC fitted by layer to sign-off's extraction and        ``4692de6``
                  scaled by corner (``flow/scripts/wire_rc.tcl``)
   slack          repair at global route with 0.05 ns of hold and 0.10 ns     ``4692de6``
                  of setup margin
   electrical     SRAM outputs that leave their channel buffered beside the   ``4692de6``
                  pin; ``scan_out`` buffered after stitching
   clocks        clock wires timed as Metal4 in the tree builder; leaves      ``1f7e7cc``
                  behind an SRAM moved to a nearer parent; delay chains
                  shortened to the register mean, SRAM clock pins 0.1 ns
                  ahead of their launching registers
   =============  ==========================================================  ========================

2 Stages
========

Placement, with the hooks' own lines:

::

   [INFO FLW-0404] scan chain 0: 1509 flops           (chains 0 to 6 alike, 7: 331)
   sram_outputs: 66 SRAM outputs buffered, 830 left with local loads
   tie_share: sg13g2_tiehi  loads   7349  cells   7349 ->   2404  freed   4945 (35888.8 um2)
   tie_share: sg13g2_tielo  loads   2629  cells   2629 ->    370  freed   2259 (16394.9 um2)
   place_wells: keep-out 3.84 um (rule 3.20 um, overhang 0.24 um)
   place_wells: 16 SRAM side edges kept free

Utilization stands at 44.1%, and the largest region density at 62.1% (top
strip west), the field at 59.3% (``doc/floorplan.rst`` section 4). The
placement ``place_wells_sides`` (``build/flow/trial7``, the RTL of
``0436181``, no tie sharing) had already shown that the keep-out at all 16
edges fits: largest density 61.9%, in the field and the top strip east.

Clock tree and its repair:

::

   balance_clock_chains: 10563 registers, mean 2.602 ns; 22 SRAM clock pins; 13 delay chains
   balance_clock_chains: 18 delay buffers removed
   worst slack max 0.05      (before repair, placement parasitics)
   worst slack min -0.88
   [INFO RSZ-0032] Inserted 932 hold buffers.
   worst slack max 0.05      (after repair)
   worst slack min 0.08

The project's measurement of both trees on the same placement, at the slow
corner with placement parasitics and clock wires as Metal4 (calibrated on
``route_base_l8_leaves`` to read 0.2 to 0.3 ns above the routed arrival):

.. table:: Clock trees on the same placement

   ===========================  ====================  ====================
   Item                         previous tree (7b)    this tree (7a)
   ===========================  ====================  ====================
   register arrivals, clk       2.226 to 3.129 ns     2.232 to 3.079 ns
   ungated registers            2.492 to 3.129 ns     2.394 to 3.032 ns
   SRAM clock pins, west        2.754 to 3.057 ns     2.312 to 2.833 ns
   SRAM clock pins, east        2.701 to 2.882 ns     2.308 to 2.684 ns
   port registers, largest      0.136 ns              0.126 ns
   deviation from the mean
   hold after repair            -0.217 ns             +0.118 ns
   setup after repair           +0.380 ns             +0.427 ns
   clock buffers                2,613                 2,588
   ===========================  ====================  ====================

Global route with repair (50% slew and load margins, 0.05 ns hold, 0.10 ns
setup):

::

   Total          2347335        747654           31.85%             0 /  0 /  0
   [INFO RSZ-0034] Found 661 slew violations.
   [INFO RSZ-0036] Found 503 capacitance violations.
   [INFO RSZ-0038] Inserted 986 buffers in 799 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 125 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 75 hold buffers.

On the global-route database, with the fitted wire RC, setup stood at
+0.33 ns and hold at +0.01 ns. The run of record read +0.08 ns of setup at
the same point and -1.07 ns once extracted.

Detailed routing ended with no violation after 64 iterations and four
rounds of antenna repair (36, 5, 2 and 0 nets), in 1 h 15 min. The flow's
own final report (OpenROAD extraction) read setup +0.64 ns, no slew or load
miss, and hold -0.12 ns at the slow corner at ``u_datapath/u_rs0/u_macro``.

3 Sign-off
==========

The full ``signoff run signoff/alytus_pic.toml -j 10 --record`` on this
run's GDS, both modes, every corner, took 59 minutes:

::

   SIGNOFF FAIL alytus_pic-base (not signed off): 25 passed; failed: electrical;
   open: drc, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=83624 die_area_um2=4.6672e+06 cell_area_um2=1.5653e+06
   wire_length_um=5.4699e+06 power_mw=111.11 setup_slack_ns=0.64931 hold_slack_ns=-0.092435

``electrical`` failed only on its pending row, under which nothing failed
any more. The row is removed. Every other check passed, the goals with the
die area among them.

.. table:: Sign-off against the run of record before

   ===========================  ==========================  ==========================
   Item                         route_base_l8_leaves        route_base_l8_closure
   ===========================  ==========================  ==========================
   setup, slow corner           -1.073 ns, 24 endpoints     +0.649 ns
   hold, slow / typ / fast      -0.055 / -0.053 / -0.077    -0.092 / -0.044 / -0.040
   hold endpoints missing       23 / 21 / 71                15 / 14 / 19, all rs0 A_DIN
   slew, load, fanout           2, 7, 0 pins over           0, 0, 0
   unbuffered ports             scan_out[0], [3], [6]       none
   port skew, slow              0.599 ns                    0.226 ns
   clock slew over, typical     7 pins (372.5 ps)           8 pins (301.6 ps)
   DRC                          645 well markers            12 NW.b1 markers
   IR drop VDD / VSS            0.115% / 0.087%             0.142% / 0.109%
   cell area                    1,621,460 um2               1,565,300 um2
   power, workload              110.9 mW                    111.1 mW
   ===========================  ==========================  ==========================

Own checks on the final layout: ``check-routed``, ``scan-shift`` (the
shift with both test inputs high, the shift with ``scan_mode`` low and the
capture edge), ``four-state`` and ``clock-insertion-final`` pass. The
largest clock insertion is 2.639 ns at ``u_sequencer/sweep[7]``, against
3.041 ns before and a limit of 3.0 ns.

The worst paths of each mode are in ``runs/route_base_l8_closure/``
(``setup_*_slow.txt``, ``hold_*_fast.txt``), with the layout, the
congestion map and the clock tree as the flow's final report drew them, all
written by ``make record-excerpts RUN=route_base_l8_closure``.

4 What is left, and why
=======================

- Hold: 14 to 19 data pins of rs0, written by the accumulation network's
  ``write_data`` registers, by up to 0.092 ns. The routed rs0 clock pin
  arrives about 0.2 ns after those registers, where the tree's estimate
  placed it 0.1 ns before them. The estimate reads the gated trees' long
  wires about 0.3 ns slow and the SRAMs' delay chains, which are mostly
  cell delay, nearly right.
- Clock slew: the tree builder hung ``u_sequencer/sweep[6]``, ``[8]`` and
  ``[12]`` straight on branch buffers 1,170 to 1,270 um away, and its own
  long-wire repair, timing clock wires as Metal4, left those nets without a
  buffer (301.6 ps at the typical corner).
- DRC: 12 NW.b1 markers stand diagonally off seven SRAM corners. The
  keep-out strip beside each side edge ended at the macro's height, so the
  rows just past a corner kept their cells.

The run ``route_base_l8_trees`` (``build/flow/run8``) starts from this
placement with two more tree fixes: registers far from their clock driver
move to a near leaf or get a leaf of their own, and the SRAM clock pins
lead by 0.4 ns in the estimate. The run ``route_base_l8_corners``
(``build/flow/run9``) adds the keep-out past the corners from legalisation
on. Neither had finished when this record was written.
