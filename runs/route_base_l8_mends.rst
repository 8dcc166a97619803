.. ============================================================================
.. route_base_l8_mends.rst : base revision with the reset and list mends
.. ============================================================================

=============================================
Base revision with the reset and list mends
=============================================

1 The mends
===========

Two defects of release 1.1 changed the base RTL (``doc/design_review.rst``
sections 8 and 9, specification 5.1 and 6.2). The ``clk`` domain now sees
``smp_rst_n`` only through a two-stage synchronizer on ``clk`` that
``rst_n`` alone resets, and the sample FIFO's read side and the packer take
``rst_n`` and clear synchronously while the grid restarts. The read side
takes the write pointer through three stages, one more than the restart.
Lists closed before the first half-window flag after a reset are judged at
that flag, and those more than one past its half-window are freed and
counted as rejected.

The first defect cannot be shown in zero-delay simulation, so it is shown by
structure. ``scripts/reset_paths.py`` (``make check-reset-paths``) lists the
``clk`` registers that take data, through logic, from a register that
``smp_rst_n`` clears asynchronously. On the RTL of release 1.1 it lists 575
bits in 79 registers and SRAM input sets, and on this RTL none:

.. table:: clk registers fed from registers that smp_rst_n clears

   ==================================================  =========  ====  ==========
   Module                                              Registers  Bits  This RTL
   ==================================================  =========  ====  ==========
   u_sequencer                                         36         275   0
   u_descriptor_input/u_lists                          25         211   0
   u_descriptor_bank                                   4          74    0
   u_descriptor_input/u_skid                           3          4     0
   u_datapath/u_accumulation_network (four positions)  8          8     0
   u_datapath/u_smp0, u_smp1, u_smp2 (SRAM inputs)     3          3     0
   ==================================================  =========  ====  ==========

The same check lists no ``smp_clk`` register fed from one that ``rst_n``
clears, apart from the sample FIFO's 264 entry bits, which take no reset so
that an entry is never cleared while the read side reads it. A write at the
edge where ``rst_n`` clears the write pointer may land in a wrong entry, but
``rst_n`` resets the read side as well, and every entry is written again
before the synchronized pointer shows it. The check carries that waiver with
its reason and fails on a waiver that matches nothing, and
``make check-reset-paths-bad`` shows it failing on a ``clk`` counter cleared
through a flag of ``smp_rst_n`` (``tests/cases/reset_paths/grid_count.sv``).

::

   reset-paths: rst_n -> smp_clk: 0 registers, 264 more waived
   reset-paths: smp_rst_n -> clk: 0 registers
   reset-paths: smp_rst_n -> clk: 4 more from the other clock, not judged
   reset-paths: PASS

The four registers from the other clock are the first stages of the write
pointer's synchronizer, which the crossing check judges (``crossings``
passes). The testbench has two new runs: ``far_lists`` (fails on release
1.1 with ``status expected 82000002 got c0000800``, passes now) and
``reset_smp_phases`` (``smp_rst_n`` alone at four phases of ``clk`` while a
descriptor waits at the pins, passes on both RTLs, since zero-delay
simulation cannot tear a register).

2 Flow
======

``route_base_l8_mends`` is ``make VARIANT=base FLOW_CORES=7 final`` from an
empty folder (``build/flow/base``) on the RTL and flow of commit
``77f7ae4``. No flow input changed after that commit (``git diff 77f7ae4 --
rtl flow`` is empty at the commit of this record). It ran 2 h 27 min beside
the final revision's flows and the testbench simulations.

.. table:: Stages against the previous run of record (a dash: not recorded)

   ===============================  =======================  =======================
   Item                             route_base_l8_recheck    route_base_l8_mends
   ===============================  =======================  =======================
   synthesized area                 1,138,979 um2            1,142,520 um2
   utilization at floorplan         44.1%                    44.3%
   largest region density           62.1% (top strip west)   61.3% (top strip west)
   setup at placement               -                        +0.68 ns
   global-route overflow            0                        0
   setup, hold at global route      -                        +0.20 ns, +0.10 ns
   detailed-route violations        0                        0
   repair stage on the routed db    nothing to repair        nothing to repair
   routed signal wire               5,460,060 um             5,418,462 um
   ===============================  =======================  =======================

The repair stage read the extracted routed database and found nothing to
repair::

   [INFO FLW-0502] violations on the extracted routed database: setup 0 hold 0 slew 0 load 0; fanout over the limit, diodes counted, 8
   [INFO FLW-0503] nothing to repair: 5_route.odb is 5_3_fillcell.odb unchanged

The scan chains hold 1,510 flops (chain 0), 1,509 (chains 1 to 6) and 331
(chain 7, ``smp_clk``), 10,895 in all. ``make clock-insertion-final`` read
2.580 ns at the latest ``clk`` register (``u_sequencer/sweep[12]``), 2.269
ns on average, and 0.651 ns at the latest ``smp_clk`` register.

3 Sign-off
==========

The full ``signoff run signoff/alytus_pic.toml -D variant=base --record -j 7``
on the GDS, both modes and every corner, ended as follows (the configuration
of commit ``a6889d2``, whose sign-off files and SDC equal those of the
flow)::

   figures: bench_sweep_cycles=1078 bench_window_cycles=29624 synth_cells=83835 die_area_um2=4.6672e+06
   core_area_um2=4.6303e+06 cell_area_um2=1.5743e+06 wire_length_um=5.4185e+06 power_mw=110.28
   period_ns=8.695 setup_slack_ns=0.74682 hold_slack_ns=0.069347
   SIGNOFF PASS alytus_pic-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

All seven own checks of the base passed on this run (``check-reset-paths``,
``check-floorplan``, ``check-placed``, ``check-routed``,
``clock-insertion-final``, ``scan-shift``, ``four-state``). ``crossings``
passed with the new synchronizer of ``smp_rst_n`` under the ``reset``
scheme (281 crossings), and ``runs/signoff.csv`` holds the run's figures.

.. table:: Sign-off figures of the base, before and after the mends

   ===============================  =======================  =======================
   Figure                           route_base_l8_recheck    route_base_l8_mends
   ===============================  =======================  =======================
   setup, slow corner               +0.569 ns                +0.747 ns
   hold, slow, typical, fast        +0.127, +0.084, +0.024   +0.094, +0.088, +0.069
   worst slew (SRAM pin, limit      0.371 ns                 0.408 ns
   0.595 ns)
   clock slew, typical corner       84.5 ps                  110.8 ps
   port skew, slow corner           0.152 ns                 0.136 ns
   static IR drop, VDD and VSS      0.115%, 0.094%           0.173%, 0.123%
   power, workload, typical         110.2 mW                 110.3 mW
   cell area                        1,570,400 um2            1,574,300 um2
   synthesized cells (sign-off)     83,624                   83,835
   mutants, default draw            27 of 30, 18 of 20       28 of 30, 18 of 20
   coverage, lines and branches     99.4%, 98.7%             99.4%, 98.6%
   DRC, LVS                         clean                    clean
   ===============================  =======================  =======================

The mutants' survivors are the write pointer synchronizer's first stage
without its reset (it takes 0, its reset value, on every edge of the read
side's reset, because the write pointer is 0 then), ``tail_ready_next`` of
a lane, which acts only on a second result that never occurs at LANES = 8,
and the loader's ``start`` condition (README, known weaknesses).

4 Not run
=========

The flow ran once, at 7 threads. ``make signoff`` later rebuilt it from a
clean checkout of ``4a88a00`` at every figure of this run
(``runs/make_signoff_1_2.rst``); its databases were not compared with this
run's byte for byte.

The second mutant draw (``signoff run signoff/alytus_pic.toml --only
mutants --seed 2``, RTL of ``84f3eff``, 4 threads, 13 minutes) fails its
bar: 24 of 30 caught (80%, at least 85), one set aside, and 15 of 20
control mutants. Its survivors were::

   3    rtl/lane_loader.sv:54: u_sequencer.u_loader.entry is never reset
   9    rtl/symbol_output.sv:208: reader_bank stuck at 0 in '!reader_bank' (read_valid)
   10   rtl/sample_packer.sv:138: entry_valid inverted as the condition of 'if (entry_valid)' (word_address)
   13   rtl/round_robin_arbiter.sv:65: u_result_arbiter.last is never reset
   14   rtl/lane_feed.sv:101: u_feed.access_valid is never reset
   30   rtl/lane.sv:133: '~(despread & (sweep.stage == 2'd0))' inverted (lane 3, need_prior_start)
   101  rtl/lane.sv:548: lane 5 tail_ready inverted (control)
   103  rtl/lane.sv:735: lane 7 waiting_fill stuck at 1 (control)
   104  rtl/list_manager.sv:139: 'slot_state[i] == SLOT_ACTIVE' stuck at 0 (duplicate, control)
   106  rtl/list_manager.sv:411: 'starting && !grid_restart' inverted (offer_config, control)
   110  rtl/lane.sv:263: lane 6 'request_limit != 6'd32' stuck at 1 (control)

The bench run ``abort_config`` (commit ``24b30a4``, after this run) takes a
configuration write while an aborted window's cut sweep drains, after the
next window has started, so the write belongs to the window after it
(specification 4.4 and 5.2). It catches mutant 106, and the draw then
catches 24 of 30 and 16 of 20 control mutants (2 threads). The default draw
stays at 28 of 30 and 18 of 20. For the other ten survivors an argument from
the RTL and the specification finds no allowed input that changes a word at
the ports. It is an argument, not a proof: the full output streams of
``reset_clk``, ``geometry`` and ``overrun`` were compared with and without
some of these mutants, not all of them on all three runs.

.. table:: Survivors of the second draw without a test

   ======  ==============================================================
   Number  Reason no allowed input shows it at the ports
   ======  ==============================================================
   3       ``entry`` is loaded at every load start, and before that it
           reaches the lanes and the bank only under the loader's valid,
           which the reset clears
   9       the extra read of bank 0 falls in a cycle that the processor
           and the feed leave free, and nothing takes its data
   10      ``word_address`` goes wrong only after five FIFO entries in
           consecutive ``clk`` cycles, and the FIFO delivers at most one
           entry a ``smp_clk`` cycle (1.87 ``clk`` cycles)
   13      ``last`` changes only the order of the first grants after
           ``rst_n``, which is free, and each result carries its own burst
           and symbol
   14      ``access_valid`` takes ``address_valid``, which the reset holds
           at 0, at every ``clk`` edge of the reset
   30      lane 3 makes one feed read in a stage-0 sweep, which it counts
           and drops at the next sweep start, and its first prior requests
           of other sweeps come up to eight cycles late, well before a
           symbol needs them
   101     ``tail_ready`` acts on the second result entry, which is never
           used at LANES = 8
   103     ``waiting_fill`` stuck at 1 only holds the lane's clock gate
           open, and the registers that change in the extra cycles are read
           only under valid flags that stay low there
   104     a list naming the running window is late whenever the next
           window is known, and after ``smp_rst_n`` the running window's
           slot is freed within about 36 cycles of the fall, before the
           earliest grid restart that the sender may send (24 ``smp_clk``
           cycles, about 45 ``clk`` cycles)
   110     lane 6 makes three more feed reads near the end of each burst,
           whose symbols no result or replica uses, and the next sweep
           start clears them
   ======  ==============================================================
