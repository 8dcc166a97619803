.. ============================================================================
.. route_base_l8_release.rst : base revision from a clean build folder
.. ============================================================================

=========================================
Base revision from a clean build folder
=========================================

1 The run
=========

``route_base_l8_release`` (``build/flow/run10``) is the first run of the
whole base flow, synthesis to GDS, from an empty build folder with one set
of committed scripts (commit ``d01bdec``, RTL of ``f2b076f``), on 7 threads
throughout. It took 1 h 38 min to GDS, 51 min of it in detailed routing.
Against the run of record before it, ``route_base_l8_corners``, whose
placement came from an older flow and was legalised again by hand, it
changed two things that that run's sign-off had left open:

- registers more than 200 um from their clock buffer move to a nearer leaf,
  against 300 um before, because two registers 268 um from a gated branch
  buffer of the symbol processor read 178.3 ps of clock slew at the typical
  corner;
- repair at global route asks for 0.08 ns of hold, against 0.05 ns, because
  a scan input whose capture clock arrived 0.28 ns late missed by 0.017 ns
  at the fast corner.

2 Stages
========

The table gives the figures of the flow's own reports and logs.

.. table:: Stages of route_base_l8_release

   ===============================  ==================================
   Item                             Figure
   ===============================  ==================================
   synthesized cells                83,624 (sign-off ``size``)
   utilization, largest region      44.1%, 62.1% (top strip west)
   far registers moved, leaves new  45, 1
   hold buffers of the tree         678
   global-route overflow            0
   setup at global route            no violation at 0.10 ns margin,
                                    +0.36 ns worst
   hold at global route             164 buffers, every endpoint at
                                    +0.080 ns or more
   detailed route                   51 min, 0 violations
   setup, flow's final report       +0.93 ns
   ===============================  ==================================

3 Sign-off
==========

The full ``signoff run signoff/alytus_pic.toml -D variant=base -j 6``, both
modes and every corner, ended as follows (``runs/signoff.csv`` still holds
the recorded run's figures):

::

   SIGNOFF FAIL alytus_pic-base (not signed off): 27 passed; failed: clocks, electrical;
   open: slack; not applicable: frozen, rebuilt, levels, faults
   figures: ... synth_cells=83624 die_area_um2=4.6672e+06 cell_area_um2=1.5604e+06
   wire_length_um=5.4479e+06 power_mw=110.04 setup_slack_ns=0.7031 hold_slack_ns=-0.012711

``clocks`` and ``electrical`` failed only on their pending rows, which
nothing matched any more: every check item passed, so the rows were
removed. ``slack`` is open on hold alone:

::

   fail hold/func/fast_1p32V_m40C: -0.012711 ns (at least 0),
     u_datapath/u_accumulation_network/write_data[30]$_DFF_P_/Q to u_datapath/u_rs0/u_macro/A_DIN[30];
     5 of 22800 endpoints miss, by 0.05276 ns in all

The table compares the sign-off figures with the previous run of record.

.. table:: Sign-off against route_base_l8_corners

   ================================  =====================  =====================
   Item                              route_base_l8_corners  route_base_l8_release
   ================================  =====================  =====================
   setup, slow corner                +0.657 ns              +0.703 ns
   hold, slow corner                 -0.003 ns, 1 endpoint  +0.013 ns
   hold, fast corner                 -0.017 ns, 2           -0.013 ns, 5
   slew and load                     4 pins over            met
   clock slew, typical corner        178.3 ps, 2 pins       88.3 ps
   port skew, slow corner            0.179 ns               0.159 ns
   clock insertion (own check)       2.615 ns               2.613 ns
   IR drop, VDD and VSS              0.115%, 0.095%         0.117%, 0.094%
   DRC, LVS, antennas, routing       clean                  clean
   power, workload, typical          110.05 mW              110.04 mW
   ================================  =====================  =====================

Every own check passed on this run: floorplan, placement, routed layers,
clock insertion, scan shift (after the capture run's fix below) and the
four-state run.

4 Hold at the SRAM data pins
============================

The five misses are data pins of rs0, driven straight from the
accumulation network's write registers through one hold buffer each. The
worst path (``runs/route_base_l8_release/hold_func_fast.txt``) captures at
``A_CLK`` of rs0, at the end of ``clkbuf_leaf_0_clk``, a leaf of 196 fF with
five loads. The wire to the clock pin adds 0.072 ns and leaves a slew of
0.186 ns there, and the SRAM's hold time at that slew is 0.359 ns. Repair at
global route had met its 0.08 ns margin on every endpoint, so the
estimate of this path was 0.093 ns better than its extraction. The next run
(``route_base_l8_hold``) routes this run's tree again with a margin of
0.12 ns.

5 Scan capture run
==================

On the final revision's netlist the scan capture run failed in 7 chains
(section 3 of ``runs/route_final_l8.rst``). The cause lay in the
testbench: each chain was loaded for its own length while all clk chains
share one clock, so a chain one flop shorter than the longest took one
edge too many and every bit landed one place off. The base's seven clk
chains are all 1,509 flops long, which hid it. With shorter chains padded
at their head, the run passes on both revisions, and ``make scan-mode-bad``
still fails on both swapped test inputs.
