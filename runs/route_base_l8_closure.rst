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
