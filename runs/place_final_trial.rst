.. ============================================================================
.. place_final_trial.rst : first cut of the final revision in the base floorplan
.. ============================================================================

=============================================
Final revision placed in the base floorplan
=============================================

1 The run
=========

``place_final_trial`` placed a first cut of the final revision's RTL patch
with the base's flow of commit ``1f7e7cc`` (``build/flow/final_trial``, 6
threads), so with the base's outline, pins, macro placement and power grid.
The cut differs from ``eco/final/rtl.patch`` of ``ed9f2ff`` only in the
sequencer's one-group refresh. The base's own scripts built the floorplan,
so the macros and the grid are the base's by construction, not by a copy
of its database. A global route of the placed database followed, with the
flow's layer adjustments, before any tree or repair, and the same global
route of the base's placement (``route_base_l8_closure``) for comparison.

2 Results
=========

The floorplan check reads the placed database as follows:

::

   FAIL  utilization                  49.5% (1277827 um2 of cells over 2581455 um2 outside the SRAMs; target 43 to 45%)
   FAIL  density channel smp1/smp0         80064      50673    63.3%
   FAIL  density top strip west           166955     116782    69.9%
   FAIL  density top strip east           189859     132990    70.0%
   FAIL  density field                   1458726     969379    66.5%

The utilization target of 43 to 45% is the base's. The plan puts the final
revision at about 48%. The patch adds 11.9% of synthesized area, against
about 8% planned, and places at 49.5%.

.. table:: Final revision against the base, same floorplan

   ==================================  ==============  ==============
   Item                                Base (closure)  Final (trial)
   ==================================  ==============  ==============
   utilization at floorplan            44.1%           49.5%
   largest region density              62.1%           70.0%
   setup at placement                  +0.53 ns        +0.65 ns
   global-route overflow               0               0
   setup at global route, no repair    -3.12 ns        -5.22 ns
   TNS at global route, no repair      -490 ns         -1,223 ns
   ==================================  ==============  ==============

No region overflows at global route and timing meets at placement, so the
base floorplan stands. The regions stand 7 to 8 points above the base's
bound of 62.5%. Whether they route in detail, and whether repair closes
the 2.1 ns that the final revision's longer nets add at global route, is
open until the final revision runs the tree, repair and detailed routing.
The pending row ``region_budget_final`` keeps these figures.
