.. ============================================================================
.. route_base_l8_lists.rst : base revision with the list-slot mend
.. ============================================================================

==============================================
Base revision with the list-slot mend
==============================================

1 The mend
==========

One defect of release 1.2 changed the base RTL (``doc/design_review.rst``
section 10, D4, specification 5.1). At the first half-window flag f after a
reset, ``judge_reject`` in ``list_manager.sv`` freed only closed lists 2 to
2^15 - 1 past f, so lists below f, whose windows can never become due
because half-window f - 1 is never whole at that flag, held their slots
until window f started. With ``rst_n`` alone 900 samples before half-window
k and the two cut lists (k - 2 and k - 1) closed again before its flag, both
slots stayed busy with no window active, and window k started without its
list. The same cause reached lists closed after the flag: the next window to
start was f - 1 there, so an end-of-list for f - 1 was taken and held a
slot until window f started.

The mend frees every closed list but those for f and f + 1 at that flag,
counted as rejected, and makes f the next window to start until the next
flag, so an end-of-list for f - 1 after it is late::

   judge_reject[i]   = judging & (slot_state[i] == SLOT_CLOSED)
                     & (judge_distance[i] > 16'd1);
   ...
   next_window <= next_known ? flag_window : half_number;

The second line also mends a listed weakness of release 1.2: an end-of-list
for f + 1 taken just after the first flag was rejected as early, and is now
kept as it is before the flag. Two vectors change their counts only
(``reset_clk`` window 4 and ``final_writeback_resets`` window 4 count a list
below the flag as rejected, which was freed as stale before).

The bench run ``far_lists`` has two more resets. After the second, 900
samples before half-window 11, the lists of windows 9 and 10 close again
before its flag, and window 11 must take its list and count 2 rejected
lists. After the third, list 17 closes before half-window 16 and an
end-of-list for window 15 after it, and window 16 must take its list and
count 1. The run fails on release 1.2 and on the first line of the mend
alone, and passes on the mended RTL of both revisions:

.. table:: Bench run far_lists on three RTLs

   ==========================  ==========================================================
   RTL                         Result
   ==========================  ==========================================================
   release 1.2 (60957a3)       ``window 11 (grid 0) burst 0 header expected 40c0000b got
                               90000000`` (no list), base and final revision
   first line of the mend      ``window 16 (grid 0) burst 0 header expected 40c00010 got
                               90000000``
   mended (96bcb6d)            BENCH PASS, base (16 of 16 runs) and final (20 of 20 in
                               ``make final-bench``)
   ==========================  ==========================================================

The run now simulates 5.40 ms, and the twelve base runs take 18 s together.
The model's self-test checks the boundaries (lists 1 and 2 below f, 2^15
ahead, a late end-of-list after the flag) with release 1.2's rule as a
wrong variant, and both sides of the flag for a second far list (finding
N1). The mend was reviewed before its layout was accepted (section 10,
findings N1 and N2, both stated in specification 5.1).

2 Flow
======

``route_base_l8_lists`` is ``make VARIANT=base FLOW_CORES=7 final`` from an
empty folder (``build/flow/base``) on the RTL and flow of commit
``9086fb5``. The repair stage changed twice after it: ``2ff251b`` skips
antenna diodes, and ``9519f9e`` holds registers on branch nets of the clock
tree to 400 um from their driver. The base's routed database has no far
register under either rule (its registers on branch nets lie within 375
um), so the stage copies its input unchanged, as in this run. The run took 2 h 25 min beside the final revision's flow.

.. table:: Stages against the previous run of record (a dash: not recorded)

   ===============================  =======================  =======================
   Item                             route_base_l8_mends      route_base_l8_lists
   ===============================  =======================  =======================
   synthesized cells (sign-off)     83,835                   83,795
   utilization at floorplan         44.3%                    44.3%
   largest region density           61.3% (top strip west)   61.6% (top strip east)
   global-route overflow            0                        0
   setup, hold at global route      +0.20 ns, +0.10 ns       +0.12 ns, +0.12 ns
   antenna rounds in detailed rt.   -                        2 (41 and 3 found)
   detailed-route violations        0                        0
   repair stage on the routed db    nothing to repair        nothing to repair
   routed signal wire               5,418,462 um             5,425,085 um
   ===============================  =======================  =======================

The global route used 48.2% of Metal2, 53.9% of Metal3 and 17.5% of Metal4
and Metal5, with no overflow on any layer. The repair stage read the
extracted routed database and found nothing to repair::

   worst slack max 0.38
   worst slack min 0.00
   [INFO FLW-0502] violations on the extracted routed database: setup 0 hold 0 slew 0 load 0 {far clock} 0; fanout over the limit, diodes counted, 6
   [INFO FLW-0503] nothing to repair: 5_route.odb is 5_3_fillcell.odb unchanged

The scan chains hold 1,510 flops (chain 0), 1,509 (chains 1 to 6) and 331
(chain 7, ``smp_clk``). ``make clock-insertion-final`` read 2.646 ns at the
latest ``clk`` register (``u_sample_input/u_fifo/read_data[11]``).

3 Sign-off
==========

The full ``signoff run signoff/alytus_pic.toml -D variant=base --record -j 7``
on the GDS, both modes and every corner, ended as follows (configuration of
``9086fb5``, unchanged since)::

   figures: bench_sweep_cycles=1078 bench_window_cycles=29624 synth_cells=83795 die_area_um2=4.6672e+06
   core_area_um2=4.6303e+06 cell_area_um2=1.5756e+06 wire_length_um=5.4251e+06 power_mw=109.92
   SIGNOFF PASS alytus_pic-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

All seven own checks of the base passed on this run (``check-reset-paths``,
``check-floorplan``, ``check-placed``, ``check-routed``,
``clock-insertion-final``, ``scan-shift``, ``four-state``), and
``runs/signoff.csv`` holds the run's figures.

.. table:: Sign-off figures of the base, before and after the mend

   ===============================  =======================  =======================
   Figure                           route_base_l8_mends      route_base_l8_lists
   ===============================  =======================  =======================
   setup, slow corner               +0.747 ns                +0.381 ns
   hold, slow, typical, fast        +0.094, +0.088, +0.069   +0.002, +0.071, +0.057
   worst slew (SRAM pin, limit      0.408 ns                 0.382 ns
   0.595 ns)
   clock slew, typical corner       110.8 ps                 139.7 ps
   port skew, slow corner (func)    0.136 ns                 0.188 ns
   clock insertion (own check)      2.580 ns                 2.646 ns
   static IR drop, VDD and VSS      0.173%, 0.123%           0.118%, 0.118%
   power, workload, typical         110.3 mW                 109.9 mW
   cell area                        1,574,300 um2            1,575,556 um2
   mutants, default draw            28 of 30, 18 of 20       28 of 30, 18 of 20
   coverage, lines and branches     99.4%, 98.6%             99.3%, 98.4%
   DRC, LVS                         clean                    clean
   ===============================  =======================  =======================

Setup and the fast corner's hold stay met with the margins of the previous
runs' spread. The slow corner's hold is +2 ps, on the write data of the
replica bank rs5 (``runs/route_base_l8_lists/hold_func_slow.txt``)::

   0.0020  clk  u_datapath/u_accumulation_network/write_data[47]$_DFF_P_ -> u_datapath/u_rs5/u_macro

The SRAM's library hold time at the slow corner is 0.847 ns, and the flow
repairs hold with a margin of 0.12 ns at global route, which the detailed
route's wires used up on this path. The repair stage on the routed database
acts only below zero, so it left the path as it is. The mutants' survivors
are those of the previous run: the write pointer synchronizer's first stage
without its reset, ``tail_ready_next`` of a lane, and the loader's ``start``
and ``fill_second`` control mutants.

4 Not run
=========

The flow ran once, at 7 threads, and was not rebuilt from a clean checkout.
The second mutant draw (``--seed 2``) was not rerun on this RTL, and ``make
release`` was not run.
