.. ============================================================================
.. route_final_l8_mends.rst : final revision with the three mends
.. ============================================================================

=====================================
Final revision with the three mends
=====================================

1 Synthesis and placement
=========================

The final revision carries the base's two mends and its own: the measured
estimate is the estimate in use turned by the measured phase error T/R
(specification 12.3). Its RTL is the patch of commit ``62474e4``, in which
each lane's slot sums are enable flip-flops. A form with a clock gate for
each lane's sums synthesized 7,300 um2 smaller but put a second gate level
under the symbol processor's gate, for which the clock-tree scripts were not
written, so it was not laid out. The flow is ``make VARIANT=final
FLOW_CORES=7 final`` from an empty folder on the base RTL and flow of
``77f7ae4`` (``build/flow/final`` of a separate work tree).

.. table:: Synthesis and placement against release 1.1's final revision

   ==================================  =======================  =======================
   Item                                route_final_l8_recovery  route_final_l8_mends
   ==================================  =======================  =======================
   patch, synthesized                  +91,767 um2 (8.1%)       +117,802 um2 (10.3%)
   utilization at floorplan            47.7%                    48.8%
   field, top strip east, strip        63.4%, 66.8%, 63.0%      66.1%, 67.3%, 64.1%
   rs7/rs3
   setup at placement (ideal clocks)   +1.00 ns                 -0.53 ns
   setup, hold after the tree's        -                        -0.03 ns, +0.08 ns
   repair
   scan chains 0 to 6, chain 7         -                        1,658 and 1,657, 331
   ==================================  =======================  =======================

The worst path after the tree ends at ``u_estimate_writeback/slot_shift``,
the shift of the slot sum found in the cycle of the slot's last symbol
(specification 12.6). The floorplan check fails on the three regions above
their stated bounds, which were those that release 1.1's final revision
routed at (``doc/floorplan.rst`` section 4).

2 Global route
==============

The first global route ended with one gcell over capacity on Metal5, and
30 extra iterations did not clear it::

   Metal5          762271        153990           20.20%             1 /  0 /  2
   Total          2347335        802068           34.17%             1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts it in the symbol channel between sym1 and sym0,
at x 2,059 to 2,066 um and y 1,267 to 1,274 um (capacity 24, usage 25), on
the nets of the symbol feed, the symbol output and the symbol processor's
clock. The second route handed the overflow on to the detailed router
(``-allow_congestion``). Its repair at global route then found 767 slew and
466 load violations against half the limits and inserted 997 buffers in
820 nets (23 minutes), and the incremental route after the repair stopped
on the same gcell::

   [ERROR GRT-0232] Routing congestion too high.

The third route reserves 0.03 of Metal5 in place of the base's 0.10, for
the final revision only (flow of ``ae502da``,
``flow/scripts/route_capacity.tcl``). It ended with no overflow on any
layer, and the incremental routes after repair passed::

   Total          2398819        801015           33.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7643685 um

Its repair at global route found 758 slew and 456 load violations against
half the limits (987 buffers in 813 nets), reached -0.083 ns of setup on
``u_estimate_writeback/slot_shift[0]`` and met hold. The check of the final
global routes then left setup at -1.17 ns on one net: a NOR gate of the output FIFO's
read path (``u_symbol_path/u_output/u_fifo/_2649_``) drives a route
with an antenna diode (``ANTENNA_109``) at a slew of 5.33 ns against a limit
of 2.51 ns, into ``sym_data[15]``. The repair stage on the routed database
is the flow's step for such a net.

3 Detailed route and repair
===========================

The detailed route converged to no violation, with three rounds of antenna
repair (37, 3 and 1 violations found, each cleared by a diode and a
reroute). The repair stage on the routed database then read the extracted
parasitics and found setup open at three endpoints, far less than the
global route's estimate::

   worst slack max -0.12
   [INFO FLW-0502] violations on the extracted routed database: setup 3 hold 0 slew 0 load 0; fanout over the limit, diodes counted, 6
   [INFO FLW-0501] 28 cells new, resized or moved; 55 nets rerouted

Its reroute needed antenna repair again and was still running at the
commit of this record.

4 Not run
=========

The run had not reached its final database at the commit of this record,
so the final revision has no sign-off run, no floorplan bounds shown by
routing and no hand-off views in this release. The routed and filled
database (``5_3_fillcell.odb``) and the stage logs stay in the build
folder of the run.
