# Alytus-PIC

Alytus-PIC is the parallel interference-cancellation burst demodulator of one
5 MHz return-link carrier of a mobile-satellite gateway ASIC, in IHP SG13G2 at
115 MHz. It keeps a 4,096-sample window, despreads up to 4 x LANES bursts
(32 at the chosen LANES = 8) and runs up to three cancellation stages, with
14 SRAMs and one flat level, `alytus_pic`. The specification is
`doc/spec.rst`, the ports and packets `doc/interface.rst`, the floorplan
`doc/floorplan.rst`.

![Routed base revision](runs/route_base_l8_corners/layout.png)

**Status: not signed off.** The run of record is `route_base_l8_corners`:
the placement of `route_base_l8_closure` (flow of 4692de6, RTL of f2b076f)
legalised again with the well keep-out of b04fd87 and the clock tree of
50feb31, routed on 8 threads (`runs/route_base_l8_trees.rst`). Its full
`signoff run` with `--record`, in both modes and at every corner, gave
`SIGNOFF OPEN`: every check passed but `electrical`, `slack` and `clocks`,
which are open on rows of `signoff/pending`. What stays open is hold at one
SRAM data pin (-0.003 ns, slow corner) and two scan inputs (-0.017 ns, fast
corner), four pins of one residual-unit net 27 ps over their slew limit,
and two clock pins at 178.3 ps against 150. DRC is clean, and setup
(+0.657 ns), load, fanout, port buffers, port skew, LVS, antennas, IR drop
and the goals pass. The project's own checks all pass (clock insertion
2.615 ns). `runs/signoff.csv` holds this run's figures.

`route_base_l8_trees`, with the closure run's placement, kept 12 well
markers off SRAM corners but met every slew limit, with hold at -0.066 ns
and one clock pin at 151.0 ps (`SIGNOFF OPEN` with its own pending rows,
`runs/route_base_l8_trees.rst` section 3).

**RTL freeze** was declared at commit 0436181. One change was made since,
under the freeze, at f2b076f: the accumulation network registers its
add-stage selects beside each position, because sign-off's worst setup path
(`runs/route_base_l8_leaves/setup_worst_func_slow.txt`, -1.073 ns) ran from
one sweep register across the die. The bench figures are unchanged, and
proofs in `scripts/equiv_sweep_*` show the ports unchanged.

**Final revision:** section 12 of the specification, the model's final
switch and vectors, the RTL patch `eco/final/rtl.patch` and its bench
`eco/final/tb.patch` exist, and `make final-bench` passes 14 of 14 runs. The
patch synthesizes to 11.9% more area than the base, against about 8%
planned. Placed in the base floorplan it stands at 49.5% utilization with
regions up to 70.0%, and routes globally with no overflow
(`runs/place_final_trial.rst`). It has no tree, detailed route or sign-off
yet, and no hand-off views.

## Targets and results

The table gives each target of the specification against its latest measured
figure, with the run that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk 115 MHz setup, slow corner, 5% OCV | WNS >= 0 | +0.657 ns (sign-off) | `route_base_l8_corners`, 50feb31 |
| hold, all corners | >= 0 | -0.003 ns slow, met typical, -0.017 fast; 1 SRAM data pin, 2 scan inputs (sign-off) | `route_base_l8_corners`, 50feb31 |
| slew, load, fanout, port buffers | Liberty limits | 4 slew pins 27 ps over on one net; every port buffered (sign-off) | `route_base_l8_corners`, 50feb31 |
| clock slew, typical corner | <= 150 ps | 178.3 ps, 2 of 10,894 pins over (sign-off) | `route_base_l8_corners`, 50feb31 |
| port skew, slow corner | <= 0.5 ns | 0.179 ns (sign-off) | `route_base_l8_corners`, 50feb31 |
| clock insertion delay | <= 3.0 ns | 2.615 ns, extracted (own check) | `route_base_l8_corners`, 50feb31 |
| static IR drop | <= 3% per rail | 0.115% VDD, 0.095% VSS (sign-off) | `route_base_l8_corners`, 50feb31 |
| DRC | clean | clean (sign-off) | `route_base_l8_corners`, 50feb31 |
| LVS, antennas | clean | clean (sign-off) | `route_base_l8_corners`, 50feb31 |
| power, workload, typical | reported | 110.1 mW (sign-off) | `route_base_l8_corners`, 50feb31 |
| equivalence, crossings, gate-level bench | pass | pass on the synthesized and the final netlist (sign-off) | `route_base_l8_corners`, 50feb31 |
| global route overflow | 0 | 0 | `route_base_l8_corners`, 50feb31 |
| detailed-route violations | 0 | 0 | `route_base_l8_corners`, 50feb31 |
| longest sweep (`bench_sweep_cycles`) | <= 1,088 cycles | 1,078 (sign-off `goals`) | `route_base_l8_closure`, f2b076f |
| longest window (`bench_window_cycles`) | <= 30,666 cycles | 29,624 (sign-off `goals`) | `route_base_l8_closure`, f2b076f |
| die area | 4,650,000 to 4,670,000 um2 | 4,667,200 um2 (sign-off `goals`) | `route_base_l8_closure`, 1f7e7cc |
| cells | the specification's size section | 83,624 cells synthesized, 76,994 logic cells | `route_base_l8_closure`; `place_base_l8` |
| starting utilization | 44% | 44.1% | `route_base_l8_closure`, 1f7e7cc |
| aspect ratio | about 1.5:1 | 1.505:1 (core 2,640.00 x 1,753.92 um) | `route_base_l8_closure`, 1f7e7cc |
| region density at placement | about 62% (check: <= 62.5%) | 62.1% (top strip west) | `route_base_l8_closure`, 4692de6 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20; second draw 24 of 30, 16 of 20 | sign-off `mutants`, b8fcdf4 |
| coverage (lines, branches) | 90%, 90% | pass (sign-off `coverage`) | `route_base_l8_closure`, in CI |
| scan shift, four-state | pass | 8 chains shift on the final netlist, with scan_mode low and one capture edge as well; no control output unknown | `route_base_l8_corners`, own checks |

The runs are described in `runs/README.rst`. `runs/signoff.csv` holds the
figures of the recorded run.

## Closed and open

Closed: the specification with its review tables, the reference model and
its vectors, the full RTL at LANES = 8, the testbench (nine runs), mutants
and coverage in CI, constraints for both modes, the floorplan, scan
insertion, the clock tree, repair at global route on wire RC fitted to
extraction, global and detailed routing, fill and GDS, seven full
`signoff run`s on routed GDS, and the project's own checks
(`check-floorplan`, `check-placed`, `check-routed`, `clock-insertion`,
`scan-shift`, `four-state`), each seen to fail on a bad input. Setup, DRC,
load, port skew and clock insertion, open in the first run of record, are
met.

Open:
- The misses of the run of record (signoff/pending): hold at one SRAM data
  pin and two scan inputs by a few ps, four slew pins of one net, and two
  clock pins over 150 ps.
- `make signoff` has not been run end to end from a clean checkout; each of
  its parts has (flow to GDS, the own checks, the full `signoff run`).
- Repair on the routed database (`make eco`, `flow/scripts/eco_repair.tcl`):
  its detailed route stops on the router's own wires into off-grid SRAM
  pins (DRT-1010), and with those nets routed afresh it diverged twice
  (878,103 and 479,857 violations in the first iteration). Snapping the
  macros cannot cure it: the SRAM pins stand 0.51 to 5.61 um apart, off any
  common grid with the 0.48 um tracks. `make final` starts from the route;
  repair happens at global route instead.
- The final revision: tree, detailed route, sign-off configuration with its
  `[frozen]` table, the macro and grid comparison, and its region budget
  (`region_budget_final`, regions up to 70.0% at placement).
- The hand-off views (`make handoff`) have not been made from this run.
  `doc/integration.rst` gives the pin groups of the routed base with their
  coordinates and pitch (`make pin-table`); its timing, power and hand-off
  sections have not been brought to the closure run's figures.

## Size

The first synthesis gave about 112,600 logic cells at the planned LANES = 12
and 76,994 at LANES = 8, the lowest allowed, which is therefore the chosen
value (capacity 32 bursts a window). The specification's section 9.5 now
states this measured size as the planned size. The plan's unit estimates are
about three times below what this library needs: it has no full-adder cell,
and every flip-flop has a reset and no enable. `runs/synth_lanes.rst` gives
the figures. No function was cut and no logic was added to reach a size.
Tie cells are shared by up to eight loads (9,978 to 2,774 in the run of
record), because two thirds of the tied pins are the reset pins of
registers that have none in the RTL.

## Known weaknesses

- Three mutants survive the default draw (27 of 30 caught) and six the
  second draw (24 of 30, below the 85% bar of that draw). They are
  registers that are clocked to idle values during any legal reset
  (`lane_loader` entry, the result arbiter's `last`, `lane_feed`
  `access_valid`, a synchronizer's first stage), the symbol bank's read
  enable during writes, which only an assertion on the SRAM pins would
  see and which the bench cannot reach inside the design, a packer branch
  that needs three back-to-back FIFO reads, which the clock ratio never
  gives, and lane branches that LANES = 8 never reaches or whose effect
  shows only in timing words, which are checked against bounds.
- The timing words are checked against bounds, not bit-exactly, and the
  losses of a slow decoder are checked for consistency, because both depend
  on cycle timing.
- The crossing entries pass on the final netlists of the routed runs; they
  check structure only, and Gray coding and data stability are left to the
  bench.
- The four-state run covers idle after both resets only.
- The bench's nine runs take 33 to 56 s together on a loaded machine,
  against sign-off's 40 s budget; sign-off passed them.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog (version 13 for
the scan shift and four-state simulations) and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run` |
| `make lint` | Verilator lint of the whole RTL |
| `make model-test` | self-test of the reference model |
| `make check-vectors` | regenerates the testbench vectors and compares them |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` (the goals are judged by the full run: the die-area goal needs a layout) |
| `make place` | synthesis, floorplan and placement in `build/flow/base` |
| `make check-placed` | the placed design against the floorplan, scan and constraint targets |
| `make early` | `signoff run --early` on the placed database |
| `make final` | the flow to GDS in `build/flow/base` |
| `make signoff` | the flow to GDS, the project's own checks and the full `signoff run` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |
| `make pin-table` | the pin groups of the routed database, for `doc/integration.rst` |
| `make record-excerpts RUN=name` | the flow's pictures and sign-off's worst paths into `runs/name/` |
| `make scan-mode-bad` | the scan check seen to fail on netlists with the test inputs swapped |
| `make final-rtl`, `final-lint` | the final revision's RTL patched into `build/final/rtl`, and its lint |
| `make final-base-bench`, `final-bench` | the base bench, and the final revision's bench, on the patched RTL |

The test command is `make ci`.
