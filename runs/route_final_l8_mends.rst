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
(specification 12.6). At placement the floorplan check failed on three regions
above the bounds that release 1.1's final revision had routed at. Once this
run had routed with no violation, the bounds were set just above its
densities (``doc/floorplan.rst`` section 4): strip rs7/rs3 64.5%, top strip
east 67.5% and field 66.5%, with the top strip west at 67.0% as before.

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
reroute).

The repair stage on the routed database, in the form of ``ae502da``, read
the extracted parasitics from one SPEF for both corners and found setup
open at three endpoints::

   worst slack max -0.12
   [INFO FLW-0502] violations on the extracted routed database: setup 3 hold 0 slew 0 load 0; fanout over the limit, diodes counted, 6
   [INFO FLW-0501] 28 cells new, resized or moved; 55 nets rerouted

It repaired them to +0.09 ns of setup and +0.06 ns of hold, and its reroute
was clean after three more antenna rounds. A full sign-off run of that
database stopped after its timing checks, since two of them failed::

   fail setup/func/slow_1p08V_125C: -0.26169 ns (at least 0), u_sequencer/sweep[19]$_DFF_PN0_/Q to
        u_datapath/u_residual/gen_position[3].gen_component[1].partial_low[17]$_DFF_P_/D; 9 of 24944 endpoints miss
   fail slew/func/typ_1p20V_25C: 328.43 ps (at most 150), u_datapath/u_accumulation_network/pipe_word[0][1]$_DFF_P_/CLK; 1 of 11931 pins over

Sign-off gives each corner its own SPEF, equal but for the capacitance unit
(1.12 pF at the slow corner, 0.88 at the fast one), and the stage had read
a unit of 1.0 at both, so it read the slow corner's wires 12% light. The
worst path runs from ``sweep[19]`` through a chain of small fanout buffers
(a 90 fF load on a ``sg13g2_buf_2`` at 0.69 ns of slew) into the residual
unit, where wire load is most of the delay.

The register ``pipe_word[0][1]`` hung straight on a branch net of the
accumulation network's gated tree, 1,325 um from its driver, a buffer that
the tree builder's long-wire repair had put in (``wire40846``). The
clock-tree stage found no leaf or branch near it with room for one more
load and kept it there::

   rehang_far_clock_sinks: u_datapath/u_accumulation_network/pipe_word\[0\]\[1\]$_DFF_P_ 1325 um from its clock, no leaf or branch with room

Its clock pin and the inputs of the five leaf buffers on the same net read
213 to 328 ps of slew at the typical corner. The registers that the same
stage kept at 202 to 290 um from their drivers read 53 to 75 ps.

The repair stage was changed for both causes (commit ``476019c``). It reads
one SPEF a corner with sign-off's capacitance units, and gives each register
more than the tree's buffer distance (``CTS_BUF_DISTANCE``, 600 um) from its
clock driver a leaf buffer of its own beside it, on the net that it leaves.
Run again from the routed and filled database::

   worst slack max -0.50
   [INFO FLW-0502] violations on the extracted routed database: setup 20 hold 0 slew 0 load 0 {far clock} 1; fanout over the limit, diodes counted, 6
   [INFO FLW-0506] u_datapath/u_accumulation_network/pipe_word\[0\]\[1\]$_DFF_P_: own leaf buffer clkbuf_leaf_eco_1_wire40846 on net40845
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 24 hold buffers.
   [INFO FLW-0501] 34 cells new, resized or moved; 66 nets rerouted
   worst slack max 0.13
   worst slack min 0.03

Its reroute (554, 140, 135 and 0 violations) needed one antenna round (14
diodes, then 170, 41, 39 and 0 violations). On the base's routed and filled
database the changed stage reads +0.75 ns of setup and +0.07 ns of hold,
sign-off's +0.747 and +0.069, and has nothing to repair (run into a scratch
output, so the base's databases are unchanged).

.. table:: Repair stage on the final revision's routed database

   ============================  ======================  ======================
   Item                          One SPEF (ae502da)      A SPEF a corner
   ============================  ======================  ======================
   setup before repair           -0.12 ns, 3 endpoints   -0.50 ns, 20 endpoints
   setup and hold after repair   +0.09 ns, +0.06 ns      +0.13 ns, +0.03 ns
   cells changed, nets rerouted  28, 55                  34, 66
   antenna rounds after repair   3                       1
   sign-off setup, slow corner   -0.262 ns               +0.128 ns
   sign-off clock slew, typical  328.4 ps                102.5 ps
   ============================  ======================  ======================

4 Sign-off
==========

The full ``signoff run signoff/alytus_pic_final.toml -D variant=final
--record -j 10`` on the GDS, both modes and every corner, ended as
follows::

   figures: bench_sweep_cycles=1078 bench_window_cycles=29675 synth_cells=93295 die_area_um2=4.6672e+06
   core_area_um2=4.6303e+06 cell_area_um2=1.7331e+06 wire_length_um=5.9008e+06 power_mw=113.59
   period_ns=8.695 setup_slack_ns=0.12807 hold_slack_ns=0.034787
   SIGNOFF PASS alytus_pic-final: 30 passed; not applicable: rebuilt, levels, faults, record

The ``frozen`` check passed on the outline, pins and pin order of the base's
routed database (``route_base_l8_mends``). All nine own checks of the final
revision passed on this database (``check-reset-paths``,
``check-floorplan`` with the bounds above, ``check-placed``,
``check-routed``, ``clock-insertion-final`` at 2.938 ns, ``scan-shift``,
``four-state``, ``compare-floorplans`` and ``compare-floorplans-bad``).
The repair stage's worst setup path, from ``sweep[19]`` into the residual
unit, is sign-off's worst too, at +0.128 ns against the stage's +0.13 ns.
``runs/signoff.csv`` holds the run's figures. The table compares them with
those of release 1.1's final revision in the same file before this run.

.. table:: Sign-off figures of the final revision, release 1.1 and this run

   ===============================  =======================  =======================
   Figure                           route_final_l8_recovery  route_final_l8_mends
   ===============================  =======================  =======================
   setup, slow corner               +0.462 ns                +0.128 ns
   hold, fast corner                +0.041 ns                +0.035 ns
   power, workload, typical         113.0 mW                 113.6 mW
   cell area                        1,688,630 um2            1,733,082 um2
   synthesized cells (sign-off)     91,122                   93,295
   wire length                      5,832,650 um             5,900,768 um
   ===============================  =======================  =======================

The rest of this run's figures: hold +0.136 ns at the slow corner and
+0.135 ns at the typical one, clock slew 102.5 ps at the typical corner,
port skew 0.176 ns (slow corner, functional mode), static IR drop 0.104%
on VDD and on VSS, mutants 26 of 30 and 19 of 20, coverage 99.0% of lines
and 98.2% of branches, DRC and LVS clean. The pictures of the layout, its
congestion and its clock tree, and the worst paths of this run, are in
``runs/route_final_l8_mends/``.

The mutant draw, repeated alone at 2 threads (``signoff run
signoff/alytus_pic_final.toml -D variant=final --only mutants -j 2``, 15
minutes), gives the same counts. Besides the base's two survivors, the
synchronizer's first stage and ``tail_ready_next`` (README), three mutants
survive. None of them changes what the specification fixes at the ports
under an allowed input, for the reasons in the table below, and none fails
the eight ``final-bench`` runs outside the sign-off set either.

.. table:: Survivors of the final revision's draw

   ======  ==============================================================
   Number  Reason no allowed input shows it at the ports
   ======  ==============================================================
   9       only the low 9 bits of minus twice the weight reach the Q sum
           at the top Booth digit, and their bit 8 is set only for
           weights from 1 to 128, so the fault acts only where g - e
           lies from -31 to -25 in Q. Each decision lies within 45
           degrees of its z, so ``|u|`` is at most 68 and ``|g - e|``
           at most 17
   30      lane 4 also starts respread products in despread sweeps. They
           change only the respread registers, whose valid flags the next
           sweep start clears and whose values the first products of a
           respread sweep replace before a replica sample reads them, and
           they hold the lane's clock gate open
   92      the last stage writes its estimates into word
           {(S + 1) mod 2, l, entry}, which no later sweep of the window
           reads, and the slot is still freed after the last write-back.
           Its despread sweeps end up to 6 cycles later, which only the
           timing word shows, within its bounds
   ======  ==============================================================

With survivor 92 the longest full window of ``workload`` reads 29,692
cycles against 29,675, and that of ``final_estimates`` 29,640 against
29,634. Its sweeps and windows stay within 1,088 and 30,666 cycles.

Survivor 9 showed that no sign-off run blended a difference g - e larger
than 5 in magnitude at a weight of 128 or more. A fault in the middle Booth
digit of the blend product therefore passed the twelve sign-off runs, and
``final_divider`` caught it only in Q. Window 13 of ``final_blend``
(specification 12.13) blends differences of 6 and -7 in both components at
weight 255. A copy of the RTL with bit 8 of the doubled weight cleared in
that digit fails it with 6 wrong words. The draw repeated with this window
(18 minutes) again catches 26 of 30 and 19 of 20 control mutants, with the
same five survivors.

5 Not run
=========

The flow ran once to the routed and filled database, at 7 threads. Its
repair stage was first run in the form of ``ae502da`` and then, from the
same routed and filled database, in the form of ``476019c``, by ``make
VARIANT=final FLOW_CORES=7 final`` in the build folder of the run. The
whole flow, with the repair stage run once, was later rebuilt by ``make
signoff`` from a clean checkout of ``4a88a00`` at every figure of this run
(``runs/make_signoff_1_2.rst``); its databases were not compared with this
run's byte for byte. The base's routed database was not routed
again; the changed repair stage was run on it only as a check.
