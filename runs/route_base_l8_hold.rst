.. ============================================================================
.. route_base_l8_hold.rst : hold margin of 0.12 ns at global route
.. ============================================================================

======================================
Hold margin of 0.12 ns at global route
======================================

1 The runs
==========

``route_base_l8_release`` and ``route_final_l8`` met setup and every clock
limit but missed hold at SRAM inputs at the fast corner, by 0.013 ns at
five rs0 data pins and by 0.012 ns at two rs5 address pins. Repair at global
route had met its margin of 0.08 ns on every endpoint, so the estimate of
those paths was up to 0.093 ns better than their extraction
(``runs/route_base_l8_release.rst`` section 4). The margin was raised to
0.12 ns (commit ``7ed74a9``), and each revision's tree was routed again from
its ``4_cts.odb`` on 7 threads: ``route_base_l8_hold`` (``build/flow/run11``)
and ``route_final_l8_hold`` (``build/flow/final``, after the first final
run moved to ``build/flow/final_run1``).

2 Stages
========

The table compares the global-route repair and the routed results.

.. table:: Margins of 0.08 and 0.12 ns

   ===============================  =========  =========  =========  =========
   Item                             Base 0.08  Base 0.12  Final      Final
                                                          0.08       0.12
   ===============================  =========  =========  =========  =========
   hold buffers at global route     164        724        181        799
   setup at global route            +0.36 ns   +0.34 ns   +0.07 ns   +0.09 ns
   detailed route (min)             51         57         62         62
   detailed-route violations        0          0          0          0
   setup, flow's final report       +0.93 ns   +0.60 ns   +0.64 ns   +0.67 ns
   ===============================  =========  =========  =========  =========

3 Sign-off
==========

Four sign-off runs were started side by side on 3 to 4 threads each: the
``--record`` and ``--release`` runs of both revisions. A stop of one of
them, to free threads, stopped all four before their end, so no
``report.json`` was written.
Each log prints every check as it ends, and the timing reports stay in
their folders. The table gives what the runs reached.

.. table:: Checks reached by the stopped runs

   ======================  ==================================  ==================================
   Item                    Base, ``--release`` (29 of 33)      Final, ``--record`` (25 of 33)
   ======================  ==================================  ==================================
   failed                  electrical; slack only on its old   electrical
                           pending row, since removed
   passed                  lock, design, size, placement,      lock, design, size, placement,
                           structure, crossings, equiv,        structure, crossings, equiv,
                           bench, antenna, grid, coverage,     bench, antenna, grid, coverage,
                           parasitics, corners, power, drc,    parasitics, corners, slack,
                           routing, macros, constrained,       frozen, exceptions, clocks,
                           clocks, exceptions, sdc, ir, lvs,   constrained, sdc, macros, lvs,
                           rtl, gatesim                        routing, power
   not reached             mutants, goals, faults, record      drc, ir, rtl, gatesim, mutants,
                                                               goals, faults, record
   ======================  ==================================  ==================================

The worst slack of every path type, read from each run's ``sta.tsv`` in
both modes, is given below. The same reading of ``route_base_l8_corners``
gives its recorded figures (+0.657 ns setup, -0.017 ns hold).

.. table:: Worst slack, functional mode

   ======================  ====================  ====================
   Corner, check           route_base_l8_hold    route_final_l8_hold
   ======================  ====================  ====================
   slow, setup             +0.574 ns             +0.417 ns
   slow, hold              +0.127 ns             +0.148 ns
   typical, hold           +0.083 ns             +0.087 ns
   fast, hold              +0.029 ns             +0.025 ns
   ======================  ====================  ====================

Hold is met in both revisions at every corner. The margin cost 560 and 618
more hold buffers, and setup 0.13 ns in the base. The base's IR drop read
0.11% on VDD and 0.09% on VSS.

Both revisions fail ``electrical`` on a few long nets:

::

   base:  fail slew/func/slow_1p08V_125C: 8 pins over; worst u_sequencer/place28572/A 2.781 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sequencer/place28573/X 434.9 fF (at most 300)
   final: fail slew/func/slow_1p08V_125C: 1 pins over; worst u_datapath/u_residual/replica_captured[89]$_DFF_P_/SCD 2.535 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_datapath/u_residual/replica_captured[249]$_DFF_P_/Q 384.4 fF (at most 300)

In the base, ``route_base_l8_release`` met every slew and load limit on the
same tree: the 560 more hold buffers moved the routes of the sequencer's
net behind ``place28573``. Repair at global route aims at half of each
limit on estimated wires, and these nets came out longer once routed. The
class stays open in ``signoff/pending`` until repair runs on the routed
database.

Both ``--record`` runs were started again on 7 threads each. The final
revision's ended as follows, and its figures are in ``runs/signoff.csv``:

::

   SIGNOFF OPEN alytus_pic-final (not signed off): 29 passed; open: electrical;
   not applicable: rebuilt, levels, faults, record
   figures: bench_sweep_cycles=1078 bench_window_cycles=29639 synth_cells=93347 die_area_um2=4.6672e+06
   cell_area_um2=1.7501e+06 wire_length_um=5.8955e+06 power_mw=116.73 setup_slack_ns=0.41739 hold_slack_ns=0.0253

Its DRC, LVS, gate-level bench, RTL comparison and mutants (26 of 30, 19
of 20) pass, IR drop reads 0.263% on VDD and 0.220% on VSS, clock slew
113.3 ps and port skew 0.281 ns. The base's ended as follows:

::

   SIGNOFF OPEN alytus_pic-base (not signed off): 28 passed; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_sweep_cycles=1078 bench_window_cycles=29624 synth_cells=83624 die_area_um2=4.6672e+06
   cell_area_um2=1.5695e+06 wire_length_um=5.4558e+06 power_mw=110.15 setup_slack_ns=0.57414 hold_slack_ns=0.02899

Its DRC, LVS, gate-level bench, RTL comparison and mutants (27 of 30, 18
of 20) pass, IR drop reads 0.115% on VDD and 0.094% on VSS, clock slew
86.3 ps and port skew 0.166 ns. Both runs are the runs of record, and
``runs/signoff.csv`` holds their figures. The ``--release`` runs on the
same databases, on 7 threads each, ended as follows:

::

   SIGNOFF FAIL alytus_pic-base (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL alytus_pic-final (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults


The own checks pass on both runs (clock insertion 2.619 and 2.607 ns, scan
shift, four-state, routed layers, placement), except the final revision's
``check-floorplan`` (utilization and regions, ``runs/route_final_l8.rst``),
and ``make compare-floorplans`` passes against ``route_base_l8_hold``.
``make handoff`` built all 13 views of each revision from these runs.

The slew and load misses of both runs were traced and closed in the next
runs, ``route_base_l8_recheck`` and ``route_final_l8_recheck``
(``runs/route_base_l8_recheck.rst``), without repair on the routed
database.
