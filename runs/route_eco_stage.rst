.. ============================================================================
.. route_eco_stage.rst : the repair on the routed database as a flow stage
.. ============================================================================

==============================================
Repair on the routed database, a stage of make
==============================================

Flow of commit ``d55011e`` (``flow/flow.mk``, ``flow/scripts/eco_extract.tcl``,
``flow/scripts/eco_repair.tcl``). Runs: ``run13`` and ``final4`` (both runs
of record through the new stage), ``eco_base`` (one repair round on the
base's run of record, forced), and the scratch runs named below. Figures are
from the logs under ``build/flow/NAME/logs/ihp-sg13g2/alytus_pic/base/``.

1 What stopped the stage
========================

Until this flow, ``make eco`` stopped in its detailed route on DRT-1010, a
diagonal step in a wire that the router reads back, always at an SRAM pin
(``runs/signoff_base_l8.rst``, ``runs/route_base_l8_recheck.rst`` section
5). Three runs on copies of ``route_base_l8_recheck``'s routed and filled
database (``5_3_fillcell.odb``) separated the causes:

==========================  ============================================  ==============================
Scratch run                 Steps before ``detailed_route``               DRT-1010
==========================  ============================================  ==============================
``drt1010/nogrt``           load, remove fill                             none in the first 10% of the
                                                                          first iteration (stopped there)
``drt1010/grt``             load, remove fill, ``global_route``           none in the first 10% of the
                            ``-start_incremental`` and                    first iteration (stopped there)
                            ``-end_incremental``
``eco_try``, the stage as   load, ``extract_parasitics``, ``write_spef``  on 106 nets (base) and 104
it was                      and ``read_spef`` in the same session,        (``eco_try_final``, final
                            repair (40 cells, 76 nets unrouted),          revision), from the start of
                            incremental global route                      the first iteration
==========================  ============================================  ==============================

The counts of DRT-1010 were read from the logs while the runs went on; the
logs were overwritten by the runs that followed in the same folders.
``eco_try``'s first errors came at the west SRAMs (x = 101 to 312 um), in
the part of the first iteration that both clean runs passed.

The steps the two clean runs share with the failing one (reading the
database, removing fill, incremental global route) do not cause it; the
failing one differs in extracting the database in the session that then
routes it. The nets it names (``net931``, ``u_datapath/net36565``,
``u_symbol_path/net37749`` and so on) were not touched by the repair, and
each step named runs from the router's access point to the centre of an
off-track SRAM pin (for example (2629.44, 1321.32) to (2629.82, 1321.89) on
Metal2 at ``u_sym1``'s ``A_DIN[62]``). In the routed database itself no
net's wire has a diagonal step between consecutive points of a path
(``flow/diag/wire_steps.tcl``, all 95,182 nets with wires; the first point
after a junction is not checked, and the script, a diagnostic, has not been
run on a database with a known diagonal), so the step is made after the database is
read, and extraction, which builds its resistor network on the nets'
wires, is the one step of the failing run that reads the wires of nets
that the repair did not touch. That is the likely cause, not a proven one;
what is shown is that the stage routes without DRT-1010 once extraction is
out of the routing session. The stage therefore
extracts in a session of its own (``eco_extract.tcl``, which writes
``5_4_eco_before.spef``), and the repair session reads that SPEF and never
extracts before it routes. With that change, the same repair round
(``eco_base``, section 3) read no diagonal step at all.

The cure proposed in review (finding P8), putting each SRAM pin's centre
on its layer's track by snapping the macro origin, cannot work on these
macros: within one
macro the signal pins' centres on Metal2 stand at 3.420, 4.275, 9.885,
10.750 and 11.260 um and so on from its origin, which no single shift puts
on the 0.48 um track pitch. The best shift puts 13 of 348 pins on track for
``RM_IHPSG13_1P_512x64`` and ``RM_IHPSG13_1P_256x64`` and 9 of 376 for
``RM_IHPSG13_2P_512x32``; in the routed database 5,078 of the 14 SRAMs'
5,094 signal pin shapes are off track (``flow/diag/sram_pin_tracks.tcl``). The router reaches them through
access points, as in every run since ``route_base_l8``.

2 The stage
===========

``make final`` now runs ``route``, then ``eco`` (``$(FLOW_WORK)/eco.done``),
then ``finish``:

1. ``eco_extract.tcl`` (log ``5_4_eco_extract.log``) reads
   ``5_3_fillcell.odb``, extracts it with OpenRCX and writes
   ``5_4_eco_before.spef``.
2. ``eco_repair.tcl`` (log ``5_4_eco.log``) reads ``5_3_fillcell.odb``,
   the flow's constraints with scan_en free and that SPEF, and counts setup
   and hold endpoints below zero and slew and load violations (FLW-0502).
   With none, it copies its input to ``5_route.odb`` unchanged (FLW-0503).
   Otherwise it runs one round: fill out, ``global_route
   -start_incremental``, ``repair_design`` and ``repair_timing`` at the
   flow's margins (hold 0.08 ns), legalisation of new and resized cells
   with every other cell locked, the wires of every net on a new, resized or
   moved cell destroyed, ``global_route -end_incremental``, detailed route
   with the flow's settings, antenna repair with a route after each, a stop
   if the router's report is not empty or a net is unrouted, fill back in,
   and the database written (FLW-0504) before a second extraction reports
   the result.
3. The make rule fails unless the log ends in FLW-0503 or FLW-0504, and
   touches ``5_route.odb`` so that the finish is redone after the stage.

Fanout is reported but does not start the round. OpenSTA counts as loads
the antenna diodes that the route stage adds: on the runs of record it
reports 5 nets (base) and 4 (final revision) over Liberty's fanout of 8, and
each of them has 8 logic loads or fewer (for example ``net30625``, driven by
``place30626``: 7 logic loads and 14 diodes). signoff's ``electrical``
check, which judges fanout, passes both revisions. Buffering such a net
would also split its diodes from the wire they protect.

3 Results
=========

``run13`` and ``final4`` are copies of the runs of record
(``build/flow/run12``, ``build/flow/final3``) on which ``make final`` ran
the new stage and the finish again. Both read no miss (FLW-0502: setup 0,
hold 0, slew 0, load 0; worst setup +0.72 and +0.65 ns, worst hold +0.02
and +0.01 ns on OpenRCX's parasitics), so the stage copied the routed
database, and the finish rebuilt ``6_final.odb``, ``6_final.def`` and
``6_final.v`` identical byte for byte to those of the runs of record
(sha1 ``801a016f07e28c52...`` for the base, ``4fd8a0bff4c2e2dd...`` for the
final revision). The GDS differs only in the time stamps that the stream
writer puts in it. The sign-off figures of the runs of record therefore
stand for the flow of ``d55011e``.

``eco_base`` is a copy of ``run12`` on which the round was forced
(``ECO_FORCE=1 make VARIANT=base FLOW_WORK=build/flow/eco_base final``, 4
threads):

================================  ================  ============================
Figure                            Before (run12)    After (eco_base)
================================  ================  ============================
worst setup, OpenRCX              +0.72 ns          +0.72 ns
worst hold, OpenRCX               +0.02 ns          +0.08 ns
fanout over 8, diodes counted     5 nets            none reported
cells added                       -                 40 (9 buffers, 31 hold)
nets unrouted and routed          -                 76
detailed-route violations         -                 209, 96, 93, 45, 14, 11, 0
antenna violations after          -                 0
DRT-1010                          -                 none
stage time, 4 threads             -                 28 min (machine shared)
================================  ================  ============================

Its full sign-off run is section 4.

4 Sign-off of the forced round
==============================

``eco_base``'s GDS was signed off in full (``signoff run
signoff/alytus_pic.toml -D variant=eco_base --record``, 2 threads, its row
in ``runs/signoff.csv`` dropped afterwards since it is not a run of record):
``SIGNOFF PASS alytus_pic-eco_base: 29 passed``. The bench's single-port
SRAM models were added to the working tree while this run went on, so its
``bench``, ``coverage`` and ``mutants`` items ran with the bench before them
(27 of 30 and 18 of 20 caught) and its ``gatesim`` probably with them.

==============================  ==================  ==================
Sign-off figure                 run12 (record)      eco_base
==============================  ==================  ==================
setup, slow corner              +0.569 ns           +0.567 ns
hold, slow / typical / fast     +0.127 / +0.084 /   +0.166 / +0.126 /
                                +0.024 ns           +0.072 ns
clock slew, typical             84.5 ps             84.5 ps
port skew, clk, slow            0.152 ns            0.150 ns
slew, load, fanout              met                 met
DRC, LVS, antennas, routing     clean               clean
IR drop VDD / VSS               0.115 / 0.094%      0.115 / 0.094%
power, workload, typical        110.2 mW            110.2 mW
cell area                       1,570,400 um2       1,571,007 um2
==============================  ==================  ==================

The round cost 607 um2 and gained 48 ps of hold at the fast corner, the
block's closest margin. It is not part of the runs of record: the stage
runs its round only on a miss, and both runs of record have none. Starting
the round below the flow's margins rather than below zero would give every
run this gain, at the cost of a new run of record for each revision; that
was not done in this release.

5 From a clean checkout
=======================

``make signoff`` was run once in a clean clone of commit ``d55011e`` with no
build folder (7 threads a flow, then 7 a sign-off). Both flows ran the new
stage, which found nothing to repair (FLW-0503), and their ``6_final.odb``,
``6_final.def``, ``6_final.v`` and ``5_route.odb`` are identical byte for
byte to those of the runs of record. The base flow took 1 h 22 min and the
final revision's 1 h 47 min, side by side.

- Base: ``SIGNOFF PASS alytus_pic-base: 29 passed``, and all six own checks
  (``check-floorplan``, ``check-placed``, ``check-routed``,
  ``clock-insertion-final``, ``scan-shift``, ``four-state``) passed. Its
  figures line equals the run of record's (setup +0.56871 ns, hold
  +0.024277 ns, 110.17 mW, cell area 1,570,400 um2).
- Final revision: its first sign-off run was ended by the kernel's
  out-of-memory killer (a 10 GB sign-off process, 20 min in) when another
  job started on the machine, so the target reported the revision as
  failed. ``make signoff-final``, the target that ``make signoff`` runs for
  it, was run again in the same clone, with both flows up to date:
  ``SIGNOFF PASS alytus_pic-final: 30 passed`` (``frozen`` among them), and
  seven of its eight own checks passed. ``check-floorplan`` failed on the
  utilization of 49.5% and four regions from 63.3% to 70.1%
  (``region_budget_final``). Its figures line equals the run of record's
  (setup +0.44503 ns, hold +0.031628 ns, 116.75 mW, cell area
  1,750,800 um2).

The target's own last line, from its first pass, was ``make signoff: base
PASS, final FAIL``. With the final revision's sign-off run again, the one
failure left is that revision's ``check-floorplan``.
