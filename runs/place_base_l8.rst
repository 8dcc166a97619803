.. ============================================================================
.. place_base_l8.rst : grown outline and the placed base revision
.. ============================================================================

======================================
Grown outline and placed base revision
======================================

1 Outline
=========

At LANES = 8 the synthesized cells (1,124,943 um2) fill 62.9% of the planned
2,400 x 1,600 um core outside the SRAMs. The core was grown to 5,500 sites x
464 rows, 2,640.00 x 1,753.92 um (1.505:1), which gives 43.6%. The SRAM
columns, channels and pin sides are those of the plan. A trial on this
outline (``place_lanes8_trial``, working-tree RTL between commits ``2e46b9a``
and ``4f57b4e``) placed with a worst slack of +0.13 ns.

2 Placed base revision
======================

The run of record, ``place_base_l8``, placed commit ``4f57b4e`` from an empty
build folder in 647 s on 8 threads. Its summary, ten worst paths and pictures
are in ``runs/place_base_l8/``. The floorplan and placement checks pass.

.. table:: Placed base revision

   ==============================  ======================
   Item                            Value
   ==============================  ======================
   utilization (spec definition)   43.6%
   cell area at placement          1,416,551 um2 (x1.259)
   slow setup WNS, TNS             -0.642 ns, -2.082 ns
   fast hold, ideal clocks         -0.206 ns, 553 ends
   highest region density          59.8% (west top strip)
   ==============================  ======================

3 Diagnosis
===========

The slack moved from +0.13 ns in the trial to -0.642 ns although the RTL's
function did not change. All ten worst paths start at the residual's
``gen_position[2].select_set`` and end in position 1's partial products:

::

   u_datapath/u_residual/gen_position[2].select_set$_DFF_P_/Q   0.521
   u_datapath/u_residual/_10586_/Y (sg13g2_a21oi_1)             3.434
   ...
   gen_position[1].gen_component[0].partial_low[13]$_DFF_P_/D   8.743
   slack (VIOLATED)                                            -0.642

One stage selected the window's sample bank and replica set, applied the use
mask and formed the partial products. Synthesis merged the select logic of
the four positions, and the placer split position 1's gates between the
rs5/rs1 channel and the rs4/rs0 strip, so one a21oi_1 drove 450 um of wire
(1.58 ns). The same path met in the trial only because its gates happened to
land together.

4 Fix
=====

A register now follows the selection in each position, so the partial
products start from local registers (commit ``0436181``). The fill grows by
one cycle and the longest sweep from 1,077 to 1,078 cycles. The rerun
``place_base_l8_select`` (``make place`` on that commit, then
``make check-floorplan check-placed``, both passing) gives:

.. table:: Before and after

   ==============================  ==============  ==============
   Item                            place_base_l8   _select
   ==============================  ==============  ==============
   slow setup WNS                  -0.642 ns       +1.14 ns
   slow setup TNS                  -2.082 ns       0.00 ns
   fast hold, ideal clocks         -0.206 ns       -0.20 ns
   utilization (spec definition)   43.6%           44.2%
   cell area at placement          1,416,551 um2   1,433,808 um2
   highest region density          59.8%           60.8%
   ==============================  ==============  ==============

The worst setup path is now ``u_symbol_path/sweep_factor[2]`` (+1.14 ns),
followed by the replica capture registers behind the 2-port SRAMs (+1.17
ns). Slack was read in OpenROAD with ``func.sdc``, the slow corner's
Liberty, placement parasitics and ideal clocks.

5 Not checked
=============

Clock tree, hold repair, routing and every later stage. The hold figures
above are with ideal clocks and before repair.
